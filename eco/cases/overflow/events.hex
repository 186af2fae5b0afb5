0200380101a99b9c00030d40
000000000000000000000000
