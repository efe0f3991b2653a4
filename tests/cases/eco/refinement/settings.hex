0000001c
1eb80000
00000020
3d700000
00000030
00040020
00000038
00000226
0000003c
00000780
00000040
00000064
00000044
0000008c
00000048
00000b40
