00008977
00000257
00000000
00000001
00000011
00000002
00000000
00000003
0000003f
43520002
