00000004
00000202
0000001c
e6810000
00000020
19990000
00000024
0000ff00
00000028
00000020
