0f2123c9d
0fe2eff53
0f894fd9e
0f0e83979
02ec015f1
04cadddd9
0fcd800b5
0cc31e393
0190fd351
02f561398
022204509
0006afeb1
01985d10a
01f9ecdc2
0e5c7b5a8
003a6fe42
025534611
01fe44cfb
0fad404e6
00079fbad
0fb3f0102
002eafb68
002ecfeb7
0d6f1b7ed
0cfb8c03b
0c911ef8e
0bd9d2f49
0fc5400f4
0084ac848
0c88df88d
0c0c53266
0cb90f9ff
0fdea0443
0037d0418
0c6fcc73d
0fb95ca87
0365efd65
0fc04031e
0bfedd10f
0fc5702b6
037b9eba6
02476b922
0334eee2c
0050afe01
0b5c2e552
0dff7d009
019fbb994
03267e313
02889ddbf
0044bac92
0fdebfd7a
0288923d6
02372d702
0d2b5e15e
0cbbfe6ce
018a5cf75
0309e112a
0fca20151
008abcb3e
034090684
03425fb68
0fbb4c580
0eec7c791
027ffc106
033b8e734
04b6c1a20
0fb93ffc7
0072bf83c
002860890
0040d0344
049b7fdd1
02e3d1e73
014b24657
0f55cfbaa
002ea0124
0fde4057e
00032fdae
005db0063
0f6c9c6c8
02fb7ed6e
0fed1fde7
0b429ec57
0b4d0f404
0da8e2aaa
00faf4ba2
0f0703414
0f38438e8
0f9743c30
0c7043572
0d5ad40bb
01af33476
02776e017
0e113d4ff
0ebcb27d7
0273b15e2
037ec0bb8
0fc48067b
0f28dc3ca
0037b019b
0fddcf78e
0dcafd614
00203f635
049a6e245
04222db91
03b5ecd7a
00818067f
0c93b1393
006d5fd02
027b5e1ed
0d5fada85
0cec9eb65
0c66bf990
0c24cfa2d
0c061d174
0c9dd1cfa
0eba8442c
021c21ce0
030d220bd
0ee2b33b3
0056237ef
00c04376c
0f6070300
02b98d4ed
0301e2542
035a916fa
03fc6d602
0f7f3ce36
0ac17dd85
00572fe65
0fe0707d8
0c199eaec
0cacff912
0caec42b0
0e4af472c
0d7e21ece
0c9b9e3a8
0da63bca8
0cf6000fd
0e43e48bc
0d07f2156
0b11b15a3
0c01124d1
0f6daf9af
008d400f9
0d33c2c79
0b4df223e
0c231fa25
003a8f808
01e44dcc0
0ea26b937
00ac3bf84
0f28ed0f8
0d1e527f5
0e9de33ee
0c3663444
0c44a0ed2
0fec7fa2e
0005d03c1
0cea934ed
0cead1770
0fe0cf78b
03ee609fd
007f53c43
022c22354
0199dd677
0038ac805
01249b41e
0efddb573
00141f5c7
029a5f551
02c8ad23b
04382de59
0f777d9b1
005bef513
01505d45c
0d124ca1c
0e424ca0e
0f650b437
0d368c506
0be7bdff6
0b5ec0ac5
0bd2e2b25
0106d2873
0262fdea1
0de75baf4
0cf330c92
01daf29a7
039b519e6
0f7f40aab
003aafbfb
037a01ac9
0031543e4
0f0d64d36
0126e513d
02fbe00a5
0077a031a
0117b4dbf
0fa04031a
0064bf264
0375520bf
0f99f3ee5
0c4631a90
0c960e05c
0d4bdfafe
0cc4b2302
0b98911d4
0fa9900aa
01ed8b7c6
02476d064
006000b2d
015742c62
003710cdd
0bff02c68
0c5e918fe
0cfdedc37
0d01bc691
0e3dcc868
008baf9a1
0f3740b4f
0e2dcccbb
02118ca74
03f94fd8a
022d53209
02ca5106c
03ee8f619
024af34ba
0e88b38ec
009433310
0280f3038
026640c7b
0fcaed44e
0d7942037
0f959fe5f
0c75cc9e1
0020af7c3
01775d5cf
0c70ec848
0d0841ed6
0f6fa00d5
003f4fc74
0437e14c7
002c107a9
00096316b
028a4e8d1
0f563b415
0d0cbf907
0e3b447e3
0de50355f
0fcec2eed
04c6612e7
035b221ae
02e373c20
0200a3607
0280f1980
00137cf66
0dddfc8ee
0e2c7bcf0
0becbcb79
0ba32f35f
0eb2428bf
03031fc64
0e2b8ddd1
0b6d21e2a
0fba4faf7
0091caa6f
0d50ef50e
0f488f627
03834de32
0411ce2b9
02f12c352
0e039d8eb
0ede629cf
009d74113
0f3684d46
0eed739df
0cc0111c4
0b89bfdb8
0f850f5c7
0263bbaac
0d8d3e16e
0ef112747
043ee26bd
04c4f0358
008c3cc75
0eed7c92b
025d1cf85
04211d0de
0205dbc7f
0fc7aafa5
00e190082
010f737ae
0fd114ab3
02cd511e2
029fbbfff
009c1facd
0fbee059e
0f85ecbd6
0e558d61d
0c743f0c2
00521fd5d
02614e17a
017fec743
0fca0d2d0
0fbe7f8c8
0381b1ee3
02deffe70
0337bdec6
031c8210f
0387d2fa8
020e436e7
0f7890594
00a13fcc7
026b4f25b
0edfeb3c0
0d5190013
0f592f8e2
009a0fee2
0021e3c06
0d0332680
0c6a1e688
002fcf6a4
024e3df46
00900f86d
03200fe91
0e3a3d670
0fd92f15e
03e0ef66a
04f4cffb8
00c1bd73d
0e606c0e5
01794ff1e
02d19fc04
00a900046
0f61605ca
0d8301066
0db1836b3
002a12ca5
0fd470c97
0ec37247a
00b7d42be
0247723b8
03b800b7a
0161b3497
00e2c45db
04012397e
02723e4b0
009e6fb05
041b02251
01a9fd975
00224c513
0f085d68b
0f0692825
03b5335f2
003e40adc
0b6762139
0f8a8fe3b
0064fff2b
02dfeff73
0e22bddd0
0c0daf1b1
0b122ede1
0fcfbf412
02b02ca08
008540301
0ed59ff27
0d57d0f25
011ab4b55
02887fdb7
0326ccf77
0006ad16d
0b1f5f4f9
0f6aa2a42
043422471
04d17fc4a
0069908db
0c76224a6
0c64aefcf
0e3f9c971
0119cf997
00c1c3be7
0d8b2300f
0bbf8fdc5
0d47dd323
008dcf3ff
0424c170e
002ec0968
0f6cff73e
009650284
0291a0b1b
0ee0fd909
00124f235
0ee33d607
0e4fe23ba
0bd8ada3a
04c78edc6
02e47c23f
051ceff5f
03a23cbed
00ecebb1b
0264239f4
0b56fe55c
00f9c4b92
0cf49ca25
0ae58f2cb
0dbabb530
0dae2472f
0b4b0fe0f
03f6cd337
022bcba8e
04c2d05c6
02a1a47a1
032bdc57f
0b354e77e
0ede8b435
0d065c18c
0449c295d
00624adf7
047efe39a
035c83b43
0d6243e59
00bbcb22b
04f5bf046
01f30475d
0c3333250
02048b7f3
006bbb252
00f2f4965
0b67620f3
0d77fbfae
0d1423c00
01aa5b504
0b135fcb2
0f759b576
0156f4df9
04578eeca
02e984945
0cc37362a
0b852da61
010fcb43e
04ea209e2
04c210f4e
0fbd24900
0b185f8d8
051960b5a
0b70bed92
0e3ed4b18
044b32454
04416243c
0d57d39d8
0cafacb43
0ce0cc573
0cc8fc666
030423d4c
04772d558
0b4a721fc
0de1eb9d7
01f9e4c76
0df6aba38
01e19431f
04628e461
0de01b8cf
0e5dbb37a
0b61619ee
012b8500f
0b33a139d
0b79f149f
04a6aecf0
0bb5710e6
013ed4d07
050dae437
0b1a511cf
0e845b77e
0f00db73d
049f7e9b8
0113e4bbf
0ead3b62e
04a91eb4e
0e362ba12
0e8f2ad7b
01855486a
04a70e614
0117c4b65
01e10464f
0de06b52d
0b8cb2054
0d7c3b64b
0d708b9ca
0d52fc350
041accf6e
0d2cfc3da
0cfb5c39c
0283d3bf8
0c0e12e61
041b7cf3d
0c00c2971
034883279
0c81bc7b1
033a336dd
037b2c50f
0cbb639af
036812ff8
03781356c
034c3c968
2c75bceab
22cb9bc45
2d8c1439c
22ccfb9f9
2bf31d062
243f52820
2d28f3b32
2b904d64e
2cf443cae
2d772430c
2bf44d808
2d58546bc
2beffcdec
23f852eb4
2d6033980
241dc2d30
23c2b27dc
2d65c42c3
2c1b6d172
2223bbdf4
22e86bb02
242732fa6
2bcc9dceb
2c1acd46c
2d69b3d77
246612813
231d2c658
2bef8da11
240ea309a
23f3326cc
23208c2cb
2c89e410f
2cc7e3dda
2ccc5c92b
23236c3ea
2c2efd122
2ca9e3be2
2cce2cead
2c7673919
2388d38a7
234ee36e5
2ca27c862
23d55c8cc
238b0c99b
234153327
2393f38d1
231653197
2c99934ef
2cbe636d3
2376a3552
237d3cae1
2c0802b67
2c55a2efc
238f6cf83
2ccd1c8f8
230583d39
2d381c231
2cf93c4bb
22fe83d05
23c29d3a5
2369f393a
2ca69ca77
2ce2dc3ec
2c699304f
229043aa2
2d51cc212
2d11fc59b
2336d35a2
2b9b838ea
22eae3645
23837caea
236b738e5
2cb70bf34
23b4fcad7
238cd3eb0
2c9c1cae8
23c5ec9f5
241ccc81f
2c9f9c707
2c758c7ed
235af3a26
238b4c9a7
23559c5ed
23a6039c2
232c13b4c
2316f373b
233783b54
23705c8ca
23cfacc71
237fcca3a
235f9347f
23e36365b
23a37ce21
233683b8e
2c499ca7f
2350cc649
