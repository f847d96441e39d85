The rail count revision as a functional ECO (release 1.7)
=========================================================

Release 1.7 adds the register RAILS (plan, section Rail count revision) to both grades of the memory derivative, as a
functional ECO on their signed-off routed layouts: M7's for ``m128`` and F3's for ``m128-1g25``. The RTL and bench
changes are patches in eco/rails on the derivative's patched copy, and one stage, flow/eco_functional.tcl, edits a copy
of each grade's final database with the layout as its parameter. The revisions are ``m128-rails`` and
``m128-1g25-rails`` (``make signoff DERIVATIVE=m128-rails``, build folder build/rre-m128-rails), judged by
signoff/rre-m128-rails.toml and signoff/rre-m128-1g25-rails.toml, which include their grade's locked limits.

Runs
----

=====  ==========  =========================================================  ==========================================
Run    Commit      What                                                       Result
=====  ==========  =========================================================  ==========================================
X1     695a85d     ``make signoff`` of both revisions (``--record``) from     bases byte-identical to M7 and F3, SIGNOFF
                   empty build folders, bases built one after the other on    PASS on both bases and on
                   a quiet machine, then both sign-offs side by side          ``m128-1g25-rails``; ``m128-rails`` FAIL:
                                                                              goals (nets_rerouted 678, bound 668); the
                                                                              placed-netlist proof ran out of budget
X2     5c6acbc     the same, after the bound was counted from the             SIGNOFF PASS on all four, every project
                   synthesis, the proof split in two steps and the            check passed; ``--release`` PASS on both
                   assertion made to read the add's operand                   revisions (record rows in e843036)
=====  ==========  =========================================================  ==========================================

Both runs used 8 threads for the layout and 7 sign-off jobs for each revision; X2's two ``make signoff`` calls took 44
minutes side by side. X2's revision layouts are byte-identical to X1's (final DEFs 3de849fadd3a0198 and
0605635dd9f935e0). The bases' final DEFs and netlists have
the checksums that release 1.5 and 1.6 recorded: 7b2ad16793d2956a (DEF) and d03779c21ecfd94a (netlist) for m128,
7b87353efc99446d and b0059b4c6f1f0baf for m128-1g25.

The ECO stage
-------------

1. The patched RTL is synthesized as the derivative was. scripts/eco_cones.py compares the two syntheses register by
   register. Synthesis restructures much of the design between two runs (a structural comparison called 3,763 of the
   7,923 registers changed), so the script compares the cones' functions instead: every register, macro and port
   output takes the same random word in both netlists (16,384 patterns) and the cells' functions come from the kit's
   Liberty. It finds the 23 new registers and 17 changed ones (``rsp_data[15:0]`` and ``rsp_code[2]``). That a cone
   came out the same on the patterns is no proof, which the equivalence runs below give.
2. The gates of the new and changed registers' cones are copied from the patched synthesis into a copy of the final
   database under the prefix ``eco_rails_``, the new registers under their RTL names as scan flops (SDFHx1). Their
   inputs from the rest of the design are found by query: the layout's register of the same name, or the port buffer
   behind an input port. The changed registers take their new D nets, and the gates of their old cones that no longer
   drive anything are swept, repair and hold buffers included.
3. Each new cell starts at the mean of the cells that it joins, and the new cells are legalized with every old cell
   LOCKED, in the sites that the fill leaves when it is taken out. The base's fill goes back wherever nothing new
   stands, and new fill (``ECO_FILLER_``) fills the gaps.
4. Each new flop joins the leaf net of the nearest register on its clock, and the chain of that register after the
   nearest flop, taking that flop's scan enable. The chain records follow (``build/rre-*-rails/1_eco.chains``).
5. Hold on the new paths is repaired to 25 ps at the flow's placement estimate, with every old net and cell held. In
   a trial before X1, at the flow's 10 ps, the repair found nothing to do, and ``rails_beat`` then had +1.5 ps of hold at
   sign-off (FF, shift).
6. The nets whose pins changed lose their wires and are routed incrementally (global route between
   ``-start_incremental`` and ``-end_incremental``, then the detailed router). Routing only those nets with every other
   wire held, as the scan exit revision did, failed: the router found no access to the pins of new cells under the
   held wires (DRT-0073).

The stage takes about 15 seconds a grade, the final extraction and reports another 8.

Netlist change
--------------

==========================================  ==============================  ==============================
Cells (1_eco.changes.rpt)                   m128-rails                      m128-1g25-rails
==========================================  ==============================  ==============================
Copied from the patched synthesis           288: 23 SDFHx1, 111 inverters,  296: 23 SDFHx1, 114 inverters,
                                            154 gates                       159 gates
Hold repair on the new paths                36 (28 BUFx2, 8 BUFx4)          23 (21 BUFx2, 2 BUFx4)
Added in all                                324                             319
Removed (dead gates of the old cones)       58 of the layout's 124          59 of the layout's 124
Moved or resized                            0                               0
Fill taken out where new cells stand        1,173 of 394,616                1,096 of 386,850
Chains (register counts)                    chain 0 (clk_h) 958 to 961,     the same
                                            chain 5 (clk_eq) 999 to 1,019
==========================================  ==============================  ==============================

The gates that stay in the old cones are the address decode and register outputs that also feed the write strobes and
other registers. The removed cells by kind on m128 are 11 inverters, 10 AO332, 9 AO32, 7 OA332, 5 AO21 and 16 others.

The goals bound the ECO from the patch's synthesis at each grade. Cells added: the copied cells (288 and 296) and two
delay cells for each new flop (46), so at most 334 and 342. Cells removed: the gates of the changed registers' old
cones in the base's synthesis, at most 119 and 121. Nets rerouted, which sign-off counts as every net whose wiring
differs, new and removed nets included: the copied cells' outputs (291 and 299) and the delay cells' 46, the old
cones' outputs (119 and 121), and the old nets whose pins can change, namely the 138 nets into the copied cones, the 17
changed registers' inputs, the old cones' input nets (186 and 188) and a clock leaf and two scan nets for each new flop
(69). That is at most 866 and 878. X1 held the nets to two for each added cell (668 and 684), which left out the
removed gates' nets and the old cones' inputs; m128-rails had 678. The ECO was not changed for X2.

Nets and layers
---------------

``make rails-nets`` compares the final DEFs' routing:

=========================================  ==============  ==============
Nets (scripts/eco_nets.py)                 m128-rails      m128-1g25-rails
=========================================  ==============  ==============
New, removed                               327, 58         322, 59
Old nets rerouted                          293             239
of which the router moved beside them      74              29
Rerouted in all (sign-off's figure)        678             620
=========================================  ==============  ==============

Every layer from M2 to M7 changed. On m128 the changed nets carry 931, 1031, 962, 328, 599 and 35 um of wire on M2 to
M7 before and 1284, 1676, 1729, 674, 938 and 95 um after. M8 and M9 carry only the power grid, which is kept.

Timing
------

Sign-off's worst slack in ps, base and revision, on sign-off's own extraction:

=================  ==================  ==================  ==================  ==================
Mode, corner       m128 setup          m128 hold           m128-1g25 setup     m128-1g25 hold
=================  ==================  ==================  ==================  ==================
func SS            +56.0, +56.1        +28.1, +28.1        +45.9, +45.9        +32.4, +26.8
func TT            +284.4, +284.4      +15.7, +15.7        +250.7, +250.7      +17.2, +15.9
func FF            +404.8, +404.8      +8.2, +8.2          +355.4, +355.4      +9.7, +8.5
shift SS           +101.3, +101.3      +28.1, +28.1        +85.9, +85.9        +32.2, +26.8
shift TT           +372.8, +372.8      +15.7, +15.7        +318.8, +318.8      +17.2, +15.9
shift FF           +509.4, +509.4      +7.9, +8.1          +442.4, +442.4      +9.7, +8.5
=================  ==================  ==================  ==================  ==================

On m128-1g25 the worst hold moved from +9.7 to +8.5 ps on an old scan path (``u_tap_interp.distance[13]`` to
``distance[12]``), whose wire the router moved beside the new nets. ``make rails-paths`` times the new register paths
on sign-off's parasitics (ports left to sign-off):

==========================================  ===================  ===================
New register paths, worst, ps               m128-rails           m128-1g25-rails
==========================================  ===================  ===================
Setup into new and changed registers, SS    +194.1 func          +123.6 func
Hold into new and changed registers, FF     +13.8 shift          +18.9 shift
Hold into new and changed registers, SS     +61.0 shift          +71.4 shift
==========================================  ===================  ===================

In shift the new paths have over 9 ns of setup. The worst hold is the crossing path ``beat_rails`` to ``rails_beat``, clk_h to
clk_eq, which took its delay cells at the ECO.

Clocks
------

``make rails-sinks`` reads the routed clock report of the revision:

==========================================  ===============================  ===============================
Routed, SS (FF)                             m128-rails                       m128-1g25-rails
==========================================  ===============================  ===============================
20 new clk_eq sinks                         333.7 to 338.6 (203.3 to 206.7)  330.6 to 337.8 (202.6 to 207.2)
clk_eq, all 6,030 sinks, mean               304.1 to 350.6, 334.7            297.8 to 351.4, 334.0
3 new clk_h sinks                           330.6 (195.1)                    320.2 (187.9)
clk_h, all 963 sinks, mean                  323.2 to 337.2, 329.5            308.9 to 328.5, 321.7
Skew clk_eq, clk_h                          46.5, 14.0                       53.6, 19.6
``beat_rails`` to ``rails_beat``, launch    -6.0 to -4.2 (-11.1 to -9.6)     -13.9 to -13.1 (-16.0 to -15.0)
less capture
==========================================  ===============================  ===============================

Insertion stays under 420 ps and skew under 80 ps with the new sinks, and the new crossing pair is within the 70 ps
aim at both corners. The crossing table of the revision's sign-off parasitics passed (``build/rre-*-rails/reports``).

Power and drop
--------------

==========================================  ==================  ==================
Workload at TT, mW (drop VDD)               m128                m128-1g25
==========================================  ==================  ==================
Base (M7, F3)                               90.28 (1.32%)       100.17 (1.46%)
Revision                                    90.33 (1.32%)       100.23 (1.46%)
==========================================  ==================  ==================

The 0.05 mW is the new registers and their clock pins. Power and drop are within the goals of 100 and 111 mW and the
3% limit.

Function and proof
------------------

The patched bench (eco/rails/tb.patch) runs the revision's case (eco/rails/cases/rails: 5 sectors, 612 rail positions)
against the model's counts, saturation at 0xfffb to 0xffff with a beat of four rail positions, a write racing a beat
from six clk_eq edges before the write's data word to six after, reads while counting, backpressure, aborts and soft
resets. ``make rails-bench`` passes its five tests, ``rails-bench-base`` fails on the derivative's RTL as it must
(0x07 answers ERROR 4 there), and ``rails-mutants`` catches 9 mutants of the new logic: 8 by the rails test's checks and
one, the count added in the ``h_phase`` cycle, by the assertion in ``rre_regs``. Two more are listed as equivalent with
their reasons (eco/rails/mutants/equivalent). Sign-off's bench, coverage, mutants and gate-level checks run on the
revision's description, with the grade's period (0.8 ns on m128-1g25-rails).

The direct proof of the ECO's netlist against the patched RTL ran out of its 300 s on both grades, with the patched
synthesis's hints, the base's, both and none: 266 registers of the reference found no partner. The base's own final
netlist proves in 14 s. The ECO's gates come from two syntheses. The equivalence run now proves the patched RTL against
its synthesis, then that synthesis against the ECO's netlist at gate level, both with ``scan_en`` and ``scan_mode`` at
0 (``make rails-equivalence``: EQUIVALENT in 10 s and 3 s on m128-rails). One AND2 turned OR2 in the ECO's netlist
made the second step NOT-EQUIVALENT. Sign-off's equiv check proves the netlist against the patched synthesis
independently, and its rtl check compares it with the RTL.

The scan shift simulation passes through every chain of the revision's netlist with the new lengths, and the patched
reset bench passes on it from unknown and random starts (``rails-scan-sim``, ``rails-reset-sim-netlist``).

Sign-off
--------

From X2, ``--release`` on the same build folders (the full list is in ``build/rre-*-rails/release``)::

    signoff run signoff/rre-m128-1g25-rails.toml --release --out build/rre-m128-1g25-rails/release -j 7

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  bench        11 of 11 items passed
    PASS  power        3 of 3 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS rre-m128-1g25-rails: 30 passed; not applicable: antenna, rebuilt, levels, faults

    SIGNOFF PASS rre-m128-rails: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check compares the final DEF with the base's: ports, pins, pin order, outline, placement and clock tree
unchanged but for its except list, which names the swept gates and the new flops (81 and 82 names), and which make
checks against the list that the ECO stage writes (``rails-except-check``). Its figures are those of the cell and net
table above. The project's checks of both revisions passed in X2: except list, scan shift, reset simulation on the
netlist, equivalence in two steps, revision bench and its failure on the base RTL, mutants, crossing table, new
paths, nets and new sinks. The hand-off views of both revisions were written and read back (``make handoff
handoff-check``: PASS, 10 parts, on each; runs/handoff.rst).

Not checked
-----------

- The ECO's placement and routing were judged only on the final layouts. No timing or hold figure at the ECO's own
  placement estimate is recorded beyond the stage log.
- The router moved 29 and 74 old nets beside the changed ones. Their timing is in sign-off's figures, but they were
  not listed one by one.
- The chains were checked by shifting, not by ATPG, and the new flops' test coverage was not measured.
- The picture marks the added and removed cells; the rerouted wires are not drawn.
