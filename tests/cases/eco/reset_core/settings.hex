00000018
00000a00
0000001c
f3330000
00000020
19990000
