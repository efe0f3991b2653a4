00000004
00000202
