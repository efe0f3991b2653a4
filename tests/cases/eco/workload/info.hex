00008945
00000253
00000000
00000001
00000011
00000002
00000000
00000000
00000007
43520002
