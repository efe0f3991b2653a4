00000000
00000080
ffffffff
ffffffe9
00000000
00000084
ffffffff
00000012
00000000
00000088
ffffffff
1d13dc47
00000000
0000008c
ffffffff
3f0c9419
00000000
00000090
ffffffff
00000000
00000000
00000094
ffffffff
cc000000
00000000
00000098
ffffffff
00020000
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
0000012a
ffffffff
000000cc
ffffffff
00000010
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
eb85ffff
ffffffff
000000c4
ffffffff
000273c4
ffffffff
0000000c
000000ef
000000c9
