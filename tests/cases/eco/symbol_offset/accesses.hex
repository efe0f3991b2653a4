0000813c
800000b0
ffffffff
00003b39
00008153
00000058
ffffffff
00000005
00008650
800000b0
ffffffff
000067f3
