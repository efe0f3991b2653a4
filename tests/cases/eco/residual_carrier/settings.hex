00000004
00000202
0000001c
b3330000
00000020
eb850000
00000034
00000020
00000038
00004600
