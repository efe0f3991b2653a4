0000813c
800000b0
ffffffff
00003c45
00008153
00000058
ffffffff
00000005
00008650
800000b0
ffffffff
00006e33
