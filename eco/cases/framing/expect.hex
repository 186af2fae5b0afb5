1000020000000000040a0
1000104dc0000001e40a1
1000220000000000040a2
1000320000000000040a3
1000400000000000840a4
100050a00392968e540a5
100061569fffffff240a6
1000704dc0000001e40a7
000000000000000000000
