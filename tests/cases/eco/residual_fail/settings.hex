00000034
00000010
00000038
00000000
0000003c
00000000
