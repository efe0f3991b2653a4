01297c733
0c4200ba9
0d93fcd2d
01aa4c62f
0ff12c219
01c373539
0cc06d8eb
03d350c4a
0c3ab0c91
022383475
0219fcb82
0f3623dd4
0f50fc2ca
03142db21
0d053d82d
03b6413e0
03c93ffaa
00fdf3d39
032d4de17
02a79cfa4
01b1fc639
0f8e63ced
0f917c261
0143839c4
0cdd81f7e
0d45c2cfe
0ded533b9
03819161e
00b17bfc5
0c211fedf
03e3ff794
010c43c48
0c9661a2f
031a9dd2e
0cef42aa1
0d48d2cae
0cd98db59
032c51f43
0cb0ae450
03a1216e8
0c4ceeb39
03cc510ad
0f2d23e13
00b8dc108
0f6413e57
0fc3c3dbb
03db6047d
0fd603ea0
0fcf43da6
0fe373d98
00358c11d
00194c26e
0c0bdfc18
0027dbee5
005c2c27e
03d0d0d2f
0c13ff5ae
00af3c26e
0c418f235
03c6d12d5
0ec6a3b4c
03a561702
0e7f739f2
034fc19f6
0cc6be22e
031f82499
023f3cba8
02731d0d8
0d2e7d795
02d12d352
02d5ed769
03322dce9
0c9ea2008
0caa61b22
0ea9dc60e
038d9ec47
0f11ac48f
0f313c35c
0f9e1c1fb
0c00801ca
0040ebf39
0fc174010
03d870a0c
0c5afeeff
0edad38aa
0e58438d5
0e4f63827
0216eca45
0ccdcda00
0d88e30b9
0296dd26b
02e22d4b7
0ce2d2770
0caaa2583
0dd9ecba8
0cbbe1eb8
0e591ca20
0e942c759
0c5b212ee
03b16f116
03abcf271
0f472c212
0f99fc22e
0fbc1c1e4
0c3bf01f1
0c1d3fe2c
03f50040a
03dd0073b
03e6e09a0
03af20afc
0c21ff1e7
03b9812fd
015c6c4ff
0c56deab4
0e78c3bb8
038b31896
01af3c7de
0e3cc3808
036951c7f
035b71f09
0df8834f0
0cb65dd24
0224dcb88
0332524ba
0dabd3369
0cee1daa7
02890d0a0
02887d0d1
0d732300b
027b4d2b6
0d37ad5b7
0d5832d14
02db32b2f
0d485d118
0d3c72cbf
0d24929c8
02bb62ec5
02df9d3be
02c3b295d
02b9c2dbc
0d23f2d90
02abc2d6a
0d6c0d462
0d45cd3df
0d58ed3bb
0d508d5fc
0d329d3dd
0d43d2ecf
0d3a42e04
02a7cd48a
0d48f29c5
02b41d237
2d49f2d4e
22c5ed51d
2d1d8d496
2d4d82e87
22d34d34d
22d01284f
2d020d401
2d59b2c12
22e312a63
22a4ad457
2d153d56e
22a0fd2c2
229e6284e
229e3d274
22a7ed29f
22e8029a7
22964d270
22fee2b4d
2d5592de9
2d4d0d5ed
22b26cfeb
2d7412d1b
2d238d414
2d4512f6d
2d6262e8b
2d55d2c67
2d63a2e6a
2d5072bd8
2d016d6b8
2d3ae2d40
22f282ca6
2d5f82f85
22ef92a95
2d35bd721
2d3dc2d74
2d19ad4db
22d312d53
2d5142cfb
2d41dd430
22d03d1c0
22e322b46
2d66fd21c
2d711d041
22da5d3c4
22dbb2d91
2d3732bfa
2d396d1e5
22b2a2ba6
2d3602bbd
22bc1d3e8
22beb2e24
2d45c2cb2
22c472be3
22aed2f06
22b172f51
2d2e02b18
2d3c82a79
22e48d69a
2d5322c2d
2d27b2c63
2d402d03e
22df3d755
2d5e9d3d7
22b612cb9
22c212ceb
2d177d2d2
22c93d4ad
22a22d3d1
22c6e2d3d
2d37b2bb7
22c012a78
2cfc02ca7
2d632d1f7
22b772da5
2d385d54f
22d7dd67a
22b792da8
2d35e2a42
2d49ccf74
2d74bd33c
22aefd563
22b3f2cb1
2d4acd4c4
2d4772e24
2d120d54e
22b5ad2b2
2d4292acf
22b8bd30f
2d4aed3fa
2d3a52d76
2d4e6296d
22c972d46
2d38bd50f
2d5262f1a
2d35ad3e2
22b68d1e6
2d51b2c8f
2d2382b8a
2d3b92ea8
229b8d1d4
22a4bd3d6
22bf2d4af
2d47dd54b
22be0d4cb
2d48dd3ce
22cac2b44
22975d215
22de2d402
2d26a2bce
2d3acd41c
2d454d4ed
2d6a52a5b
2d59e2e5f
22dcad406
22b1dd292
2d533d1b9
2299dd2a3
2d198d44e
22b2d29f4
2d18bd58b
22cfc2d55
2d5562c83
22acf2d91
2d5812d0d
2d4be2d38
2d4aa2a52
22bfdd448
22df32a59
22c452b77
2d36b2bb9
2d2362c19
228fe2e97
2d2172ac2
2d35a2d32
2d2552cdb
22b02d51a
2d3242bf4
22a9b2dff
22adb2b2e
22dcbd313
2d7a4d510
22f062ce4
22c00d2b6
2d5e9d2fb
22b872d3e
2d43ad17e
2d34ed3e8
2d4732c1f
2d2d1d38d
22d33d40f
22c092c80
22cebd473
22bfa2d33
2d4bfd44b
22c91d2cd
22c682c2a
2d28f2bd6
2d33fd3b3
2d1ddd20b
2d40a2b81
22bb9d4a3
2d1f32df7
22ec32a74
2d5f8d35b
22da2d283
22c4ad3d2
22c592cea
2d521d444
22d60d38a
2d1b02d59
22a64d0c8
2d55d2d31
229c6d443
2d4dc2a64
22d362a7a
22af12af4
2d0f0d408
2d2c1d59a
22cc6d51f
2293f2c27
22aa72ca2
2d53c2d16
2d3edd43e
03dddf73d
0bee4025d
0fd3f3d64
0c561f984
00a58c360
0f0f53d98
01579c692
0e8633898
039a81afb
0390d1cdb
0c94de08d
0dd6833ee
0d081dc26
0ce14d830
02c8f27d7
02a9b2b68
02b102da6
029102e4e
0d7e1d039
0cc8f270e
0267e30a7
0d866cc60
0db04cdac
034d1db83
0ddecca48
021d33439
033eadedf
0c9fd21a3
03535ddc2
01fd33323
0dee5cb4f
03595dd98
035dee100
036edde26
0cb2e200d
0cc962325
0cc3c2334
0ca2a21e3
03272dc63
02327321c
0330cdb88
0deb5cca7
0db33cf45
0ccf3279f
02fa8d78f
0d09c2a05
0d1712909
029052ed4
0305fd6e9
0d273d4ba
02a44d3ad
02ed728ee
02c02d1c6
028c1d048
026b5ce66
033a82908
0da1f3253
0da5233e8
0de5032ee
0e084366d
0352d1fed
0e2be3865
0c89fe263
0c769e4a5
01ca4c84c
03aba182f
0192ec695
0e9663892
0ec643afe
03a13145c
0ef553bd7
0c1ccec02
00e65c1ad
0c4e8ef62
0f0e83f81
0c3a4f3ff
03d840b76
03c6c09a8
0c133f6e3
00905c26e
03dc70908
0403407b1
0fabe3f81
03ca0029a
0fd413dc8
0fd5c3bb0
0c219fe06
0c25a01a9
0ff643e00
03e2100aa
03efcfeb8
0bdf802a1
0f997c32e
003943ed4
03fabf933
0f906c286
03f3df9d8
0c1d00783
0f704c3a4
0f8afc1c7
03c51f57d
008da3f19
0c1ab0c6c
0f641c111
0f79ac308
03e76f4ec
0f459c3e4
00bc43c41
03c49f1f2
0c1c40c6a
03d87f1ee
03cbaf0bc
0c36c0e80
03ee1f143
0f112c206
0f3bdc3dd
00bd33e6a
0c2900e2d
03cb0f35c
0c30e0d58
0f12dc149
00da03d3f
0c50311c6
00ff63bcc
00d323b8a
0f3b8c603
00eb63c57
0f502c19f
00b2e3a9d
03cf4f4b0
03d46f463
00d043d3b
03d8cf660
008bf3c81
0f7e0c29b
007ad3e61
008e13eb0
0f654c152
0f24bc2b5
03b7ae89d
0c8831bb3
0ddfdcad9
0d9d2cc39
025c82ed3
0d6fdd03e
029b42b37
0d3442e75
02ffd268b
026f6d021
0d848311c
0d87c33c7
026b5cf67
0d81a3363
0dd8431b7
0262accbb
0d9ad33a6
0265acdc3
2d8ae3158
2daa9331b
2cbf5db3b
2cef7dda3
2db3632e1
2cff2d976
2255ace1e
2cfe1dbad
22641ce29
22587ce2a
2d9f131d9
2cedbd9e1
2d8972f7b
2cef2d856
232db2851
2260ad134
22758cefe
229d3d238
2d6092d65
2d15dd9f4
2d6733101
2d012d721
2d14cd5ef
2d5432c57
2d146d36b
2d340d631
22b732c67
229f32b9c
229e72cb3
22b592efa
2d4f2d2c2
2d580d25e
22ab23042
22d04d611
2d6ddd1ad
22a6a2b4c
22a662db0
2d14a287f
228863011
2d70bd0a0
2cdaf2856
2d08e287a
22b9cd951
2d4012a9e
229f8312e
2d1212634
2305ad903
2d02228d1
2290e2e07
22999301d
228da30c2
22fffd78b
2d744d078
2d832cf9e
2d3f6ced2
2d579d14c
2d36bd326
2d683d31e
2272c2f22
226e82fc8
2d1e328a3
22e78d29e
2d593d45c
229872e28
2d2bb2a90
2d2092a89
2d452d286
22b2f3040
2d6a4d10d
2d1aa28a9
22e0cd2d5
22d0fd38c
22a7e2912
22f232e04
2d3d0d4df
22a22d3f9
22cfb2a87
22a84d3e0
22db429bf
