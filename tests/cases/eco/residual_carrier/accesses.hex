00008069
80000010
00000040
00000000
0000825d
80000010
00000040
00000040
00008325
80000010
00000040
00000040
00008325
00000010
ffffffff
00000040
00008325
80000010
00000040
00000000
000084b5
80000010
00000040
00000040
