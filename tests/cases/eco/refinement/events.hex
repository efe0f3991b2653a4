00000000
00007200
00000003
0000850a
00000000
00010e00
00000003
000121aa
