rre-atpg-shift 1
cycles 6
strobe 3 5
state 2 8
state 3 10
state 4 12
drive 0 1
drive 1 0021
observe 13
# error: drive takes a node and a string
