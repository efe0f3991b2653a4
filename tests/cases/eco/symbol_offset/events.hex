00000000
00007200
00000003
00008263
