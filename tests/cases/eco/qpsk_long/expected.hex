00000000
00000080
ffffffff
ffffffcc
00000000
00000084
ffffffff
00000012
00000000
00000088
ffffffff
1db16c63
00000000
0000008c
ffffffff
828c180b
00000000
00000090
ffffffff
00000000
00000000
00000094
ffffffff
2bc00000
00000000
00000098
ffffffff
00008000
00000000
0000009c
ffffffff
00007200
00000000
000000a0
ffffffff
00000000
00000000
000000ac
ffffffff
00000000
ffffffff
000000c8
ffffffff
000000a0
ffffffff
000000cc
ffffffff
00000004
ffffffff
000000a4
ffffffff
00000100
ffffffff
000000ac
ffffffff
00000000
ffffffff
000000c0
ffffffff
3fe7d7cf
ffffffff
000000c4
ffffffff
0000874f
ffffffff
0000000c
ffffffff
00000000
