0da9ab905
0dca8b700
0411edefe
0bab6186c
0dee1b8ba
04630df90
04338e1ea
0db39bcf1
04d56e0b2
0e7b8b7cc
0b96c17f8
017de4c1c
01664442b
04b07e851
014c04a5a
04d73e702
0b5301d80
017b54cbc
04c53e9c2
0e2adb2cd
012db4d2c
04783e909
0e822b124
0b9c110e5
01a554cf5
0e698b8aa
0e885b83c
049c9eb85
016e54b38
01562418d
0e573b109
0ba641936
0e6eab3b1
0ede4b7eb
015ff461b
0ecbfb2a6
0eed4b67f
0b6851181
0bd721463
0ad19122c
04b9be7e4
0e7e8b695
0e42bb628
0470fe627
0b67518f1
014a444f9
0b72e1c1e
0b7a11aba
0489ade69
04285dfb6
046fbdc40
01cb24e07
04c58e158
0b9831c9e
0db23b352
0b61b1fa1
0215644ee
0412bde0a
0253e44c3
0dbc3ba21
047cbdf87
045a0e468
04b06e325
042eee086
0e06fbcad
0b7752332
0203b4185
0b7e722d2
041e7e0fe
0db4db8d6
02406450e
0411edee4
0dcb8b443
04826e1b0
0211d4ed6
0bf161c82
019bd495b
0bb8d1904
016784d9f
0ed2fbf50
010774b8e
0ed0fb339
0eaa6b229
01418507e
0f05fae02
0af7f10a9
04da7f1fe
0469ced37
0b2810d10
0f245b150
0b6bc0ceb
0f17eb3bd
0b60d142b
0f3eab280
0f24ab1b3
04f7df453
04b75f2a2
00d9d5048
0b4c0092e
0f590b31e
04f28f532
00e1b4dbe
0f831ac0c
00f124ca1
0ac4a0fc9
05025f5bd
0f0c6adea
00cab4c82
0b2e00fe3
0b7980622
0f34db529
0f0e9b787
0066b48a4
010754c70
0fac3b109
04fcff938
04aa0f5e2
04937f704
047ddedd3
013b24a28
0b4080f35
0b26213cf
00d8d4f86
0f3aeb3eb
04a4bf306
01484486f
0e8fbb432
04a1beddd
0b6f21591
0143f49f0
0b3fc12bd
04835ed85
0e9ceb22d
0eac2b2e6
0b5ef1bb5
0ed41b39e
01f2d4bbf
01aac4bfa
0e38fb6c4
0bddc1b71
0e551b950
04deee4ca
0e782b61e
0e4f2b8ba
01be14b51
0e4b9ba4f
01e624a9a
045ffdec5
0543ddfb0
0dbf7b522
046e5e44b
0178c46ef
0bac62761
0e7d3baa0
0b7cb259e
0dcbbbb1c
0bddc295e
042e9d891
0d6fcc16d
0b5cb27e4
0d36fc43a
03df1d697
0d78dc0d7
03a8ed7e9
0bfa82b3a
04431cbb0
02a8e3f1e
03f27d10f
0c79034c8
032db3614
0c2f23602
0bbfd2d46
0d0d9c842
0c91bc497
03cb93a2c
0369e36a8
0333f36a4
0314f3f54
0cb3bc121
0cdb9c83c
034cfd0c8
03d6cc57a
0c95a39b6
0c9b7c316
03909380a
0348e3bb5
0339ac6cc
0c415c4c4
0cdbcc55c
0ccc2bbf7
0c47c353e
02c9f38b4
03c48c849
036fecb33
0305e3c09
0393ac6f4
0d033c686
0cccec37b
0ce23c286
0c7a5c42d
0c25232fa
036693c90
03776399b
0d30cc1d4
03a8bd3f7
03b9ece47
0cd58c991
03c88c8b1
0c2de30f0
0cd32c414
0c96033ec
02b414163
0ce88bdee
0c2bb2fed
0357f3446
0417dcfdc
042f4ce8e
0c8b83067
0cc61c29b
0c54936ca
0cc05c640
03b73cbfc
03c59cfde
03d2ec9d0
0c831c887
0cac732a6
0c31132ed
0c46932f9
0c45937d1
0c50634f9
032f339cb
033264083
0cb09c4cc
0c6672fe3
03bded131
0c298c88f
038bfcec0
0c48f2f9a
0cdc3c70d
03622cce5
0c1c73359
037efcf14
0c2aa354e
03b1fc961
0cdc7c875
030fc3a10
038243b63
0c42c3411
0c8d3ca2a
0c8c83988
0cba4c8c9
039a4cc0f
03299c54f
03d2ccc81
0ca663617
03728c91e
0381ec63c
0c1a3c921
0c774cde4
0cb053c6b
0caded11b
036e33231
0ce75c954
034133b28
0c36e3c15
0cfd1351d
034cec3a5
03da13a7e
03653329a
0c8c33b07
0371dca41
03446c862
039fccbbf
03cb9346b
03848c955
0350bcf45
0c4fcc83c
033d3c5be
0cb053b35
0caeecbbf
0c59fcfb4
0cf1034c3
0c4a1cc10
0c283cc8c
03a493a63
034bcc62c
0cb55355b
033d8385a
0c7b0cb5d
02ec9cb3a
036e23c08
034c839de
0c944c372
0cb4a3b5f
038d8c91d
035183618
039dd379e
0cd733801
03a5f364d
0c3ef31f0
02bd9366f
03637cb1f
0c6783892
033feccfb
0cad23655
0c42c3430
0c7c53560
032763835
03de72ed3
0c7f23820
0c5f8ce21
233abca11
22e84c969
23937361d
2cb4237ee
238d3ccc4
2c31f33c4
235beccfd
2ccf339c2
2cc513b7e
2cbf53733
2c23ccafa
23b1b40dc
2cb0d2db9
2c885cb7a
23766c295
2c7253657
2c468cda7
2c742c976
2c71d397a
238d838a4
2c954c6a7
2ca053467
2c80634ba
2c9a63fd4
23c6dc03a
2336ac5a8
23a31c8de
23496caa7
2375cc707
2cb85c7cb
237d4d0aa
2c3b939e5
2c6cfc30a
23bccc9e1
2364ec48a
2c7783ce5
2c8d53527
23c9435a6
2c89a3906
2309039a0
238773667
2408ccb1f
2c618c907
2c7673520
2c73432ab
23b6d34f7
2c6cd376b
2c48dc675
2c32dc8ae
2389dc67c
234f0c39b
233183525
2c8a23c97
23446c270
2354a378c
231523746
23a6ecc42
235b13804
235dc31d5
2c7b432ec
2371c3d9c
2c6ab3080
2ccf83958
234203b29
2ca85c7c0
2343ec921
23fed3a9a
2ccf63979
2c9c5cd9d
2d07c3b17
2cbcdc867
2375d318a
2cb88c120
23e8434d9
2cbee34c1
2cdc1c8fb
233b0c49e
23535cbb4
236bdc7c3
2ca3cc37a
2c09d3518
2c99d38d4
2c57acf4a
2cde23935
2c6e1c920
2cbabcb0e
239d0c5e0
2c5c9c8ae
2c38032cc
2c3c73826
2cc3fc40c
2c5b137d7
2c9e4385b
2387934d6
237b3c221
23463363a
2c68237f1
2c7133afa
2c90ec555
239b6c991
2cd53c67e
232de374e
23bf13881
2c299c706
239913797
2d0293cc5
2cace34de
2c3ce3bfa
23893c926
2d0bbc28e
2c7403b09
23a17c998
23c6fcaa6
2ca103840
2c4f5ce74
2ca35396f
23a5937b3
236e7c549
237d4c8d4
237e4c88b
231093b77
23c38c78d
2c5ffc003
23931c886
235b23515
2cbb7d2dc
234d2cb66
2c45bcc63
23b8b37f4
23b19cc6f
236bccb8e
23bcecde8
233d8c648
23a23cb93
2cadcc6b7
2c205cf41
23950c8f9
23953ca2a
234c6c67c
2cbe33a1f
2cbe7ca8c
237ad390c
2c361cb4a
239d833c5
2c52e389a
2c875ce0e
23a32379b
2339a311c
2c6d83c12
2cc20c381
2319e3abd
2c8ef3224
23848caff
2c81fca13
23e3836dd
2cd74c660
2c78a3c59
2ca983b38
2c634ca64
234a4c84f
2c8033eb3
235facdb7
238f63e94
23b52c9fe
2ca523af2
23685391c
2ce4036ba
2347b3378
2c5d0cb98
22efac4bd
2c718c65c
23617c766
235fdc6e7
2cc533dcd
23fe2c52f
2cf4aca3e
23baac8c6
233b73c0b
23a59ccb1
2ccd0c61b
2cd63cd78
2c67bc288
2c2e2cafd
23f103891
2cc86384f
23766c741
239ddc829
2c79fcb4f
2cd6fc892
2cf39c419
23ae7c7f5
233d43323
2c89ecf42
237d43d20
23820ce34
233aa36d1
2326fce53
2c6dccc5e
23665c4ee
236b1c95f
2395eca30
23a103613
2c2a03aaf
2cba73ceb
2c7f038d9
2345938c9
2c7becc42
2c85f3b71
2370034b6
2c93acb27
239a7c519
232c73c34
2ce0432d3
23c1bc912
2383dcf52
2330f365f
23b013c7d
2382434d4
2d0d4363f
23d143461
23ca53339
231b9c98c
2cd17cb00
2cbd43b2d
2c83c33fc
2375737f3
2336736a4
236a3ce5a
2cca3c180
238d33ac6
23876380e
23d553135
2314acbb7
2c5263341
2372e3d43
238a93ab5
2cacdc8aa
2cdf4c421
2c2293a5e
2cc013a43
2c58bcb36
23b3b398e
239e9344e
2333339a1
23cf0c6ff
238123779
23bf4c7b5
2383b36a0
234b5c78a
236b73118
2ccdbc908
2c7ddc83f
237c0350e
23c3e3596
23451cb4f
2ca4ac22b
232ce3e35
2399dcb66
2392738bc
2c823ca30
2c85d3b88
2c2c336c2
2398f34af
23749cb9e
2c9accf7a
237feca01
230793c74
23ac93b48
2cd19cc31
2c697c95a
2ce693655
2c826ca05
2ca8e3551
2d0eac815
23a373342
237d7ca07
23556c60b
2c8ac3a3c
2c625318d
239d4c4e0
2c9d43a3a
2cc1ec8e6
2374d340c
2c801c250
