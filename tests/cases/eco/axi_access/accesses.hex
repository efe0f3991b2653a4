0000cca4
800000c0
ffffffff
7fffffff
0000cdcf
800000c0
ffffffff
7fffffff
0000cf60
800000c0
ffffffff
7fffffff
