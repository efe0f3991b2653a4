01297c733
0c4200ba9
0d93dcd2f
01a72c61a
0fec6c21d
01cba34ef
0cb72d9b8
03d700b0b
0c40b0e35
024043339
01f1eca03
0f7083e6e
0f0c7c3bb
02e01d72a
0ccccdcdc
03d230d80
03c1af88c
017833ab1
02d9cd75a
02297c9be
01153c295
003cf3d34
0ed96c4cd
01f5c348a
0d5ac2967
0df71358c
0ebbe39fc
03bc607df
0fa6bbf12
0c3f90f46
03999e6f4
020fb352a
0d33c28c4
02518d003
0de7437a6
0e4fc3828
0c46dedb3
03a470c91
0c4c7f81e
03e6900f2
0c14e0232
03e9ff8ed
00b1c3e78
0f2b2c164
00f1a3d42
014ce3a40
03a6eeba1
016933a78
0160139ac
0174f3909
0e974c534
0e82bc735
0c4cb169f
0e733c3c0
0eba3c5af
03cfcf276
0c2b410f7
0f030c37e
0c3d30c90
03ec2f7bd
0071e3e0e
03e9cfc5b
002723eb0
03afd017e
0c4b0fa58
03ca30ca1
00b24c17b
0104fc4e5
0c657ed76
01776c508
01991c8c1
0213ecba5
0daa0328c
0d9422d9e
0d625d294
02d3bd850
0dbf5ce72
0dd73cc84
0e38bc890
0c51118ed
0ec83c217
013113d47
03d27f3e5
0c366042f
002333b83
0fa823e75
0f9a63e01
00d57c221
0c324ed28
0eadf3b06
0185dc76d
01dbec82c
0dd463534
0d9173453
0cf27d8d1
0d7ac2d41
0d67ad4ae
0d95dd0be
0cdd22335
0343ce09e
0346de241
0e38ec7cd
0e8bac660
0eb32c554
0c66911cb
0c3800e74
03e3ef3bc
03da2f767
03edaf9b9
03bd4fc0d
0c08e0169
03e6b03f6
006ebc17c
0c207f954
0f6aa3fdb
03cf30a33
00cc7c310
0f2243d2e
03bd80e82
03b921149
0ed013b20
0c4a5ea8e
014e2c4e4
03a5f179b
0e8013aca
0c758e790
01beac83c
01bcbc85b
0e428388d
01b55ca56
0ca57e224
0e231364f
037231e36
0ca08ddac
0e09a3682
0de693406
036322213
02175c9a5
033d81f4c
032492648
0d7d23288
02e5029c2
0d466d6bb
0d2b6d58e
0d47dd4c6
0d471d698
0d2e5d425
0d43b2ecc
0d3632dc5
02ae1d4ed
0d40c293a
02beed2dc
2d3e22c95
22d24d5ee
2d2c9d39a
2d3d02d8a
22e2dd44b
22c072961
2d141d2ce
2d4622adc
22cea2bbe
22ba0d5ad
2d2c4d3e5
22b85d42a
2288d29a9
22b56d3d5
22bf0d405
22d272b1a
22ad1d3c5
22e852cd0
2d3f62c95
2d63bd482
22cb3d15a
2d5d72bc8
2d397d2b2
2d2e62e15
2d4cc2d4a
2d4242b33
2d4f92d41
2d3e52ab4
2d122d587
2d2ad2c3d
22e332da6
2d5182ebc
22e472b56
2d3ffd670
2d3362cd1
2d228d443
22cc22dc3
2d4b52ca1
2d454d3fc
22d21d1dc
22e3a2b3d
2d64ed23a
2d6d5d076
22d2dd34a
22e5c2ced
2d42d2cb4
2d2d4d2a2
22bed2ae3
2d4362c94
22adad307
22cd12d43
2d5502d9b
22d2b2af7
22bdf2e24
22bfc2e7e
2d3b92bf8
2d4a82b5e
22d6fd5ab
2d6182d09
2d35c2d48
2d314d11d
22d32d67f
2d50ed4ae
22c522bc9
22d082c03
2d089d3cc
22bc2d3d8
22964d320
22d1e2c8e
2d4142c53
22c7c29f7
2d0222d0f
2d5edd236
22bac2d72
2d349d58e
22d48d63f
22ba62d7e
2d38a2a71
2d46ecf9e
2d723d363
22ac2d537
22b682c8a
2d490d4df
2d4752e21
2d143d527
22ba6d2fb
2d3c12a63
22c04d385
2d525d384
2d3292cfb
2d47828fa
22c2a2db1
2d3e8d4b2
2d4b72eb3
2d3cbd371
22bebd264
2d4962c0f
2d1b12afc
2d3312e24
22a2ed240
22ac0d447
22c71d531
2d502d4c6
22c57d546
2d507d357
22c402baf
229e0d277
22e44d46a
2d2062b64
2d406d3c1
2d49ad4a7
2d6662a1e
2d5612e28
22e08d447
22b6ad2dc
2d577d17a
229d6d2d7
2d1bdd424
22aff2a22
2d1b9d558
22ccb2d89
2d5232c51
22aa52db8
2d56b2cf3
2d4ba2d33
2d4ad2a56
22bf2d43c
22e052a44
22c552b6a
2d3862bd4
2d23d2c1f
2290e2e88
2d2362ae3
2d3982d70
2d2a22d29
22abbd4d2
2d3762c48
22aec2db4
22b2f2adb
22d73d2b9
2d74ad564
22f642c81
22b9bd253
2d593d34c
22bcb2cfc
2d3ecd1c7
2d309d42f
2d4c52c70
2d275d3ea
22cddd3b9
22c512c39
22ca7d42d
22c312cfc
2d497d471
22c5fd29a
22c8c2c07
2d2a82bee
2d32fd3c3
2d1ccd21a
2d4132b8c
22bb9d4a3
2d1f32df7
22ec32a74
2d5ebd367
22da9d28a
22c5dd3e5
22c472cfd
2d53ed42a
22d7dd3a8
2d18c2d31
22a8cd0ec
2d53b2d10
229fed478
2d49a2a21
22ced2ac7
22aa82b3e
2d143d3b0
2d30ad54e
22d14d573
228ec2c75
22a602ce7
2d5042ce1
2d420d40b
03dddf73d
0bee4025d
0fd3f3d64
0c55cf997
00a1ec355
0f1703db6
01500c665
0e8f138d3
039e81a6f
039611c32
0c8e3e147
0de523486
0cfc4dd28
0cd17d973
02dc02678
02c1929e3
02cd92be9
02b0d2c74
0d5b8d21f
0ce8d298f
029112e83
0d58aceb1
0d826cfe7
03274d84c
0da86cc95
0254331d3
0316edb42
0cca72594
0325ad9af
023d73069
0daa7ce39
03274d927
032e8dc59
03390d937
0ce7e24f9
0d0582818
0d0242858
0ce15276f
02e46d71d
0285e2e04
02ec0d62a
0d927d0bc
0d5d9d3d0
0d1f32d57
02a9bd244
0d5ad2f20
0d6782e1f
02e0e29e3
02b87d1cf
0ce08d9ea
02549cf67
032ed23b8
026e7cd67
02383cc46
0218bcac6
0376823ce
0df0c35b0
0df543732
0e34235df
0e5af391b
037ee1acf
0e82e3ae6
0c617e7b4
0c51fe9fe
0177bc5ef
03caa12cd
013dbc486
0eeaf3a67
0f1c53c85
03ba80f14
0f4e13d1d
0c046f19c
008cdc0a6
0c3a6f4c4
0f6694091
0c2d6f938
03e460627
03d07046d
0c0a6fc65
00397c1e1
03e540394
040a301ee
000833fb8
03c9efd24
002b03dc7
002833bb1
0c228033b
0c2b006a9
004433ddb
03e00fbe3
03eb4f9e6
0be5e07af
0f521c3d1
008133e67
03f0bf4c8
0f508c31c
03ec1f60c
0c25e0b2e
0f37dc445
0f52cc24a
03ba4f225
00c783e7c
0c2790fed
0f2e2c1af
0f499c386
03de6f21a
0f1dfc46d
00e0e3bc2
03bbcefc1
0c2390e7e
03d09eff2
03c40eeeb
0c3dc1036
03e76ef91
0ef6cc272
0f21dc436
00da13e0c
0c305100b
03c3ef163
0c3820f47
0ef27c1cc
00f823ccd
0c5971399
011f93b39
00f513b0a
0f196c682
011353bad
0f219c233
00e4a39ef
03c29f102
03c53f02d
0117d3c1c
03c9af18f
00dcd3b8e
0f24bc39a
00de13d4c
00f7c3d63
0ef87c2c1
0ec4fc45b
03951e3b3
0ca871f6b
0db7ccc85
0d873cd41
026102e9a
0d7aacfad
0284f2c87
0d11e2c46
02d932961
02a46d306
0d4652db6
0d3f62ffe
02b30d355
0d32c2f27
0d89d2dee
02b46d0f6
0d4622f42
02b88d22d
2d3a72ce1
2d5962efb
2cfd8d646
2d284d90e
2d68b2f25
2d3c6d520
229bbd1b6
2d32bd7ae
22a34d172
2294bd13c
2d6662eef
2d189d6a7
2d5c32cfc
2d132d5b5
230dc2ab8
227f0d2d0
22906d062
22b22d373
2d4fb2c68
2d1f6d93c
2d60b30aa
2d02ad702
2d129d613
2d5ab2cb9
2d0acd40d
2d26dd717
22c932b47
22b462a4a
22b812b25
22d4b2d18
2d2d3d4df
2d330d4a7
22d4c2dd4
22a87d38c
2d42fd434
22cfb28a0
22d222afe
2d3e92b52
22b832d60
2d3ffd370
2d0852ba3
2d3732ba5
228d3d664
2d7152d94
22d522e1b
2d3db2953
22d9fd5d9
2d2f52be9
22c032b38
22c9a2d57
22bc72e28
22d8ed4ce
2d4b4d2cb
2d5b6d1c8
2d19ed107
2d358d352
2d196d50b
2d4dfd4b0
228a42de0
2283b2eae
2d2f129cf
22d5bd182
2d4acd543
22a422d7d
2d3362b10
2d25a2ae1
2d424d2b3
22b3c3035
2d6c5d0ef
2d1712867
22e5bd327
22d73d3ef
229fb2999
22e632ec3
2d4acd402
22b2ad4fd
22bd32bb8
22bcbd527
22c532b37
