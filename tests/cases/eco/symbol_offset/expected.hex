00000000
00000080
ffffffff
00000025
00000000
00000084
ffffffff
0000000d
00000000
00000088
ffffffff
18934e1a
00000000
0000008c
ffffffff
61b30f68
00000000
00000090
ffffffff
00000000
00000000
00000094
ffffffff
b4200000
00000000
00000098
ffffffff
ffff4000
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
00000257
ffffffff
000000cc
ffffffff
00000000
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
a29ab8fa
ffffffff
000000c4
ffffffff
ffff41ea
ffffffff
0000000c
000000ef
000000c9
