00009c00
00000008
ffffffff
00000002
00009c00
0000001c
ffffffff
e6660000
00009c00
00000020
ffffffff
19990000
00009c00
00000008
ffffffff
00000001
