00000004
00000202
0000001c
f0000000
00000020
20000000
