000076b7
0000003c
00000000
00000001
0000000d
00000001
00000000
00000000
00000007
43520002
