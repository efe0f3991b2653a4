04573d9fa
0c21d28e5
0448fd614
04327d584
0c0dc2d1a
0d017c2f5
0325d40d3
0ceb8bf26
031e9d59e
0d048c78c
0d481c4ad
03caecc84
0d072c458
0c6c131f2
03873cd78
03a8bcd59
03bd1cdd9
02d873c50
0c01432e6
0d260c08b
