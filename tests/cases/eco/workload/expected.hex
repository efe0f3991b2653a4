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
1864bc47
00000000
0000008c
ffffffff
60bc42b6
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
00000253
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
a2be6aa7
ffffffff
000000c4
ffffffff
ffff40b3
ffffffff
0000000c
000000ef
000000c9
