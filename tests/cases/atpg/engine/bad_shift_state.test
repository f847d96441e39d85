rre-atpg-shift 1
cycles 6
strobe 3 5
state 2 8
state 3 10
drive 0 1
drive 1 0011
observe 13
# error: has no state line
