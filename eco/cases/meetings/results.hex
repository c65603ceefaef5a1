40000000
44400000
40000000
73000000
40000000
5dc00000
7fc00000
5dc00000
77400000
6ec00000
73000000
44400000
7fc00000
77400000
44400000
7fc00000
59800000
40000000
59800000
40000000
44400000
59800000
73000000
77400000
3daa4194
44400000
44400000
77400000
40000000
59800000
59800000
44400000
59800000
44400000
5dc00000
44400000
40000000
7fc00000
40000000
7fc00000
7fc00000
40000000
59800000
73000000
77400000
77400000
44400000
77400000
44400000
186a2286
44400000
7fc00000
44400000
40000000
73000000
77400000
59800000
7fc00000
5dc00000
40000000
59800000
73000000
40000000
77400000
5dc00000
7fc00000
40000000
5dc00000
7fc00000
5dc00000
6ec00000
59800000
40000000
59800000
3369a286
7fc00000
73000000
5dc00000
44400000
5dc00000
59800000
44400000
40000000
40000000
73000000
5dc00000
44400000
44400000
59800000
77400000
40000000
40000000
73000000
44400000
6ec00000
44400000
40000000
59800000
40000000
37ea00d4
036a2286
2daac2d4
59800000
b369a286
40000000
59800000
7fc00000
44400000
5dc00000
59800000
40000000
5dc00000
5dc00000
7fc00000
5dc00000
5dc00000
6ec00000
59800000
59800000
5dc00000
59800000
73000000
40000000
5dc00000
73000000
77400000
44400000
6ec00000
1b400686
7fc00000
59800000
6ec00000
7fc00000
6ec00000
7fc00000
59800000
73000000
7fc00000
40000000
7fc00000
44400000
40000000
7fc00000
7fc00000
6ec00000
6ec00000
40000000
73000000
77400000
40000000
44400000
44400000
5dc00000
18000000
40000000
40000000
5dc00000
73000000
40000000
73000000
5dc00000
77400000
77400000
77400000
73000000
44400000
7fc00000
40000000
44400000
5dc00000
40000000
77400000
7fc00000
73000000
44400000
77400000
77400000
5dc00000
3c000000
73000000
73000000
73000000
73000000
73000000
73000000
73000000
73000000
73000000
73000000
73000000
73000000
73000000
73000000
73000000
73000000
73000000
73000000
73000000
73000000
30400000
59800000
73000000
5dc00000
358004d4
9b400686
73000000
5dc00000
6ec00000
59800000
5dc00000
59800000
6ec00000
5dc00000
59800000
5dc00000
73000000
5dc00000
59800000
44400000
7fc00000
6ec00000
44400000
40000000
77400000
73000000
6ec00000
5dc00000
40000000
59800000
0744c286
77400000
77400000
44400000
6ec00000
5dc00000
44400000
40000000
40000000
77400000
77400000
7fc00000
77400000
7fc00000
7fc00000
77400000
59800000
6ec00000
6ec00000
5dc00000
40000000
77400000
44400000
44400000
7fc00000
33c458d4
44400000
6ec00000
59800000
5dc00000
59800000
73000000
73000000
7fc00000
7fc00000
44400000
73000000
73000000
59800000
73000000
77400000
5dc00000
73000000
7fc00000
44400000
7fc00000
73000000
40000000
44400000
44400000
1b44e286
44400000
44400000
44400000
44400000
44400000
44400000
44400000
44400000
44400000
44400000
44400000
44400000
44400000
44400000
44400000
44400000
44400000
44400000
44400000
44400000
44400000
44400000
44400000
3c04b4d4
6ec00000
304474d4
3444c0d4
7fc00000
f7400000
5dc00000
77400000
40000000
5dc00000
44400000
44400000
77400000
73000000
5dc00000
7fc00000
40000000
40000000
73000000
44400000
5dc00000
40000000
44400000
5dc00000
6ec00000
59800000
5dc00000
5dc00000
77400000
77400000
34401cd4
7fc00000
40000000
7fc00000
73000000
73000000
44400000
59800000
77400000
73000000
40000000
59800000
5dc00000
77400000
77400000
7fc00000
59800000
5dc00000
44400000
40000000
44400000
6ec00000
6ec00000
77400000
59800000
00401e86
6ec00000
77400000
77400000
73000000
7fc00000
77400000
59800000
44400000
6ec00000
7fc00000
59800000
77400000
59800000
5dc00000
73000000
77400000
44400000
40000000
7fc00000
5dc00000
5dc00000
59800000
5dc00000
77400000
1f001e86
40000000
59800000
7fc00000
59800000
6ec00000
59800000
6ec00000
7fc00000
40000000
59800000
7fc00000
6ec00000
6ec00000
44400000
73000000
5dc00000
6ec00000
7fc00000
44400000
77400000
59800000
59800000
44400000
40000000
1c001cd4
07001e86
6ec00000
34001cd4
1ec01e86
77400000
b7001a86
59800000
7fc00000
59800000
44400000
7fc00000
5dc00000
59800000
7fc00000
73000000
44400000
40000000
6ec00000
77400000
7fc00000
77400000
59800000
59800000
7fc00000
5dc00000
44400000
73000000
7fc00000
7fc00000
59800000
3dea0286
73000000
6ec00000
6ec00000
40000000
73000000
73000000
59800000
40000000
5dc00000
59800000
6ec00000
7fc00000
73000000
5dc00000
77400000
7fc00000
73000000
73000000
7fc00000
5dc00000
7fc00000
40000000
77400000
7fc00000
37ea00d4
5dc00000
44400000
73000000
6ec00000
73000000
77400000
77400000
59800000
44400000
77400000
7fc00000
5dc00000
6ec00000
5dc00000
5dc00000
6ec00000
44400000
7fc00000
7fc00000
5dc00000
73000000
73000000
40000000
73000000
30698286
7fc00000
44400000
73000000
40000000
73000000
40000000
59800000
59800000
7fc00000
44400000
5dc00000
7fc00000
44400000
77400000
6ec00000
77400000
77400000
6ec00000
59800000
77400000
44400000
5dc00000
44400000
59800000
0069e286
40000000
032982d8
3c6a4194
6ec00000
9b29e2d4
