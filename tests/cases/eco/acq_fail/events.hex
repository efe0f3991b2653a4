00000001
00007200
00000000
0000e400
00000001
00015797
