00000030
00060040
00000034
00000018
00000054
0000fcc0
