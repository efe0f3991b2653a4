00000000
00000080
ffffffff
ffffffc8
00000000
00000084
ffffffff
0000001a
00000000
00000088
ffffffff
001528b6
00000000
0000008c
ffffffff
070e1f8f
00000000
00000090
ffffffff
00000000
00000000
00000094
ffffffff
0dc00000
00000000
00000098
ffffffff
00028000
00000000
0000009c
ffffffff
00007200
00000000
000000a0
ffffffff
00000000
00000001
00000080
ffffffff
0000002e
00000001
00000084
ffffffff
00000012
00000001
00000088
ffffffff
204e00ba
00000001
0000008c
ffffffff
8074d6a4
00000001
00000090
ffffffff
00000000
00000001
00000094
ffffffff
44400000
00000001
00000098
ffffffff
00008000
00000001
0000009c
ffffffff
0000e400
00000001
000000a0
ffffffff
00007200
00000001
000000ac
ffffffff
00000000
00000002
00000080
ffffffff
0000000b
00000002
00000084
ffffffff
0000001e
00000002
00000088
ffffffff
00177c6a
00000002
0000008c
ffffffff
094a6451
00000002
00000090
ffffffff
00000000
00000002
00000094
ffffffff
90000000
00000002
00000098
ffffffff
00038000
00000002
0000009c
ffffffff
00015797
00000002
000000a0
ffffffff
0000e597
ffffffff
000000c8
ffffffff
00000014
ffffffff
000000cc
ffffffff
00000000
ffffffff
0000000c
000000ef
0000000a
