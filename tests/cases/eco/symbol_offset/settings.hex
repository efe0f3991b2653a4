00000030
0002000a
00000038
00000400
0000003c
00000800
