00000000
00007200
00000002
00007c50
00000000
00012530
00000002
00012ed6
