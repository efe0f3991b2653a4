0d4fa43a8
0e7f644a0
0f8354f91
001a74d18
00575508f
00be54aa3
0147a4ee3
011424c1b
00c044999
00aec4b16
000a84fec
0f69d4fe2
0ed5d4937
0e7994579
0dd7b45c1
0daef449f
0d24e4232
0ce7b3efd
0d0283a06
0cccf3f6e
0cb673d35
0cd9f3bb1
0ceb33f0e
0cf7f456b
0d6793f56
0d8ca423c
0db7f4347
0d873455b
0dd5746d5
0e179446a
0dfbe46ab
0e5324abf
0e1694a71
0e4f949a3
0de614942
0e0f847e9
0e1334a0e
0dc8f4a11
0dff54593
0e2d446cd
0dfba44e1
0ded24928
0de854687
0e0504340
0d9e84737
0ddbb45f6
0dbaa4819
0dd9046e7
0e1ef475e
0e1d246b2
0e04945e8
0e0214a2f
0ddf94879
0df9146ff
0ddf94ce1
0ddcf4529
0ddc94765
0e04045b7
0df8147eb
0df9b4646
0e0ae48f0
0e2c04695
0e2f7461f
0e8c748e0
0e2b54846
0e4544a0d
0e2c746e6
0e18648be
0e20c46aa
0e4ad4942
0e40b4b67
0e58e4886
0e1bd49a1
0e3f447d1
0de934ee2
0e46046ed
0e32b4a32
0e82e4a01
0e2c64c87
0e1da47e7
0e240467a
0e50049b3
0e9aa4505
0eb574bdb
0ecd64915
0efba48f4
0e93346a5
0ede14a11
0ecca4d6c
0ec84488c
0eae549be
0eaf94b70
0e75b4d77
0e8b84963
0e5694775
0e6814b64
0e8594c23
0e7704a5e
0e8c8485c
0ecd54e15
0e8414d74
0ea154ebe
0e9764c56
0edf84bd5
0ead84ce9
0eb834c66
0e8c44b07
0e84e4aad
0ecf64b66
0eb9748be
0e3f34ce0
0e7a74df8
0ea1148d5
0ebae4c04
0ea924a4d
0e9cd4c9f
0ec7b4c34
0e8a34f01
0ecee4eac
0e9004721
0eb944d0b
0ec9348c2
0e8a44c3c
0e84d4d51
0e8174b69
0e6944b8e
0e8494533
0eaa94dcb
0e7cb469e
0e52b4c82
0e7db45c3
0e6d94cb0
0e5be4bd4
0e2c047fd
0ec2a47af
0e2b24e2d
0e6914a4c
0e17d4977
0e5354b2d
0e4ed4b78
0e6024c10
0e6c048da
0eb644db4
0e6dd4d27
0e4fc4b33
0e90b4bb9
0ea4e4a6a
0e98c45f4
0e9ba4d16
0e9034eb5
0dc5c49c5
0cb143ad8
0bfd92c8b
0be5c27de
0c47b2ae7
0bdab309c
0c5c937e9
0cf693a0b
0cee43cd4
0cf9c3cae
0cd5f3b98
0ca8c3b03
0c23f35d3
0c8042f1c
0c4b536af
0c7d4386a
0cc293aa4
2cbc737ce
2d2193774
2cc3c3b8f
2c5553864
2c9413609
2c9c13605
2c6613846
2c8123c16
2cd8239aa
2cbd13909
2cd863974
2cb8b39ba
2cc15375b
2c69a37fe
2c92336e5
2caf337b8
2c4c73393
2c7873a20
2c77e397c
2c97138eb
2cbe336a6
2ca693750
2c8393771
2ca07339e
2c963394f
2c85f36fd
2c9a638ab
2cd493bee
2cd40378a
2c6293436
2c56634ff
2c91d30b4
2c4853882
2cd7e3798
2c728390d
2c4383a60
2cacb3a74
2c7c036a9
2c5962ce8
2c18b2584
2b4611c10
2b3ef1141
2b110ff8f
3b6e1f199
2d03fc6de
2098eb443
238d3ce0e
2486c0f31
21f7f459a
3da793fc9
2b0f60404
3d68dbf08
21dd3b860
24828f5af
31ac840d8
2c84f2a6d
2c1dcdc27
21c57bcbc
23ed41ee4
2d90d3218
2dae0c058
2421cf259
2ff0f42e8
3be1ef0e9
22c61d77a
2fb743b82
2cf33d827
23d8703ce
2d1f02585
21736cc30
207d8380b
3e037d0d6
23997135c
2cae0096b
332eced5f
2d6ad24ac
21854d177
2f0503265
21058d346
2e720281a
22007e1b5
2d68712a2
22de7fb85
2d395face
326900efd
2ec39dba2
2f9d424c4
3212ce992
2dcfafaee
215ea1e07
209c1dd4d
2def30a5c
315c213d8
20f87de2e
2e2cbfeaf
20448179e
3137bf8ad
2f560ec66
2ec1c0ebe
20e3c1529
213b3f3e5
2f931ed6e
2ee68077c
2fbb613fa
30d000851
20a49f6bb
2007ff1b3
2f63ff5a6
2f3380162
2fd38048d
202a80997
208e803be
309fafee3
30578fc2c
2021fffe2
2027afe33
201c4ff2e
2ffb802ae
3fe5500d9
3ff2b0037
20029002c
2012bfe32
2fd19023f
2fc5607d3
2fd7e03fe
2fa490010
2f9a0f9c8
2fdcdfa1f
2035bf840
20389fb5a
2074a0376
