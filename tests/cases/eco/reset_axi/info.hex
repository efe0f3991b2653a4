00007210
00000000
00000000
00000003
0000000d
00000002
00000000
00000000
00000007
43520002
