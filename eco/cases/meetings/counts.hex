0005
0200
0068
f95a
0001
0200
0065
189a
0001
0200
0068
0ce2
0000
0200
006a
14b2
0001
0200
0069
f95a
0001
