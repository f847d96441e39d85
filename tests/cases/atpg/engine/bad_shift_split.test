rre-atpg-shift 1
cycles 6
strobe 3 5
state 2 8
state 3 10
state 4 12
drive 0 1
drive 1 0011
observe 13
split nothing/0 2
# error: split names no fault of the model
