00000001
00000080
ffffffff
00000014
00000001
00000084
ffffffff
0000000b
00000001
00000088
ffffffff
0dda597b
00000001
0000008c
ffffffff
7f934b36
00000001
00000090
ffffffff
00000000
00000001
00000094
ffffffff
5c600000
00000001
00000098
ffffffff
fffec000
00000001
0000009c
ffffffff
00007458
00000001
000000a0
ffffffff
00000258
00000001
000000ac
ffffffff
00000095
ffffffff
000000c8
ffffffff
00000000
ffffffff
000000cc
ffffffff
00000000
ffffffff
0000000c
000000ef
000000a6
