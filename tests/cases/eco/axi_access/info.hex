0000cfd0
00000000
00005dc0
00000001
0000000d
00000002
00000000
00000003
00000007
43520002
