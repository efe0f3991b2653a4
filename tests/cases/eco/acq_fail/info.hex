000157d7
00000014
00000000
00000000
0000001f
00000003
00000000
00000004
00000007
43520002
