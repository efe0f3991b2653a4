0d4fa43a8
0e7f644a0
0f83c4f92
002b24d08
008745047
0110649a3
01c924c5f
01b684909
0178546c0
018b747c1
011934df9
0091d4fed
0ff294b91
0f7c0491e
0eb264af1
0e45c48ef
0d7f045a3
0d04c403d
0cdd43826
0c603393e
0c1c53360
0c1542e96
0beab2e4b
0bad330d6
0c2062b8c
0c2542e0a
0c45e2ffd
0c12e3147
0c6bf3634
0cd823760
0cddb3b50
0d53c42e6
0d52d4436
0dc7a45f0
0d8d54671
0de7b46c5
0e1b14a40
0dfc84b7c
0e4fe47ab
0e9aa494b
0e77447fe
0e5fc4c04
0e42848ee
0e4c04526
0dcc448a9
0ddd745fb
0d8ec46a5
0d80243eb
0da004385
0d81741ac
0d5bf4017
0d3ef43a1
0d13540f7
0d2183f23
0cec14422
0d0273c87
0cf983e9f
0d2423d73
0d0f93f64
0d15a3dbd
0d1c24081
0d4653ebd
0d4f53e80
0da9542b3
0d5a9417a
0d84c445e
0d8404192
0d7a243c3
0d956424b
0dc7745a5
0dc794827
0de974597
0da84463b
0dc3f4450
0d5844a68
0db3442a5
0d88b4526
0dce54560
0d6b846c3
0d66741f3
0d626400d
0d67f429f
0daae3e3a
0d9404466
0da584182
0dc8d41ce
0d6dd3dcb
0da654255
0d85f453b
0d9c540a9
0d849419e
0d86a438c
0d52d451a
0d899422a
0d6994008
0d7184443
0d8b1455c
0d77a4307
0d87f40ec
0da0c46e1
0d54844d3
0d6a3467d
0d6ba440e
0db8044dd
0d86d4542
0d95444f9
0d6ed42f2
0d66c4266
0dacf444d
0d9e0413f
0d0f642f2
0d4704518
0d77c4067
0d79e438c
0d76241cd
0d6de445e
0da584511
0d5f846dc
0d9f14772
0d8053f2a
0d8f8457f
0da65413d
0d5ac4391
0d55144ae
0d652433f
0d59b4380
0d9733e2a
0daa1477e
0d9a7400b
0d6664595
0daab3fb3
0d8b74683
0d814459e
0d5884111
0dea3427c
0d3cb46d2
0d82543aa
0d33341ba
0d6a3443f
0d5d64434
0d62e44a6
0d735416f
0daa7472d
0d6c045de
0d54b4386
0d8d544bc
0da7743ce
0da8a3f30
0d988466e
0d8e54813
0d20343f7
0c88c38c0
0c2122fb6
0c32b2eec
0cb473300
0c5d13a20
0ce383f8d
0d6303f21
0d39f4066
0d2613ec4
0cef73ce9
0cbf83c46
0c3f437b8
0ca4231a9
0c8943a98
0cd233d44
2d2143f62
2d0aa3c07
2d53539e2
2cdce3cde
2c5bc38c8
2c93635fd
2ca2a366f
2c7ad3991
2ca663e27
2cffc3bc1
2cde73ade
2ced23a89
2cbef3a19
2cb8e36d7
2c59836f2
2c84f360d
2cac33784
2c5403418
2c8633af2
2c88e3a84
2ca1c398c
2cbc5368a
2c98a3673
2c6be35e4
2c8a83225
2c81e3814
2c7d2366a
2c985388e
2cd3f3be7
2ccf13742
2c5633356
2c41e338e
2c7ff2f6e
2c3dc37ce
2cdb637ca
2c7ee39d3
2c4e23b0e
2caa93a5e
2c6ff35e0
2c4e82c06
2c11f24d5
2b4471bc9
2b3f0114d
2b113ffd8
3b6d3f1e2
2d011c709
2093bb43f
238ddce36
247861231
21bfd4710
3d65c3d2f
2b0d7fe87
2dcf9bc0d
33c9ad777
238aa2dd9
2ea7f43fd
2bee1efd1
21276bf04
23bbb2363
2ce122e53
2e12ec822
24968eeac
2047144d7
2bbe5fe84
30adfbcd4
22bc12912
2c49bff09
225f8ce38
2fb833ce8
2dc2fd0d3
232101a09
2c7f702b2
33256e6cd
2e37534f5
201d1caaf
204213415
3fef5d108
207613281
2f0a0cd57
20f662ec6
2f511d04b
202132cfe
20b49d387
3e7d22648
22126ee13
2dca4faeb
31ae6213b
201fbdd2c
2dff014c6
221cb07e0
2edffdffe
3f1582084
221d4fbbe
3ef67e895
2e8b11bef
21aa209f6
20419e928
2ecd2ff3c
2fd3f114a
2134905a3
20c04ee19
2f40ef139
2f0040409
2026c0ff9
20d9c0b4b
20c45fb93
2003df445
3f8d3f65e
2f628fb64
2f62f0403
2fef401ae
200c10654
2059903cf
206600268
203bbffc4
3fd8b007d
2ff680151
3fdc900eb
2fa83fd76
2fd6efc92
2fe3afcc8
2fe18fcfe
2ff16fecf
20477fb35
20939f8a1
207d4fece
2050606c0
2fbf70ac2
2f7c0042c
2f698f947
2fe7df7a8
20a4cfd7c
