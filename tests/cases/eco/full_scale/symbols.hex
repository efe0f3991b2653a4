07fff8001
0ff477fff
08001ff94
080017fff
0f8b28001
0fba97fff
080018001
08001b1ec
062df7fff
080018001
080017fff
07fff8001
08001f255
080018001
080017fff
07fff7fff
080017fff
07fff8001
0b0417fff
07fff7fff
07fffdbd8
07fff7fff
080017fff
0e41c8001
07fff7fff
080018001
07fff8472
08001ee34
080017fff
07fffab00
014dc7fff
07fff7fff
08001043f
080018001
080017fff
07fff7fff
07fff8001
0b5ac7fff
026b47fff
011997fff
07fff7fff
010fc7fff
00aa37fff
033de8001
07fff8001
08001ca11
07fff7fff
080017fff
053ae8001
080017fff
081477fff
07fff8001
07fff7fff
080018001
0bbf88001
080018001
07fff7fff
015aa8001
0c7fa8001
0aca97fff
