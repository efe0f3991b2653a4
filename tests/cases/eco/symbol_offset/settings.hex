00000030
0002000a
