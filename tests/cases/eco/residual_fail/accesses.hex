0000b330
800000a0
ffffffff
00007c50
0000b330
800000c8
ffffffff
00000083
0000b330
800000cc
ffffffff
00000000
0000b330
8000000c
0000000f
00000003
0000b330
00000008
ffffffff
00000002
0000b330
00000004
ffffffff
00000201
0000b330
00000030
ffffffff
00030006
0000b330
00000008
ffffffff
00000001
0000bb70
8000000c
0000000f
00000002
0000bb70
00000034
ffffffff
000000c8
