07fff8001
0ff477fff
08001fc19
080017fff
07fff8001
080017fff
01e1c8001
080018001
080017fff
080018001
03a177fff
080018001
07fff7fff
039147fff
07fffda15
080018001
07fff8001
07fff7fff
080017fff
07fff7fff
07fff7fff
080017fff
080018001
07fff7fff
080015ed0
07fffa95f
065057fff
080018001
080018e87
07fff7fff
080018959
08001824f
07fff7fff
080018001
080017eee
080017fff
07fff7fff
080018001
080018001
080018001
080017fff
0800169ad
080016656
07fff8ebd
07fff8001
080018a35
07fff7fff
080017fff
0792e8001
080017fff
080017fff
07fff7fd4
080017fff
07fff8001
07fff7fff
07fff7fff
07fff8001
080017fff
080017fff
07fff7fff
