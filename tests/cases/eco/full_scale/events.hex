00000000
00007200
