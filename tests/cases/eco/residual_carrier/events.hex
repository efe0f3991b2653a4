00000000
00007200
00000003
00007f16
00000006
000081f7
00000005
00008272
00000005
000082ea
00000005
00008312
00000006
00008323
00000005
0000834e
00000005
00008402
00000005
000084a2
00000005
000084de
00000005
000085a6
00000005
000085e2
00000005
00008646
00000005
00008696
00000005
00008736
00000005
000087d6
00000005
000087ea
00000005
0000884e
00000005
00008862
