First full sign-off
===================

Run R3 rebuilt every stage from an empty build folder with ``make signoff SIGNOFF_ARGS=--record``
(flow at 4 threads, sign-off at 8), on the RTL of commit c48b949 (frozen there) and the flow
scripts of commit 20ed7e4. The flow took 2.5 minutes from RTL to the routed GDS and the whole
target 23 minutes. The sign-off command passed every check that applies::

    PASS  slack        42 of 42 items passed, 395 s
    PASS  clocks       16 of 16 items passed, 714 s
    PASS  gatesim      14 of 14 items passed, 568 s
    PASS  mutants      2 of 2 items passed, 868 s
    PASS  ir           2 of 2 items passed, 896 s
    PASS  drc          3 of 3 items passed, 921 s
    SIGNOFF PASS rre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures were written to runs/signoff.csv by that run. Worst slack over both modes and the
three corners:

=====  =============  =============  =============  =============
Mode   SS setup       SS hold        FF setup       FF hold
=====  =============  =============  =============  =============
func   +32.9 ps       +29.9 ps       +202.7 ps      +8.5 ps
shift  +166.0 ps      +29.9 ps       +526.7 ps      +8.5 ps
=====  =============  =============  =============  =============

Power on the workload run is 122.7 mW, of which 104.5 mW is the SRAMs at the specification's
9, 5 and 2 mW. Static IR drop is 1.51% (10.6 mV), fed at the block's own M9 supply pins.
Paths that touch the SRAMs, and the SRAM power, rest on their typical-only views and are
estimates.

The project's own checks in the same target all passed:

=====================  =========================================================================
Check                  Result
=====================  =========================================================================
insertion and skew     routed SS: clk_eq 274 to 324 ps (skew 49.8), clk_h 303 to 334 (30.2),
                       clk_q 290 to 314 (24.1); tree SS at most 364 ps; worst crossing
                       launch-capture difference 60.7 ps at the tree, 53.3 ps routed
crossing table         worst setup 78.1 ps (clk_h to clk_eq, SS), worst hold 27.3 ps (clk_eq
                       to clk_h, FF); every crossing has paths
SLVT share             7.1% of 45,128 standard cells (L 28.2%, R 64.7%)
utilization            53.0% at the floorplan, 55.6% routed; core 329.94 x 164.97 um
floorplan and scan     13 of 13 checks
scan shift             8 chains (958, 997 or 998 x 6, 939 flops), every pattern out on its cycle
reset simulation       3 seeds from an unknown and from a random start, 4 resets each
divider simulation     clk_h and clk_q first rise together 4 edges after release, every time,
                       also after two scan sessions
=====================  =========================================================================

Each of these scripts was seen to fail on a bad input while it was written (a DEF with a
turned macro, a chain with a flop bypassed, a wrong expected edge, a SPEF of another layout,
a truncated DEF, a placed DEF given as the tree), and each failed as expected.

What was not checked: the kit has no antenna rules, and its DRC deck ran on 116 of the die's
578 windows (53,538 markers in 17 rules that stock blocks also break are not judged). The SRAMs
are black boxes in LVS and DRC. The routed layout keeps most clk_eq logic in the north-west and
north-east corners, because the placement region that holds clk_h and clk_q sinks near the clock
pins keeps other cells out of about 60% of the core; routing closed, but this crowding is the
first thing to revisit if timing tightens.
