00000000
00007200
00000003
0000850a
00000005
00008f0a
00000005
00008f4a
00000005
00008f8a
00000005
00008fca
