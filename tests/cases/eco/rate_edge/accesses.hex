00006cc9
800000c0
ffffffff
e6810000
00006e58
800000c0
ffffffff
e6810000
00006fe9
800000c0
ffffffff
e6810000
