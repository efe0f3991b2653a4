0da9ab905
0dca8b700
0411edefe
0bab01860
0dee1b8ba
04654dfdf
0433ee1f4
0db4cbce3
04d56e0b2
0e79fb7d4
0b9801831
0186d4bf1
016ec43fb
04ac2e782
015344a39
04d4ce689
0b55c1deb
018444c8e
04c1be91a
0e1deb31c
013d94ceb
04729e7fd
0e6afb197
0ba111223
01ba24c7f
0e567b918
0e770b896
04981ea8a
017dc4ae5
016444142
0e457b169
0bab41a10
0e5b3b41d
0ec58b855
017ef457c
0ea31b356
0ec23b72e
0b74f1487
0be6b1755
0ae20165e
04a3de3fd
0e408b7fc
0e0a0b799
045e2e320
0b7941c0a
017964406
0b86e1f2b
0b8b31d71
0476fdc03
04185ddb7
045e6da31
01ee34d29
04b6ddf2a
0ba541e8d
0d94db439
0b6b92106
0228f4453
040a2dd0c
026784418
0daa7babd
0473bde49
0451be321
04a65e18c
04240df18
0df1dbd55
0b8192470
0216d40ea
0b8b72487
040d8ded4
0d849ba82
027f242dc
03e50d9de
0d4efb85f
04398d894
02c9148fb
0c49526be
0264f43a4
0c179256c
025904788
0dfd7c4c9
0212a45d7
0db54b9f2
0d7ffb9e5
0281c489f
0db07b52f
0b757267c
0463bdc09
03d93d8a6
0ba742498
0da35b9a3
0beb923b2
0d9adbc78
0c06b2ad2
0db5dbaa6
0d972ba7b
04741dae5
042c6da6b
02790472a
0bc1c21bd
0dc4ebb1a
046e3db29
02784446b
0dc50b39b
0282a42f6
0b6a12b45
04806db63
0d600b7d9
025d043b4
0bcbc28f0
0bdfe1e61
0da84be01
0d908c110
01eb64222
02971424a
0e063b776
048e7dede
042f6dd88
0421fdf46
03e03d764
02a873fdb
0bcd826a6
0bca52b5c
0259e4756
0dd3ebb36
04326ddaa
028893f70
0d473bdd0
0424fda3e
0bf5a284d
026d34219
0bb59259e
04141dbf6
0d768b9fb
0d8d3ba47
0be802c52
0dc3fb9f6
02f4642de
02a974453
0d521be23
0c46d27bf
0d8bfbf6a
047d0d755
0db75bb45
0d9bcbe0e
027014634
0db09beea
0285145ba
0413bd62a
04fdbd613
0d420b96a
043e8dd9f
01d1144dd
0bda62c05
0e3eabc1d
0b96928a1
0db6ebbbe
0bd8528bd
04413da9b
0da23bf76
0b33422c0
0d899c0b0
041efdd4e
0df53bc77
03f4ddfef
0ba3221ac
04b57d6a2
01ffd4518
04656dcb0
0bec32973
0273b3f0b
0b95528a0
0b40c1e2a
0dd91bfa0
0d71cba34
02e8c460a
02920416d
025ec409e
02232489c
0da2cb72b
0db11be9c
03dd9dd76
048b8d451
0be292c86
0d80ab8db
02bb142f6
0265445b5
03eb7d342
0d1feb968
0db63bbff
0dc6eb29b
0baa2278b
01fcd40bf
04691d612
040add7a9
02340448f
043c6d3fd
0dd03bdef
0da3fba4d
0dbc8b9a1
0d56eb9b4
0b8f024cc
0288546a3
02a2243f5
0e0fab9d7
04258e0f4
04488db8d
0d970c06e
04685d62a
0ba3a238f
0da75bafa
0bff127ad
01d3948c0
0dce0b551
0ba442278
029d43e06
049e6de27
04bbddd80
0bfdf23dc
0da83b91a
0bac728b7
0d9f9bc3e
045addac7
045a2deaf
047d4d906
0d61cbd63
0c0be255f
0b9372400
0ba7e244d
0b95128f6
0ba8b2637
024a343c8
023824a48
0d9a0ba70
0bd1a21b2
044e2dfe8
0d0a6bc29
04261dcc9
0bb5a20f7
0dc12bd1b
0405eda95
0b781235c
04200ddd3
0b7a024ef
046cad9ae
0dd60bda5
0209244a1
0270447cc
0b8af22ce
0d8b9bdab
0bb6e28bd
0dcadbc99
045b8ddfb
040edd5b7
0493adfe9
0bd29247d
044c0db93
046a9d958
0d483b93c
0d8bebf6f
0bb5629ba
0dbc8c316
0249540be
0e21bbc8b
01e5d48b8
0b3382530
0c11c2278
045c9d87d
026bd4ba1
0227741c3
0b8592567
045e6dfc0
043f3dd3f
0482de24b
02716460d
047b7e01a
042a7e4bc
0dbeeb743
044c7db4b
0b9ea256b
0e04bbc97
0da23be5f
0bfb32055
0da5ebaac
0d80aba7b
022bf4ad3
04540db86
0bc8320af
01e504656
0dbe0bbe8
03d35dcf8
021314a43
02068474d
0de41b5af
0bbca28a3
046d0dcec
021dd43d0
025ef46bb
0bef0262b
02b6442ca
0bc6d270a
026863a3a
037a0ccb8
0c7a539d4
03159ca64
0ce43397e
0c7253769
0ca2037c0
033c13709
03e5f2e2b
0c7de380b
0c65acdb5
0347ecad7
02f7dca42
0383d3720
0ca823734
0394ccd4b
2c2fa3396
23589ccc6
2cdb43a69
2cda13ca1
2cda438bb
2c0b3ccd4
23ce03f36
2cc352f02
2c77dcc90
23651c19b
2c84f3783
2c341cf11
2c5f0cadf
2c8a43af9
23a303746
2c7efc803
2cb4935ac
2c9443605
2cb3b4125
23ac4beb3
231cec448
238e6c785
23364c97f
2367ac630
2caccc877
2373ecffb
2c4693a98
2c5eac3e4
23addc8da
2350bc36c
2c8dd3e2d
2ca26367f
23db03460
2c97639de
2315538f8
238d63607
24057cae3
2c5dac947
2c7a53564
2c7b1333e
23be73470
2c73737d7
2c42bc6db
2c304c8df
2389dc67c
23521c3c4
232b03586
2c7ff3c05
2352cc335
234943839
2307c3807
23b60cd57
234b438f0
2352e328f
2c74d3278
237043db7
2c698306f
2ccf83958
234203b29
2ca90c7b6
23486c963
23f913afe
2cc733909
2ca61ccf4
2cf683a35
2cd06c745
2360832ff
2cd3abfb7
23d04368f
2ca8a335e
2cefcc7e2
234d0c59d
2362accb1
23792c891
2cb3dc294
2bfb933fe
2c89d37da
2c62cce79
2cd7238d6
2c743c8bf
2cc53ca6a
23a8fc6a2
2c685c7ee
2c2e1320d
2c3233771
2cce9c379
2c5653783
2c9c73844
238a534a7
23749c1c0
234b835e8
2c6b0381c
2c7033ae8
2c963c507
239fbc9d4
2cd98c641
232bb3770
23c05386c
2c239c76f
23a2436fd
2d0b13d2d
2cb17352b
2c3ec3c1c
238c3c95c
2d11bc244
2c6ed3ab6
23a31c9b5
23c2aca5b
2caba38df
2c449cf41
2cb233a48
23b3436c5
2365ac4c8
2379ac8a0
23809c8af
230ab3bc3
23c98c7f4
2c648bfc0
23908c859
2360534c0
2cb38d371
2342ccac1
2c3f5cce0
23bdb379f
23b08cc5d
236e7cbb5
23c2cce59
23431c699
23a26cb96
2ca7cc710
2c1a1cfc4
238abc84e
238a0c971
23459c61b
2cc2f3a5e
2cbe1ca91
237a63916
2c3accaf2
2399f3408
2c4df3847
2c8bccdbf
239d437ff
2334c316d
2c6943bcb
2cc6ac340
231643aec
2c8d93208
23841caf4
2c7cbca6f
23ea53661
2cce6c6e2
2c7ea3cb1
2cab63b53
2c61cca81
234bdc86d
2c7aa3e64
23656ce1d
238793f06
23bebcaa5
2c9ab3a58
236173986
2ce243699
2346b338a
2c5dacb8e
22f0ec4d2
2c754c61c
23679c7c0
236b4c78f
2cb913d29
240b4c615
2cff4c9a7
23c68c995
2333c3c74
23a77ccd4
2cc97c651
2ccdfce04
2c58ac36e
2c1fbcc0d
24005377b
2cd4b38ff
23711c6e9
239f0c831
2c80acad9
2ce0fc805
2cfecc389
23b74c88e
233933364
2c869cf7c
2386b3c94
237a1cda8
23415366a
2321acdfb
2c68cccb9
23600c491
2365ac909
23948ca17
239f73632
2c2733a7b
2cb9c3ce1
2c7d238bf
2345938c9
2c7e1cc1d
2c81e3b37
236cf34ed
2c976caea
239f9c56b
232843c6d
2cdbe328e
23c4ec94d
23823cf38
23365360e
23b8e3bf4
238e2340a
2d1b736fd
23dc4338c
23d0632c5
231adc97a
2cd54cacf
2cb2d3a9c
2c7923346
236a7389f
232cf3736
236f3cead
2ccccc163
239133a8b
238de37a4
23e05305e
23095cb0c
2c5b633ec
2374e3d22
2386b3af4
2cb2cc850
2ce62c3c3
2c1bf39e7
2cba639f1
2c5b4cb06
23b2639a3
239c93472
232d839f1
23d74c78c
2376d381f
23c6dc838
2380636d3
234d0c7a6
236be310e
2ccbac922
2c7d9c83b
237ba3518
23c0735d3
2347ccb76
2caabc1d6
232293eba
23a1acbec
238e03901
2c81cca41
2c88a3bb3
2c320372b
239e23454
23705cb59
2c960cfd1
237ecc9f3
230983c5c
23a863b87
2cd47cbff
2c67bc97e
2ceb9369c
2c7e2ca4a
2cad33595
2d0e9c813
23a063378
23822ca57
235a7c658
2c85139e5
2c5d83131
23a3bc544
2c97039dc
2cc4cc8bb
2372f3430
2c837c224
