0000e597
8000000c
000000ef
000000a6
0000e597
00000008
ffffffff
00000002
0000e597
00000004
ffffffff
00000201
0000e597
00000008
ffffffff
00000001
