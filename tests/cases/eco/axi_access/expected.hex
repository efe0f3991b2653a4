00000001
00000080
ffffffff
00000012
00000001
00000084
ffffffff
00000011
00000001
00000088
ffffffff
37f11124
00000001
0000008c
ffffffff
43d6fce8
00000001
00000090
ffffffff
00000000
00000001
00000094
ffffffff
83800000
00000001
00000098
ffffffff
00010000
00000001
0000009c
ffffffff
0000cfc0
00000001
000000a0
ffffffff
00005dc0
00000001
000000ac
ffffffff
00000000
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
