00000006
00006e58
00000000
00007458
