00000000
00000080
ffffffff
ffffffff
00000000
00000084
ffffffff
00000011
00000000
00000088
ffffffff
48b4f22c
00000000
0000008c
ffffffff
4d563c98
00000000
00000090
ffffffff
00000000
00000000
00000094
ffffffff
70800000
00000000
00000098
ffffffff
00010000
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
0000003c
ffffffff
000000cc
ffffffff
00000000
ffffffff
0000000c
000000ef
000000a6
