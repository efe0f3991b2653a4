04573d9fa
0c21d28e5
04488d60b
0425cd454
0c26c2f39
0cd11c576
036913d52
0ca23c2e8
02e63d1c3
0cc80cafe
0d294c61e
03c31cc05
0d1a4c36c
0c50c2ff4
03b02d090
03e07d1ab
03f77d28b
027f0401e
0ba912b1b
0dae7bb34
