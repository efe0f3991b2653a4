00012f16
00000179
00000000
00000003
0000001b
00000004
00000000
0000000a
00000007
43520002
