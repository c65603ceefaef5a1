0001
0040
0001
0000
0001
