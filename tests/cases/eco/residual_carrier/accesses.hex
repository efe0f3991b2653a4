00008067
80000010
00000040
00000000
0000825b
80000010
00000040
00000040
00008323
80000010
00000040
00000040
00008323
00000010
ffffffff
00000040
00008323
80000010
00000040
00000000
000084b3
80000010
00000040
00000040
