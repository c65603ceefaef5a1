0001
0080
0002
0000
0001
