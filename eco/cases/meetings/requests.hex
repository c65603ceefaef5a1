0000
0011
0000
00cc
0000
0077
00ff
0077
00dd
00bb
00cc
0011
00ff
00dd
0011
00ff
0066
0000
0066
0000
0011
0066
00cc
00dd
00f6
0011
0011
00dd
0000
0066
0066
0011
0066
0011
0077
0011
0000
00ff
0000
00ff
00ff
0000
0066
00cc
00dd
00dd
0011
00dd
0011
0061
0011
00ff
0011
0000
00cc
00dd
0066
00ff
0077
0000
0066
00cc
0000
00dd
0077
00ff
0000
0077
00ff
0077
00bb
0066
0000
0066
00cd
00ff
00cc
0077
0011
0077
0066
0011
0000
0000
00cc
0077
0011
0011
0066
00dd
0000
0000
00cc
0011
00bb
0011
0000
0066
0000
00df
000d
00b6
0066
01cd
0000
0066
00ff
0011
0077
0066
0000
0077
0077
00ff
0077
0077
00bb
0066
0066
0077
0066
00cc
0000
0077
00cc
00dd
0011
00bb
006d
00ff
0066
00bb
00ff
00bb
00ff
0066
00cc
00ff
0000
00ff
0011
0000
00ff
00ff
00bb
00bb
0000
00cc
00dd
0000
0011
0011
0077
0060
0000
0000
0077
00cc
0000
00cc
0077
00dd
00dd
00dd
00cc
0011
00ff
0000
0011
0077
0000
00dd
00ff
00cc
0011
00dd
00dd
0077
00f0
00cc
00cc
00cc
00cc
00cc
00cc
00cc
00cc
00cc
00cc
00cc
00cc
00cc
00cc
00cc
00cc
00cc
00cc
00cc
00cc
00c1
0066
00cc
0077
00d6
016d
00cc
0077
00bb
0066
0077
0066
00bb
0077
0066
0077
00cc
0077
0066
0011
00ff
00bb
0011
0000
00dd
00cc
00bb
0077
0000
0066
001d
00dd
00dd
0011
00bb
0077
0011
0000
0000
00dd
00dd
00ff
00dd
00ff
00ff
00dd
0066
00bb
00bb
0077
0000
00dd
0011
0011
00ff
00cf
0011
00bb
0066
0077
0066
00cc
00cc
00ff
00ff
0011
00cc
00cc
0066
00cc
00dd
0077
00cc
00ff
0011
00ff
00cc
0000
0011
0011
006d
0011
0011
0011
0011
0011
0011
0011
0011
0011
0011
0011
0011
0011
0011
0011
0011
0011
0011
0011
0011
0011
0011
0011
00f0
00bb
00c1
00d1
00ff
01dd
0077
00dd
0000
0077
0011
0011
00dd
00cc
0077
00ff
0000
0000
00cc
0011
0077
0000
0011
0077
00bb
0066
0077
0077
00dd
00dd
00d1
00ff
0000
00ff
00cc
00cc
0011
0066
00dd
00cc
0000
0066
0077
00dd
00dd
00ff
0066
0077
0011
0000
0011
00bb
00bb
00dd
0066
0001
00bb
00dd
00dd
00cc
00ff
00dd
0066
0011
00bb
00ff
0066
00dd
0066
0077
00cc
00dd
0011
0000
00ff
0077
0077
0066
0077
00dd
007c
0000
0066
00ff
0066
00bb
0066
00bb
00ff
0000
0066
00ff
00bb
00bb
0011
00cc
0077
00bb
00ff
0011
00dd
0066
0066
0011
0000
0070
001c
00bb
00d0
007b
00dd
01dc
0066
00ff
0066
0011
00ff
0077
0066
00ff
00cc
0011
0000
00bb
00dd
00ff
00dd
0066
0066
00ff
0077
0011
00cc
00ff
00ff
0066
00f7
00cc
00bb
00bb
0000
00cc
00cc
0066
0000
0077
0066
00bb
00ff
00cc
0077
00dd
00ff
00cc
00cc
00ff
0077
00ff
0000
00dd
00ff
00df
0077
0011
00cc
00bb
00cc
00dd
00dd
0066
0011
00dd
00ff
0077
00bb
0077
0077
00bb
0011
00ff
00ff
0077
00cc
00cc
0000
00cc
00c1
00ff
0011
00cc
0000
00cc
0000
0066
0066
00ff
0011
0077
00ff
0011
00dd
00bb
00dd
00dd
00bb
0066
00dd
0011
0077
0011
0066
0001
0000
000c
00f1
00bb
016c
