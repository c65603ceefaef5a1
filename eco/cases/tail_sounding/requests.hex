0054
0145
