0f2123c9d
0fe2eff53
0f894fd9e
0f0f33974
02ede159f
04c27dcba
0fcf90109
0caf9e5b0
0172ed256
03040117f
0258d4339
00033feba
016b2cf94
01cdfcc21
0e1abb73b
00384fe13
0298643ac
023e54b35
0fb5d04eb
00005fbde
0fba000d0
0029bfbbd
0035dfea3
0dce1b4da
0d6c8bb81
0cb6ee810
0b6af23ba
0fc6900ab
0139fcae7
0cb4eebc4
0b61120b5
0cf5dec0f
0fc7503ba
0028d04bf
0dcf3b79e
00eb0ccb8
033091216
0fba400ee
0dad0b9cb
0fac00117
03ad30bd3
045cad98a
033201016
005e10148
0da5ebaa6
00aa6c803
0456fe391
035a61463
0342c0d28
04864d680
0009efbcd
0f0923502
0341212c2
010cdcac3
00d7dc8ad
0329e1186
0f20930b5
0ff94fe2a
032720e4a
0f01830d1
0f5ad3498
0392b113d
0393d0826
0224c4224
0f76437d2
0bbef29b8
003f0fe57
0feea08e7
0f9eefc1e
0f9f4fdad
0be172126
0cc05f28d
0dc1fc00c
0098403ee
0feeafddc
000adfbb2
0017c0109
0f888feed
0ef7e3580
0cfb1f57a
0fd2b0394
023f645d7
020b044db
038bf0e01
041bed71b
034a602d6
03bad080c
039a209c7
0266e43f3
02aac4067
03cb20677
00456cb1a
0cb10ef58
0ff2e2f3d
02e200af2
03647065f
0fea403f3
004f9c501
00024ffe4
00587fb83
00a67c783
006a7ff80
031b43e24
02ad03e44
02bb74076
0fa8c0345
0099ec983
0fbb103be
0f2a93347
039250f8f
032230756
03c7204c6
039330f61
02a69425e
03fe605dd
03e9cdd93
0059bd0d8
00ce8ca18
0324a0a78
03b8701d7
034da0798
000cf06f3
003a9c5e0
039090a20
03ce40991
04080d6eb
005c5ca10
0c74cb96d
0013b0600
0fc77fed3
00385c153
00825c6c6
0d111b853
0d481c0d0
00acdd294
0399304d5
02cca3ee9
033e007f8
03a68cc40
034ba09c6
036dc3dd2
02c8f3ac7
0fd2d02c3
000b6fe00
0f88f3999
0c2a4361f
0c7bef713
000d7fe30
0339afcd9
0389ccf25
03b6807df
0365103fc
00301bd93
0ff9fccb5
03d61cb8b
036c10a70
00270fea7
0fcc803fd
02f3c375b
0fa2f31a1
0ff5a00b0
03a230087
0f5a135ca
0ff3138d3
036bc0bd1
032170b0c
035f83a74
0338438de
005c303e3
0ce7af87a
0c6d8fc7e
0d048c596
0d21ffca0
00102fbbc
0034dc8a4
0d64ec595
00586c96d
03f6fd263
03a9cd182
03ae8d4ca
03782cdc5
03f97ce39
00261cb4c
0c716f645
0c19e2e9f
0fbcb3a59
03aec099f
0387308a8
0fda50301
0fdf005b2
0f91d370f
0c303f6ad
0cd24c213
0d140b953
0c9cdf711
00239010c
04268d0a9
0fbf3ff47
0fef7fa1e
039f704e0
0f690383f
0c69cf55e
004f0c749
008fbcebb
0fea1c7ad
036f7cf2c
0ffa9f8d4
0bff42f25
0cad0f860
0023e00e1
039070393
003fb0110
0c05f2d17
0c795f8b0
00657cbdf
03c1cd000
037ce04f8
0036f0328
00556fc9b
0f9d632fb
0c864f70a
00875c800
0362f06e1
036e90493
037df0739
0f3a83805
0c98bf5d6
0c579f5e6
0c884f6af
0d117f970
0f3613193
039a00b7d
0fa0bfef5
0ba5b25c7
001560122
00dc3ca5c
0d6afbbc7
0c146f5c1
001a2ffbf
0fcfefcc0
0c44c2739
001750279
00a78c810
0c990f63b
0bb7f248f
0eefb3461
02562454d
0f33b376f
0f1fe35af
02f62404f
0f271362a
0bae11fcb
0c8a2f25a
0cb27ee6f
0ecea358f
0eff337d7
0c1262848
0b6cf2a09
0bfb42108
0ece93201
034ea12ee
00c8ccc6a
0dc1fb830
0fda50309
029284c0c
0335309e1
00183056f
0cb50e738
0deb6c01a
0de08ba55
0c747eea8
0ed5f32ee
0ed373813
0b7b12074
0cb85f4b0
0062fd088
03d79dad0
0029d0202
0bb7c2bc4
0f825392f
02f5a1275
0446dd936
045c8ddfd
00d8ec625
00e38cec9
034f30afb
02a934533
0262641cd
0271b48b2
0fa5bf9f1
00e47cdd6
04599de46
01412cc50
0dbcbbba6
0fc92fb69
0055e01e5
00d73d304
015f6ca9b
008cacd1a
0fa40f927
0e3f23385
0e3182e91
0e2bd2c31
004aa044a
022c5d267
02483d6ba
023c8d806
0254e25e0
005ac4a5e
0d5f1282c
0fdacfe67
0fc86022d
0ddbe241a
00f474e32
02a861cac
0fd25026c
000e20006
029231f93
0e4932eed
0d2afe107
0fcd3fd5c
02b292491
003960173
0d5b6261f
028262a78
0fca004a0
0dc52d59b
0019ab040
0df25d906
0d908d2ab
0077c0806
01d742d64
0020bfe4d
0ffcd008e
02d32e410
0311bdfe0
02d2ee2f4
001fc0059
016be2cac
01e1c3356
01eb031f7
01d342cf2
0d4f91932
0b931ef62
0a9ecf8ac
0d06e2392
0038dff6f
0201cbb1d
0eadeccaf
0f04dcf71
0f7ffcb5c
0d18d1305
0df854a20
0fec0038d
0177db1a8
0fbe1fcf1
007530297
0eda5c7e9
0cb911365
0caaa118a
0b2b0e470
002a2ffc4
0427914fa
0ff27fbcf
0083e00ef
0339aed98
01f27b7c0
0eea3d001
0e625c8cc
0ebc4c96b
0b812dd00
0d0631455
0e34d4885
0e0994795
0003b000d
03547e896
00d16314b
0cd671057
002dcfa2a
014de32fa
0cf211751
0e70ecaa3
02ecde4ba
003d004e6
0b83bfc57
0fff40232
0feaefede
000ab04aa
02ca4e485
0e2f2d364
006810010
023aed6cb
0d8d3d9ba
04f3206c2
0afc5ff66
0b0ff01bc
0056aad69
0120bb474
00bf7b8bc
0efe844ff
01c2cb610
0baeddb7b
037382f2b
0403b35ee
0bfaa36d9
033d93e61
0c2712c59
03d92cebe
03ccdced0
030ec3b8a
0c5093c38
032273ad8
03bd5c8ec
036de383f
035543a2b
0c8c7c484
0bfcf3554
0cf93c37a
23e02cd55
22e883bcd
2cd3ac35c
23f7ecd1c
22c694007
2c13d3098
23b5bca8b
23c55cdcb
2c55a2f10
2cbf8c21d
239fdce9a
2cc28c734
2365f3b01
238e8c8e6
23203381f
2c751c651
2c8ac2d5e
2c4f7bfb6
239e4cff3
234573df8
2c7ae34e5
2cbcec480
2d3f9c006
23519cd9e
238383705
2c2c4c91b
2376432fe
2367fc51f
2c7f5ca36
2c39fcfcb
22fbcca19
23468358f
2353937b3
239b3333f
2c62dcbaa
2c30938bd
24070cc32
234963990
2c9c5c17d
236dd3612
2cad0cd28
2cafd3595
23d553186
23a623802
2340dc571
2c7a1c41f
237d8c7c1
232f3c89b
2cae2377e
23100cd01
2c581ca11
2cbca43b8
236fbc564
23c0b2f0a
234d83488
2cd153a18
2c9fac82f
237e534b0
2c9bb372d
23b012f33
23b423ddd
2c97bca7c
2c82537aa
2d186c21b
2c967ca78
23a7239d9
2382fc990
23d583953
23b50377e
239152f7f
2cb2f3e48
2383931f8
239fe3322
2cf90ca6b
23928ca75
2c33d36c9
23cd2d219
2c918d014
2394636f7
2cc48c932
2c70939a7
236b2c898
2cc99ccc6
2cd06c63b
2c60d3111
2326737ae
2ca8b3d10
23114c327
2c8143d86
2374a3a65
2c4f4cba9
2384ecf03
23cda3773
23c8bcf17
23649c781
23631355d
23939c492
233f53f82
2cce3c3f8
23602d198
2c9f6c52e
2ce3fcbb1
23766c81e
232813b22
2d01838e9
2c3c8396d
2c8fbc388
23aab3007
234c036c5
233bacaea
2c14fccba
2c5a53102
23a712f73
2c683c6cd
2c68bd11e
2c6bc367a
23e8fc5c7
239cbc7f9
22db53b8a
2c90537c5
239963309
238d6c769
2309633d9
23aa8c909
2c8f7c5df
2cc28c81d
23567380d
2c2bd3755
2c7e136f9
2caedcde3
2c51ec8e3
2ccc2d051
23410c8c0
23154c6a9
2c58bce0c
2cbc938ac
23c36d02c
236eeccb1
2cb3c3502
2378932a7
2ca8ac72c
231e53985
235a33697
2cab0c7a4
2c83931c6
2c459cc0a
23a423069
237223740
234b8ca9f
2d1bcc967
2305c39c1
2340335de
2c7e4cf48
24100c11a
2ccc6cdff
2cc683993
2c4f8cb9f
239453cad
2c8c3395f
2c31ac54a
239853186
2c6ed3982
2c14c3b50
238c4363f
23b133587
2c81bc7fc
2c9223835
2cc5a3b98
2c42cc7c7
2cc0dc5c4
2cdabc999
2cbbbc55c
2c97c37aa
2c34633df
2c81d35e0
2ca20cb6b
2c20ec956
2c5443146
2cd49c3d7
23a983662
2c9e738bb
