00000006
0000cc3f
00000000
0000cfc0
