00000000
00000080
ffffffff
ffffffe5
00000000
00000084
ffffffff
00000010
00000000
00000088
ffffffff
0d49419b
00000000
0000008c
ffffffff
53eed14d
00000000
00000090
ffffffff
00000000
00000000
00000094
ffffffff
2c000000
00000000
00000098
ffffffff
00000000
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
000000cb
00000002
00000080
ffffffff
ffffffe6
00000002
00000084
ffffffff
00000010
00000002
00000088
ffffffff
1e600b6b
00000002
0000008c
ffffffff
52556925
00000002
00000090
ffffffff
00000000
00000002
00000094
ffffffff
f9800000
00000002
00000098
ffffffff
00000000
00000002
0000009c
ffffffff
00010e00
00000002
000000a0
ffffffff
00009c00
00000002
000000ac
ffffffff
00000000
00000000
00000094
f8000000
28000000
00000002
00000094
f8000000
f8000000
ffffffff
000000c8
ffffffff
000000ec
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
f99bed20
ffffffff
000000c4
ffffffff
000001a4
ffffffff
0000000c
000000ef
000000c9
