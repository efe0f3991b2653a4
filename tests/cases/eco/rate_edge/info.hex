00007210
00000000
00000000
00000005
0000000d
00000002
00000000
00000003
00000007
43520002
