00000001
00000080
ffffffff
00000000
00000001
00000084
ffffffff
00000000
00000001
00000088
ffffffff
207db0ab
00000001
0000008c
ffffffff
22aa3593
00000001
00000090
ffffffff
00000000
00000001
00000094
ffffffff
3c800000
00000001
00000098
ffffffff
ffff0000
00000001
0000009c
ffffffff
00007200
00000001
000000a0
ffffffff
00000000
00000001
000000ac
ffffffff
000000ae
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
