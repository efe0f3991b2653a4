0000894f
0000012a
00000000
00000005
00000011
00000014
00000000
00000006
00000007
43520002
