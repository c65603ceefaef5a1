c0000000
