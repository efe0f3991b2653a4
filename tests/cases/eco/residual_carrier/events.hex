00000000
00007200
00000003
00007f02
00000006
000081f9
00000005
00008272
00000005
000082ea
00000005
00008326
00000006
000083c1
00000005
00008402
00000005
000084a2
00000005
000084f2
00000005
0000857e
00000005
000085ba
00000005
0000861e
00000005
00008646
00000005
0000875e
00000005
000087fe
00000005
00008826
