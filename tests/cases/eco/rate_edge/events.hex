00000006
00006c00
00000000
00007200
