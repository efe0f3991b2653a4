00000000
00000080
ffffffff
fffffff4
00000000
00000084
ffffffff
00000011
00000000
00000088
ffffffff
2b07ff1a
00000000
0000008c
ffffffff
516d9d3b
00000000
00000090
ffffffff
00000000
00000000
00000094
ffffffff
19600000
00000000
00000098
ffffffff
00004000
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
00000001
000000a4
ffffffff
00000005
00000002
00000080
ffffffff
0000001f
00000002
00000084
ffffffff
0000000c
00000002
00000088
ffffffff
0fb9fcf7
00000002
0000008c
ffffffff
50229170
00000002
00000090
ffffffff
00000000
00000002
00000094
ffffffff
96400000
00000002
00000098
ffffffff
ffff0000
00000002
0000009c
ffffffff
00012530
00000002
000000a0
ffffffff
0000b330
00000002
000000ac
ffffffff
00000000
00000003
000000a4
ffffffff
000000fb
ffffffff
000000c8
ffffffff
000000f6
ffffffff
000000cc
ffffffff
00000000
ffffffff
000000c0
ffffffff
8c990000
ffffffff
000000c4
ffffffff
ffff0000
ffffffff
0000000c
000000ef
0000000a
