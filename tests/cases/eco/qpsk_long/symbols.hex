00a06e1fb
0e445f1a2
0e6eded2c
01679162e
01818ec4e
0e5d41019
0f16ae424
00a971ccb
0e0d80951
0f892e1da
0fa1fe19b
0fa54df7b
01fb0f9e8
0fa33e1d6
0fadfe1fb
01e09f77f
0099a1c9f
0e38f0a2c
00d9c1c82
0e5520f1e
0ee31e5fe
01629e9ee
017801448
019f912a6
01b0b0ee0
0f35d1c5b
0f60e1d89
005e6e1dc
004d1e198
01ec401bf
01ea8fdc2
003c11ee2
0fa2ee1e6
01cb9f86c
01df6f69b
0e12d0a63
0f573e51a
0f43ae3b9
0f196e45e
0e6251117
01923ee09
013cf1754
0e8d514e1
0eab416a8
0e72deb4d
0ed481852
0114ae6ae
0f02f1a30
01b3f11d5
0ef9f1a8a
0e45bf204
0e465f0f3
0f0dd1a68
01b200fd6
0edec1980
0ee331a1f
01176e5bf
0ee121870
0e730ebb6
016d7e97b
0ea521613
0ec37e83f
019a4ec40
0134d182b
0197eed5a
01475177d
0ea4de982
015cce92d
0e9b315b9
015201547
015a9e9f2
016abe98a
0159c153e
015f115f6
015c4e934
018321397
2eb92165a
2e880ebd3
2153ce7dd
2eb881670
215c5e971
216de156b
217741469
21536e919
21758150a
2ec601847
2eb0b169e
2e833ea66
2e963ea30
2175cebab
2154417ac
2ea6e15c3
21618e911
2161015cd
2eb7fe8df
2e9dee818
217ebebab
2142b184e
2eac1e921
216fd16dc
2160b173e
2e8c215d3
214ce17b2
2eaf0e92c
216dfeb80
2eb93e7fa
2140b16d8
21623e97b
2180e140d
2e956ea72
2e825167a
2156deae4
2e96915cf
2e9c216dd
2e391054c
22016002d
305691e2d
30004e0c1
305dc1f15
3ffdbe220
2e40b0bcb
2ec2c17e1
21b3c0d6b
2e3b2f3a1
21c370faf
2e627ef62
219f6111f
2ed2218bf
2edf6177f
2e5b2ee06
21970118f
210a2e6f1
219571227
2eb4d174e
215d6e948
217291571
2172f14d3
2e99215b9
2e8d813b2
2ed35e765
213791837
2ec8ee6bc
2190cee52
2ecfde68a
2ed4ce6ee
219dfef9c
2eed1e6f1
2ede3e545
2e72f1264
214ea1703
2e8a813ff
2eb6be7b0
2ec70e7de
2ebdde81f
2168ae8ef
2157a14a1
2e904ec00
214fae845
2169f1564
2e726ead5
