rre-atpg-shift 1
cycles 6
strobe 3 6
state 2 8
state 3 10
state 4 12
drive 0 1
drive 1 0011
observe 13
# error: needs cycles, a strobe window inside them
