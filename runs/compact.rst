Compact derivative (release 1.3)
================================

The compact derivative lays out release 1.2's function, the scan exit revision's patched RTL, in full on an outline of
at most 45,200 um2, 80% of release 1.2's die (plan, section Compact derivative). The plan derives two floorplans, A (one
sample row, 2:1) and B (two rows facing a band, 1:1). Both were taken from one netlist through placement, the clock tree
and global routing, compared there, and A was kept. The derivative ``compact`` is A with its own build folder and
sign-off configuration.

Floorplans compared
-------------------

Runs C1 (A) and C2 (B) are ``make global_route DERIVATIVE=compact-a`` and ``DERIVATIVE=compact-b`` on commit d9240d8
with bank 6 of A at x 259.0, side by side at 4 threads. Both netlists are the same synthesis of the patched RTL (37,113
cells, 5,428 um2). Slack is in ps at SS with the 5% derate. At placement the wires are estimated and the clocks ideal;
at global route the clocks are propagated and the slack is before and after the repair on the routed estimates.

=====================================  ======================  ======================  ======================
Figure                                 A (C1)                  B (C2)                  Release 1.2 base (S1)
=====================================  ======================  ======================  ======================
Die                                    300.24 x 150.12 um,     212.49 x 212.49 um,     336.42 x 168.21 um,
                                       45,072 um2, 2:1         45,152 um2, 1:1         56,589 um2, 2:1
Starting utilization                   66.7%                   66.4%                   53.0%
Wire length at placement (HPWL)        475 mm                  435 mm                  418 mm
clk_eq setup at placement              +34.3                   +43.0                   +37.4
Insertion when the tree is built,      336 / 341 / 353         384 / 332 / 366         333 / 351 / 353
most of clk_eq / clk_h / clk_q
SRAM clock pins against their target   -4 to +14               -7 to +88               (within the tolerance)
clk_eq setup at global route, before   +20.3 (hold +3.2)       -20.1 (hold -20.1)      -8.4
repair
clk_eq setup at global route, after    +45.6                   +38.0                   +22.6
repair
Shift setup after repair               +82.5                   +67.4
Wire length at global route            613 mm                  570 mm                  546 mm
Overflow after repair                  2 tracks                3 tracks                1 track
Overflow hot spot                      over bank 3's top at    by bank 2's pin edge    (not recorded)
                                       x 123 um, M2-M4         at the south gap
SLVT share                             10.2%                   7.8%                    7.1%
Placed cells, cell area                44,645, 6,724 um2       44,548, 6,694 um2       45,305, 6,763 um2
=====================================  ======================  ======================  ======================

The worst path of each clk_eq path class at placement (``scripts/unit_paths.tcl`` on the placed DEF, estimated wires,
ideal clocks):

======================================  =====  =====
Path class                              A      B
======================================  =====  =====
sample SRAM read                        382.3  514.3
sample buffer to window                 203.1  273.3
window to equalizer                     40.0   85.4
tap bus, interpolator to equalizer      188.1  233.0
tap SRAM read to blend                  522.5  546.1
within the interpolator                 35.1   44.2
within the equalizer                    46.0   43.0
offset, position model to interpolator  369.9  326.2
======================================  =====  =====

.. image:: pictures/compact_a_place.png
   :width: 600

.. image:: pictures/compact_b_place.png
   :width: 420

B places the window, the interpolator and the equalizer in one region under the tap banks, as the plan expected, and
its data paths are better at placement (window to equalizer +85 against +40 ps) with 8% less wire. Its clock is worse.
The clock pins of its five north macros lie at the north edge, 233 to 312 um from the root. The tree found no feed
early enough for any of them, so banks 4 to 6 and the tap banks got their clocks 40 to 88 ps after their target
instead of 30 ps ahead of their registers, and the clk_eq tree reached 384 ps. Those late SRAM clocks are the -20.1 ps
setup and hold that B showed at global route before repair, and it ended 7.6 ps behind A after repair. A's tree met
every SRAM target within 14 ps with at most 353 ps of insertion, its global route started from positive slack, and its
overflow was lower. We keep A. Its weak spot, the 15 um strip under the tap banks, carried the traffic: the one
remaining overflow point is at the top of bank 3 beside the strip, and A's clk_eq slack after repair is the better of
the two.

A third floorplan was not needed, since A met every figure at global route with margin.

Closure and sign-off
--------------------

Run C3 is ``make signoff DERIVATIVE=compact SIGNOFF_ARGS=--record`` on commit 17937f1 from an empty build folder, at 4
layout threads and 8 sign-off jobs, beside the two base runs S5 and S6. It took 27 minutes, 3.5 of them from the RTL to
the GDS. It ended in SIGNOFF PASS for rre-compact (28 checks passed; frozen, antenna, rebuilt, levels and faults do not
apply, and record had no row yet), and every project check in the target passed: the floorplan check (12 items), the
clock report, the scan shift simulation through the eight chains of the placed netlist, the reset simulation on the
routed netlist (three seeds, unknown and random starts), the revision's divider simulation on the patched RTL and on
the routed netlist, the unpatched divider bench failing on the routed netlist on the exit table alone, the hand-off
simulations, the crossing table, the SLVT share and the utilization. With its record rows committed (commit 0049436),
``signoff run signoff/rre-compact.toml --release`` passed (runs/release.rst).

The ECO stage found nothing to repair. The sign-off report's worst paths::

    setup/func/SS   0.042891 ns  u_equalizer.g_lane[1].product[2][0]$_DFF_P_/QN to u_equalizer.g_lane[1].sum2[0][16]$_DFF_P_/D
    setup/shift/SS  0.086721 ns  u_clocks.div_run_reg$_DFF_P_/QN to u_clocks.phase_reg[1]$_DFF_P_/D
    hold/func/FF    0.008209 ns  u_capture.word_slots[167]$_DFF_P_/QN to u_capture.pack[167]$_DFFE_PP_/SI
    hold/shift/FF   0.003973 ns  scan_in[6] to u_sample_buffer.g_bank[5].u_sram.rdata[250]$_DFFE_PP_/SI
    drop/VDD        1.2816 % (at most 3), 8.97 mV at clock_u_sample_buffer_g_bank_1_u_sram_u_macro_pin (82.188, 2.43)
    drop/VSS        0.94343 % (at most 3), 6.6 mV at u_tap_interp.u_odd.u_macro (178.745, 124.224)
    total           122 mW on the run test=workload, mode func, corner TT
    routing rules   0 violations; opens 0 of 49891 signal nets open; shorts 0 shorts
    mutants all     96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 2 set aside)
    goals           die_area_um2 45072 (at most 45200)

A first sign-off of the derivative on commit 4fc5e00 (C3a, not counted) passed as well, with +56.1 ps setup and +8.0
ps hold. Its picture showed the spare group of the reset unit split over 62 um, because the unit's centre fell on bank
4 and detailed placement spread the group around the macro. Commit 17937f1 moves a unit group whose centre falls in a
keep-out to the unit's nearest cell, as the grid groups already did, and C3 was run again from an empty folder. The
small change of cell places gave a different tree draw: clk_eq at global route went from +20.3 to -20.1 ps before
repair, and repair brought it to +35.3 ps, above its aim of 25 ps. The sign-off figure moved from +56.1 to +42.9 ps.
The repair's aim is what keeps the result from resting on the draw: at zero aim the base lost 44.5 ps to such a
change in release 1.2, while here both draws ended about 18 ps or more above the aim at sign-off.

The base against the derivative
-------------------------------

Release 1.2's figures are those of its 1.125 GHz hand-off layout, the scan exit revision of run S3, with the global
route figures of its base S1 (the ECO reroutes 7 nets only).

========================================  ==============================  ==============================
Figure                                    Release 1.2, S3 (S1)            Compact, C3
========================================  ==============================  ==============================
Die                                       336.42 x 168.21 um, 56,589 um2  300.24 x 150.12 um, 45,072 um2
                                                                          (79.6%)
Core                                      332.10 x 163.89 um, 54,428 um2  295.92 x 145.80 um, 43,145 um2
Aspect                                    2:1                             2:1
Utilization, starting and routed          53.0%, 55.7%                    66.7%, 70.1%
Logic density (cells over free core)      22.6%                           36.1%
Wire length, global route and routed      546 mm, 457 mm                  614 mm, 517 mm
Overflow at global route                  1 track                         2 tracks
Setup, worst of every mode                +34.2 ps (func SS)              +42.9 ps (func SS, equalizer
                                                                          product to sum)
Hold, worst of every mode                 +3.2 ps (shift FF)              +4.0 ps (shift FF, ``scan_in[6]``
                                                                          to a bank 5 read register)
Insertion at SS, tree and routed          359, 327 ps                     344, 316 ps
Skew within a domain, tree and routed     49.1, 49.5 ps                   50.7, 60.3 ps (clk_eq)
Skew across crossings, tree and routed    68.3, 63.6 ps                   56.2, 59.1 ps (clk_q to clk_eq)
Crossing slack, worst                     +10.5 ps (FF hold)              +13.3 ps (FF hold, clk_h to
                                                                          clk_eq)
SLVT share                                7.1%                            5.9% (2,661 of 44,795)
Power on the workload (TT)                122.1 mW                        122.0 mW
Static IR drop, VDD and VSS               1.39%, 1.06%                    1.28%, 0.94%
Placed cells, cell area                   45,305, 6,763 um2               44,795, 6,699 um2
make signoff                              48 min with the other grade     27 min beside both bases
========================================  ==============================  ==============================

The derivative is 20.4% smaller, with more setup margin, about the same hold margin and the same power. Its routed
wire is 13% longer for about the same cells, with a core 36 um narrower and a band 18 um lower than release 1.2's, so
more of the logic stands in the channels and along the band. The drop came out lower than in release 1.2, where the
plan expected it higher. Its worst spot is at bank 1's clock pin on the south edge, and we have not analysed the
difference further. SLVT is 5.9% of cells in this draw and was 10.2% in C1's.

.. image:: pictures/compact_domains.png
   :width: 700

``make picture DERIVATIVE=compact`` (run C3): cells by clock domain, the macros, pins, the clock root in red and the
spares in magenta. Capture stands in the west channel and by the west pins, the clk_q logic by the runout macro under
the north pins, the output by the east pins, and the clk_eq logic fills the band with the window under the tap banks.

Spares
------

The 40 groups of 14 cells are all there (560 cells, 480 spares and 80 ties). The 29 grid groups stand at the centres of
equal shares of the logic cells. Measured on C3 from each placed logic cell to the nearest grid group (Manhattan), the
median is 11.4 um, 90% lie within 20.6 um and 99% within 34.6 um. Fifteen cells lie more than 60 um away (the farthest 111.5 um), all at the south edge: a group of
logic cells, the clock buffers of banks 5 and 6 and a scan input buffer at the mouth of the channel between banks 5 and
6, and an inverter and a synchronizer flop in the strip east of bank 6. Every group spans at most
5.4 um after detailed placement. The groups by function (core coordinates of each group's lower left cell, um):

=================  ==============  ================  ==============
Group              Place           Group             Place
=================  ==============  ================  ==============
clock root         176.0, 0.3      interpolator      139.3, 109.1
reset unit         205.3, 91.3     equalizer         89.1, 112.9
capture            81.8, 24.0      output            281.9, 96.9
sample buffer      171.7, 70.5     position model    209.8, 115.3
window             142.5, 93.4     packet, registers 199.4, 127.7 and
                                                     208.2, 105.8
=================  ==============  ================  ==============

Checks seen to fail
-------------------

The floorplan check's derivative items failed on bad inputs. Floorplan A's layout held to B's settings::

    FAIL  outline: die 300.24 x 150.12 um, frozen outline 212.49 x 212.49 um (3855 sites, 771 rows)
    FAIL  macro_places: u_sample_buffer.g_bank[0].u_sram.u_macro is MX, not R180; ...
    FAIL  clock_gap: gap 80.5 to 104.5 um clear of macros (1 in it), 18.7% of the width off the middle, 23 south pins outside it

and release 1.2's layout held to the derivative's::

    FAIL  die_area: die 336.42 x 168.21 um, 56589 um2 of at most 45200, aspect 2.000:1

The reset simulation on a routed netlist failed on a copy of C3's netlist in which the asynchronous reset of
``u_resets.u_sync_q.stage2_reg`` was tied inactive: every seed and start failed (50 to 59 errors from an unknown start,
with ``cmd_ready`` and ``sts_valid`` unknown in reset, and 24 to 35 from a random start).

Open and not checked
--------------------

* The reset simulation on the patched RTL (``make reset-sim DERIVATIVE=compact``) fails from the random start of seed 2
  with 11 errors, and of seed 4 beyond the three seeds of the target. The scan exit register starts at 0 there, so the
  synchronizers' clear is low from time zero and never falls, and the RTL model of the synchronizer keeps its random
  contents until a clock edge, while the bench expects the handshakes idle as soon as ``rst_n`` falls. The kit's cells
  clear on the level: on the routed netlist all three seeds pass, and a sweep of seeds 4 to 35 passed, 21 of them with
  the register starting at 0. The derivative's sign-off target therefore runs the reset bench on its netlist. The RTL
  failure stays as a listed miss of the patched RTL, like the divider simulation's seeds 3 and 8 in release 1.2.
* Hold is thin at +4.0 ps, on a scan path at FF in shift, as in release 1.2.
* The scan exit register is clocked from the clk_eq pin through an inverter beside the root, at 42.1 ps at SS, and is
  no sink of a balanced tree. Its only paths are the recovery paths into the synchronizers' clears, with over 400 ps.
* The clock gap and the south pins stand 7.1% of the core's width east of the middle (plan, section Compact
  derivative).
