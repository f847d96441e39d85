Floorplan on the 2:1 die
========================

The first full pass (R3) had a 2:1 core in a die of 334.26 x 169.29 um, which is 1.975:1. The floorplan now sizes
the core so that the die is 2:1 (commit 7f556dd): 607 rows and 6,150 sites give a 332.10 x 163.89 um core at 53.0% and
a 336.42 x 168.21 um die of 56,590 um2. The floorplan check fails on the R3 outline::

    FAIL  aspect: die 334.26 x 169.29 um, width minus twice the height -4.320 um, tolerance 0.594
    PASS  aspect: die 336.42 x 168.21 um, width minus twice the height 0.000 um, tolerance 0.594

Cause
-----

R3 kept every clk_h and clk_q register within 200 um (Manhattan) of the clock pins, in a staircase of boxes around the
south center. The global placer keeps every cell that is not in a region out of it, so about 60% of the core was closed
to the clk_eq logic. The picture of R3's placement (cells colored by the clock domain of the registers that they feed)
shows the equalizer and interpolator split between the north-west and north-east corners, the window drawn up to
them from the sample row, and the region's own registers strung along its edges.

.. image:: pictures/floorplan_r3.png

The worst clk_eq path at placement and at the end of the flow was the window feeding the equalizer's multipliers, across
the die. At global route the clk_eq logic missed by 29 ps before repair in R3 and by 55 ps in R4, which is the same
region on the new die.

Alternatives
------------

Every run used the frozen RTL (c48b949) and commit 7f556dd, with the region chosen by ``DIVIDED_CLOCK_REGION``. R3 was
run again on this machine from commit f675f7f, which has the old outline. The flow ran at 4 threads.

* R4, ``reach``: the R3 region on the new die.
* R5, ``none``: no region. Placement is timing-driven and free.
* R6, ``box``: one box above the clock gap that holds only the 1,901 divided-clock registers, at 50% density (52.7 x
  26.3 um). It is sized from the registers' own area and keeps out only a small part of the middle of the die.

Slack is at SS in ps, from the flow's own reports. Placement and global route use estimated wires and ideal clocks at
placement. Insertion is the most late arrival at SS when the tree is built, clk_eq / clk_h / clk_q, including the
dividers and the bypass muxes.

=========================  ==========  ==========  ==========  ==========
Figure                     R3          R4 reach    R5 none     R6 box
=========================  ==========  ==========  ==========  ==========
clk_eq WNS, placement      +27.9       +7.0        +37.6       +30.7
clk_eq WNS, global route   -29.3       -54.8       +24.7       -11.6
before repair (TNS)        (-53.6)     (-361.2)    (0)         (-16.3)
clk_eq WNS, global route   +8.0        +42.3       +66.8       +11.4
after repair
Wire length, global route  878 mm      889 mm      547 mm      659 mm
Overflow after repair      2           15          1           69
Tree insertion at SS       350/361/    343/381/    349/344/    317/306/
                           348         333         359         314
clk_eq WNS, routed         +28.6                   +70.1
=========================  ==========  ==========  ==========  ==========

The worst path of each clk_eq path class at placement (R3 to R6) and on the routed layout with its extracted wires
(R3, R5), from ``scripts/unit_paths.tcl``:

======================================  =====  =====  =====  =====  ========  ========
Path class                              R3     R4     R5     R6     R3 final  R5 final
======================================  =====  =====  =====  =====  ========  ========
sample SRAM read to its register        350.7  348.6  510.7  497.1  360.1     528.1
sample buffer to window                 150.6  127.9  213.1  160.7  175.0     144.0
window to equalizer                     27.8   7.5    38.0   55.5   29.0      84.8
tap bus, interpolator to equalizer      172.2  228.0  206.6  202.4  180.9     219.2
tap SRAM read to its register           462.7  503.5  546.7  497.4  479.2     572.3
within the interpolator (blend)         31.0   44.0   54.4   88.0   44.8      70.1
within the equalizer                    31.9   26.5   57.3   30.6   29.8      94.5
offset, position model to interpolator  354.9  477.1  302.7  340.1  403.6     304.1
======================================  =====  =====  =====  =====  ========  ========

R5 places the clk_eq logic where the data flow wants it, between the sample row and the tap banks. Capture goes to the
west edge and into the first pin channel, the output logic to the east pins and the clk_q logic around the runout macro
and the north ports.

.. image:: pictures/floorplan_r5_free.png

The divided-clock sinks then lie up to 277 um (clk_h, the output's valid register by the east pins) and 243 um (clk_q)
from the clock pins, well past the 200 um planning figure. Their trees still come to at most 359 ps at SS after the tree,
because the tree that balances them is no deeper than the clk_eq tree, which spans the die anyway. R6 gives the lowest
insertion (317 ps), but its box sits where the window and the equalizer meet, and the clk_eq logic moves around it. It
missed by 12 ps before repair and overflowed on 69 gcell edges.

.. image:: pictures/floorplan_r6_box.png

R4, the old region on the new die, is the worst of the four. Its clk_h tree reached 381 ps.

.. image:: pictures/floorplan_r4_reach.png

Decision
--------

R5 is kept: no region, and the floorplan check no longer tests a 200 um reach, since the clock report measures the
insertion of every sink. R5 was taken to the routed layout and judged with ``signoff run --only slack,clocks -D
build=build/exp-none``::

    PASS  slack        42 of 42 items passed, 268 s
    PASS  clocks       16 of 16 items passed, 469 s
    figures: period_ns=0.889 setup_slack_ns=0.078653 hold_slack_ns=0.008294

Setup slack at sign-off rose from +32.9 ps (R3) to +78.7 ps, and hold stayed at +8.3 ps at FF. The routed clock report
of R5 gives insertion of 270 to 326 ps at SS, skew of at most 51 ps within a domain and at most 56 ps between launch and
capture of a crossing. The final sign-off of this layout is recorded in its own run record.

Not checked here: R4 and R6 were judged at global route only and were not routed. The pictures color each cell by the
clock domain of the first register or SRAM whose inputs it reaches, walking back from the registers, so a cell that
feeds two domains shows only one.
