rre-atpg-shift 1
# no split: the chain test of shift_chain.model: flush 0011 from edge 0, strobed before edges 3 to 5
cycles 6
strobe 3 5
state 2 8
state 3 10
state 4 12
drive 0 1
drive 1 0011
observe 13
