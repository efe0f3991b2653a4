0b16b0c6b
00a334d21
04fc9f2cc
0b36d0150
0bd54d5ec
0464ce0df
04da40a13
0314bc5e3
0f106b561
0451c1cdc
02edf3b98
0047f4bfa
02641c020
0df9bb709
04dc10f66
0381c37a3
0b4d013fb
0e4b846bc
0c2902b9d
002894a93
0bf4fd87d
047c2e0cf
04b630cfe
03476347c
0f05eb2ec
0e8554472
02d253c14
0ff65b16f
02ab1ba87
0b9812030
0f0914c07
0c9fb3665
0ee96b5f0
049331d61
04050d4ff
04906ff42
03ffe2877
0209d43ed
049920ab7
0c9da3902
00eff4c29
0e46f4b19
03e67d1ac
04b54f9a3
02870c127
0ded3b9c5
0f08f494c
03232c908
0ef59b2ca
01aa1b71b
0c3942c44
0fe6b4a47
0d41c4096
0bcd51dff
00b63b944
0c8fec6db
012454bab
048431c60
0d383c1a6
0b7eaffe5
02bfbbde5
0bb571a18
0b4def4fb
0cab435e4
0b6050f8e
0e24c4800
03e6ed70e
0b237039f
03fe72a8f
044e3e017
049470ebf
0cc17337e
04caff015
0e51e4aa4
0c2ff3101
04daf01bb
025febd2a
0bc8b209d
0106bb319
035073871
0efdeb2b0
01947b6d3
03ff9d721
002634b8f
0424b2b22
0e19ab89c
0b514f0af
0371ac7b0
0f0bfb5c0
0baf0e21a
03ebdd3d2
0024a4bf4
02b13c202
0e4a5baf2
0b0d8f079
0cc1b3aef
0f0e6b80c
0e4c9457d
0c5be2e94
0b55b0292
0da743ca5
0e237b94d
01025b35f
036cbca7f
0b5981007
0e2f8462e
03da6d2e8
04a8200b3
03b562a58
01eb04bf5
0101ab3a3
03644ca3c
00e1c4a8e
0e2de485f
03de6d4b4
0fd49b6ed
02b83c218
01dd14751
0f5a14b72
0cbd234f6
0f1a6b2fa
0e40544dd
0bf2d29b5
00116b637
0d77d3de2
0b8801f18
00c87b76f
0ca65c8de
0f1d5b2e5
0e5774cbc
02d253cce
0256a0650
0d7f6fd3f
0fbe9275c
002e0da97
0d719ffef
0ff042449
00145d862
0f41ad9c4
0e665e2fb
0210e1282
00abcd9f1
0d8610579
023d4ee73
0e54c1e83
0d8fcefd2
0052ad9f2
02563fbe5
02203ea1b
01c1cdfa7
00f2fdd6c
00100d8cf
024a7f3c2
0dfda174d
01f9d1407
00d64d9dd
002a225eb
0dde20b73
02022e76c
0136adcaf
0d91df933
0faefd984
02397ee46
0e4ede1a9
0225d0d04
0fa4226ae
024ddf77e
0165020f8
0e063e707
0f1bf2489
0fea62547
02486f54b
0ea0cdfc6
0ebc021f1
0f524253a
0d8e401b1
00efd260f
0e3911a47
0f01f21e7
0071ed792
0fcabd9fa
0ee97dcba
01ea41c87
0dea2f062
0dc2fff7e
02593f7d3
0df391477
0188ee2de
024c20b60
02835ffd1
00d48271f
01f38eb3c
0e9e01e6a
0f58627ab
0da760305
00e2d2533
0e46be658
0ec0f2126
0043dd8be
0069b28b3
0dba815ad
01b26e2e1
0dd48ef81
027d501a6
02786f78f
016cf214a
0ea561f08
0242d0e44
0d9260016
0250cf243
01f4fe735
014c8dd32
0f74125af
029c8fd5c
0da050f9f
0e2fc1b29
010c0de1d
0d984fa1c
0260cf649
01546212c
0e368e7e7
0dbc4f19a
0fbbd2646
02689f6a0
020dbea1a
022611850
00a90dae8
0d777ff9e
0f1aedc20
01b371ca7
016a0dcd1
0069bd93e
0fa45d5f7
022a2ed45
01ba51a91
0de27efb6
0021bda28
0da930953
0dde5136d
0e320e348
026880d26
0d57dfdc6
0da930c25
0ea16df77
0eb8520db
0da2bf64b
0d6f5039b
00d8a24fc
0e847e357
012acdcde
0f78b2521
02708fa7a
0213feeaa
01ba01885
0227d107b
0fb5026ef
008ac2441
0ebdfe148
01b05df87
0f3ef24f4
0016ed94b
0248df4a3
01ca7e898
0e217e9bc
0077bd917
0dbce0421
0dd5f1178
0e3c31cd0
0e049f008
0d906f676
0da6103b7
0ee01dd75
01692e30a
010c3da2a
0db68fdf8
025b4f556
015162361
0e8b8207b
00d54dbe4
0ff14dafc
0ee9fda63
0ebc4e305
01538dff6
0dbc9f567
0d91a02cf
0dec81182
0e3e01a15
0dbb6ec28
0069dd7dd
0da8c0631
0ed84e173
01df3186a
022ce0dcc
0db86fe5b
0dbac0b4f
0e99fe0e8
0dfa2e884
024390a50
002be27cf
023e8f4fe
019a9e5bd
0224a12e4
00655dac1
0fd14d70c
0ee89da1b
01a3be46c
0224912b4
005c4da29
0f93edd4c
0dbb9138b
0e73a1f25
0f2882541
001a52538
023cdf6e0
0e1ea1838
01550de93
0239b0a64
02613fddd
0f05ede6d
018fe1fa0
0ddabec90
0f5c2266e
0fa37d93d
0227df013
01bad1a39
0da82f0a5
003eed99d
0f822de12
0dde816d0
0e6d72086
00ba4dc76
0003bd984
02658f34e
014a61e8d
0e00dec03
0d931f59c
026d8f9f0
0eefadccd
0e782e668
0ed2a2326
0da27f8f6
0db34053c
0dd2313bb
01f741ad4
024360d8d
025dc0211
009d02550
0eb41e10b
01e6c161d
0dbc0f014
0ff422875
00e3025b9
01fc4e87f
0ec682174
0094adafa
003fa26cf
024cbf02d
0e2511a1e
0deb7ed52
0269a0341
009592604
0eb37dccd
0e351e4aa
010c6dd9c
0261c039e
00ca0244e
0175a2069
0e1a6e7f6
0da15f2fd
0008426d7
0f2badc09
0e82fdffa
01589dcfb
007fbd7b2
0dad1026f
0dc050f60
0e48a1be6
