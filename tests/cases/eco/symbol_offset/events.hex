00000000
00007200
00000003
000085b5
