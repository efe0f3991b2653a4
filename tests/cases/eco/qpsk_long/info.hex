00009acf
000000a0
00000000
00000003
00000011
00000006
00009a07
00000000
00000007
43520002
