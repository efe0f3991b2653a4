00012b87
0000023b
00000000
00000008
0000001d
00000004
00000000
00000004
0000003f
43520002
