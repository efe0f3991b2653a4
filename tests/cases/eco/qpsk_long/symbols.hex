0e186f654
0f1331ca0
01ae710f4
0eab2e7ec
01864ed14
0eecee61f
0e4750ebf
01beaf2a4
0e25e0a32
01df5f6e5
0f737e230
01d50f5a2
0f699e2d6
0f48fe40b
01deff4a8
00e3e1c93
01a66f1a9
0ee7ae6e3
0e6cb1454
0e99c16ea
0eaae192f
01a761231
01bc00e2b
01c120b91
0f65c1ec8
0f8af1dbd
0e106fb04
0e0d4fdd4
02063ffe5
000d12051
0046f1fe6
004fe1f95
0e24b054e
0e05b060f
0057d1f3d
01ef2fa55
0e004061d
0fad0e2c2
004201fdd
01f62fdc6
0fe3ae192
0fdaee0e5
0fecf1e72
0fd6c1f94
01f900318
0e078fb46
01f2f076b
0e1dbf7f7
0f5231d8d
00ac9e237
0f3541c95
0f2ea1d0d
00ef9e4d9
0e404f068
010c5e4a0
0f09519d7
011a2e4c6
01afe10c4
0e6daeef8
0ed32196b
0e70aeec9
0ee931a42
0eb8c1763
01627ea84
016e4e9e4
01544e9bc
01611ea3f
0e91ae8e2
015eb17c0
01717e84e
0e93eec2e
014f0e89a
01679ea43
0e9501681
015e915cb
014ede990
2e9b2eb50
215dc1676
2172eea53
2158216a3
2162fe9c5
215d8e9a4
2e952ea5b
2169fe9eb
2160d1659
2173feb34
2e9eeeaad
2e9a01618
2e8f41612
215921789
2157c157b
215931507
21519165d
2eb45e90b
2e9d9157c
2e8faebaa
2ea4d15c9
21707ea41
2ea50e94c
2e9ce158c
2e9f31664
2171c1628
217321500
2e8fde9ea
2e9caeaf3
2ea0aea0e
2178de9af
21599e8e7
21721e97e
21606ebcd
2ea1814f0
2180e14d7
2e78ceaac
21666160e
21bd6fbd3
21fb60032
3fa50e142
31f3efed3
2f26ee549
2ee2a19c7
20c13e260
21b100df6
21a310f07
2e780ed3a
2eb7517f5
2e80aece5
2edf31ae9
211b3e795
218b313de
2e7c3eb62
2eac81757
2e89fead0
2eac2e904
2e8fe14ef
215531630
2e9e615fb
216c9eb41
2178bec9c
2ed51e773
2e810136c
2e72512bd
2ed1ee80a
2ed25e704
2ec24e6ef
213be1676
2ea1fe83b
2eb36e726
2eb23e90b
2e8fc1307
2ea42e74a
214f81645
2ea67152d
21646e9e5
216ee151c
215c415d1
2e988ea6e
2150be7f1
2e895eadc
2144ce914
2136fe796
