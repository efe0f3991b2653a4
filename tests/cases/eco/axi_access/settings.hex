00000004
00000200
