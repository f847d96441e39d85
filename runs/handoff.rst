Hand-off views
==============

``make handoff`` writes the views that chip integration takes from the final routed database,
and ``make handoff-check`` reads each of them back in a tool other than the one that wrote it.
The figures below come from run R7's layout, commit c5fd874, rebuilt in its own build folder
(handoff-r7) from RTL at 4 threads::

    make handoff BUILD=build/handoff-r7 THREADS=4
    make handoff-check BUILD=build/handoff-r7 THREADS=4

The rebuild gave R7's layout. Its ``8_final.def``, compared with R7's in build/rre without comment
and DATE lines, is identical, and in fact the two files and the two databases are equal byte for
byte. The GDS differs only in the dates of its library and structure records. The layout has
44,379 placed cells and a 336.42 x 168.21 um die. From an empty build folder the views were ready
after 3.9 minutes, and the read-back took 8.8 minutes as one job, with a sign-off run sharing the
machine. The views were first built on an earlier layout (commit f675f7f, a 1.975:1 die with
45,128 cells), and every check below was run again on this one.

Views
-----

Everything lands in ``$(BUILD)/handoff``. The layout tool writes the abstract, the netlists, the
parasitics, the timing models and the constraints, each in a session of its own (flow/handoff_*.tcl).

=========================  ============================================================================
File                       Contents
=========================  ============================================================================
rre.odb, rre.def, rre.gds  the final database, its DEF and the GDS, linked from 8_final
rre.lef                    abstract: SIZE of the die, 200 signal pins at the die edge (M4 east and west,
                           M5 north and south), VDD and VSS on the M8 and M9 straps, and every used
                           layer blocked over the whole die
rre.v                      netlist for timing and simulation, without fill, decap and tap cells
rre_physical.v             netlist with every cell of the DEF and the supply connections, for LVS
rre_SS.spef, rre_FF.spef   parasitics from the platform's extraction rules
rre_func_SS.lib, _FF.lib   timing model of func, one corner a file
rre_shift_SS.lib, _FF.lib  timing model of shift, one corner a file
rre_func.sdc, _shift.sdc   each mode's constraints, written from the routed layout
=========================  ============================================================================

The platform's rules file holds a single extraction model, and sign-off extracts ASAP7 with that
one set as well, so both SPEF files come from the same model and are identical. The corners
differ only in the cell libraries.

Each model is written with one corner loaded, because with both loaded the fast model takes the
slow clock-to-output delays. Its constraints are the mode's SDC without the ``set_driving_cell``
lines, since the top drives the pins with its own cells, and a driver on ``clk_eq`` would add its
delay to every arc. Liberty has no way to hold two modes of one cell, so func and shift are
separate files of the same cell ``rre``. Every arc of the func model names ``clk_eq``, also for
the clk_h and clk_q ports, because those clocks are made inside the block. The model cannot say
which clk_eq edges are clk_h or clk_q edges, so a top that times these ports against clk_eq
needs multicycle paths of 2 and 4 on them, with ``div_phase`` giving the phase. The models carry
the insertion delay as a clock tree path of 21.4 to 313.2 ps at SS (14.0 to 194.5 ps at FF), for
a rising edge with no input slew. The short end is the divider registers, which are clocked
straight from the clk_eq input buffer, and the long end the latest clk_q register, in the packet
logic (313.3 ps from the pin in OpenSTA without derate).

The SDC files are written by flow/handoff_sdc.tcl. The timer reads the mode's constraints of
constraints/ on the routed layout with the tree built and writes them out whole, so each port
delay names the register clock pin that it counts from (``u_capture.armed`` for the 166 lines of
the clk_h ports, for example) and the file sets its clocks propagated itself. It sources no helper
script. The driving cells name no library and the cell and net derates are given apart, so one
file serves SS and FF. Because the reference pins lie inside the block, the files fit the flat
block only, and a top that uses the Liberty model takes the block's latency from the model's arcs.

Read-back
---------

=========  ===============  ===========================================================================
Part       Tool             Result
=========  ===============  ===========================================================================
layout     KLayout          LEF outline and GDS DIEAREA equal the DEF die (336.420 x 168.210 um). All
                            200 signal pins of LEF and GDS touch the edge that the port table of the
                            integration notes gives (east 34, north 94, south 23, west 49), and VDD
                            and VSS are present. The LEF obstructs M1 to M9 and the Vt layers.
netlist    OpenROAD         rre_physical.v links with 842,867 cells, equal to the DEF's components,
                            798,478 of them physical-only. rre.v links with 44,389 cells (10 SRAMs)
                            and no physical-only cell.
slack      OpenSTA          rre.v with each SPEF and each SDC as written: every loaded net annotated,
                            check_setup clean, worst slack beside the final stage's in the table below
model      OpenSTA          each Liberty model read and instanced: its 200 pins equal the netlist's
                            ports, and every arc is held to the routed port figures (below)
=========  ===============  ===========================================================================

All ten parts passed (``handoff-check: PASS, 10 parts``). Worst slack in ps, read back against
the final stage's own report:

=====  ======  =============  ===========  =============  ===========
Mode   Group   SS setup       SS hold      FF setup       FF hold
=====  ======  =============  ===========  =============  ===========
func   clk_eq  70.1 (70.1)    27.1 (27.1)  292.5 (282.7)  8.4 (8.4)
func   clk_h   382.7 (361.5)  24.5 (24.7)  614.7 (604.7)  9.7 (9.7)
func   clk_q   368.9 (368.9)  30.4 (30.4)  568.2 (568.2)  8.8 (8.8)
shift  all     163.8 (163.4)  27.1 (27.1)  547.9 (547.7)  8.4 (8.4)
=====  ======  =============  ===========  =============  ===========

The final stage's figure is in brackets. The 21.2 ps on clk_h setup at SS is one path, from
``out_ready`` to ``u_output.count[2]``, whose input delay counts from a register's clock pin.
OpenSTA credits the 21.6 ps of clock path that this pin shares with the capturing register, and
the layout tool's timer does not. At release 1.0 the part failed on a gap of more than 25 ps or a
negative slack, so this path used most of that allowance. Release 1.1 compares like with like
(section Release 1.1 below).

Two things of OpenSTA needed care in shift. It passes no edge through a clock gate whose enable
is held at 1, so the read-back moves the scan_en constant from the port to the 7,882 scan flops'
SE pins and leaves the three clock gates free (3,132 endpoints go untimed without the move, as a
probe on this layout showed again). Its check for registers with several clocks also follows
clk_eq through the bypass muxes that scan_mode holds, and lists 5,996 register pins. The part
accepts that list only where the arrivals at every listed pin carry one clock, and they do. The
shift slack then matches the final stage's to 0.4 ps.

Timing models against the routed timing
---------------------------------------

For every port and each transition the routed netlist gives the setup and hold that an input
needs against the clock pin (recovery and removal for ``rst_n``), and the earliest and latest
arrival at an output after the launching edge, with ideal input edges, 5 fF loads and the
model's constraints. The model, instanced in a small wrapper, must match each figure to within
5 ps on the unsafe side and 25 ps on the safe side.

The model writer leaves the SDC's 5% on-chip variation out of clock-to-output arcs. This was
found on the earlier layout and shows again on this one. Timed without any derate, the func SS
model's clock-to-output arcs come out 20.4 to 36.9 ps short of the routed latest arrival and
10.5 to 25.0 ps past the routed earliest arrival, which is optimistic for the top in both setup
and hold. A func SS model written from the constraints without any ``set_timing_derate`` has the
same arcs (835.0 ps for the late fall of ``cmd_ready``), while all 442 of its setup and hold
figures moved, by up to 42 ps. A top applies its own derate to the delay arcs of an instance, as
to every other cell, but not to check arcs. The check therefore times the model under the mode's
four global derates. The Before column is the same check with the derate lines skipped, run from
a copy of the script that was not kept:

=========  =====  ===========  ====================
Model      Check  Before       After
=========  =====  ===========  ====================
func SS    late   36.9         0.3 (15.4 safe)
func SS    early  25.0         0.2 (12.5 safe)
func SS    setup  0.3          0.3 (5.5 safe)
func SS    hold   0.2          0.2 (5.9 safe)
func FF    late   19.6         0.0 (7.6 safe)
func FF    early  14.8         0.1 (6.9 safe)
shift SS   late   32.2         0.3 (15.3 safe)
shift SS   early  20.2         0.0 (12.7 safe)
shift FF   late   17.3         0.0 (7.7 safe)
shift FF   early  12.1         0.0 (6.8 safe)
=========  =====  ===========  ====================

Each entry is the largest error in ps on the unsafe side over the 750 figures of a func model or
the 780 of a shift model, with the largest on the safe side in brackets. Without the derates 308
figures of each model failed (276 of the shift FF model). Setup and hold of the FF and shift
models stayed within 0.4 ps on the unsafe side before and after. The largest safe-side error is
the late fall of ``cmd_ready`` in the func SS model (876.8 ps in the model, 861.4 ps routed). The
integration notes ask the top to time the models with the same 5% derate on cell and net delays
that the block uses, as the specification's OCV requires.

OpenSTA's own ``write_timing_model`` on the same netlist, SPEF and model constraints was tried
again on this layout for comparison. It wrote arcs only for the nine ports that clk_eq registers
time (``rst_n``, ``div_phase`` and ``scan_out[1]`` to ``[6]``) and none for the ports of the
divided clocks. The model check failed it, with 716 figures that have no arc and 18 of the other
34 outside the bounds.

Failure on bad inputs
---------------------

Each part was seen to fail once on a bad input, all on copies of this run's views:

* LEF with the ``smp_valid`` pin moved to the east edge: ``FAIL lef: smp_valid on M4 at
  (336.378, 101.196) touches east, not west``.
* LEF with SIZE 336.42 BY 169.29: ``FAIL lef: outline (0.000, 0.000) (336.420, 169.290) is not the
  die (0.000, 0.000) (336.420, 168.210)``.
* The timing netlist given as the physical one: ``FAIL 44389 cells against 842867 components in
  the DEF``.
* The FF func model held to the SS figures: 665 of 750 figures outside, the worst 411.9 ps.
* The func SDC without the 52 input delay lines of the ``pes_*`` ports: ``FAIL check_setup reports
  gaps ... There are 26 input ports missing set_input_delay``.
* OpenSTA's own model, above, failed on the pins that it left without arcs.

Not checked
-----------

The abstract blocks every layer over the whole die, so the top routes nothing across the block
and reaches VDD and VSS on their M8 and M9 pin shapes only. The LEF has no antenna figures (the
kit has no antenna rules). The SRAMs stay abstract in the GDS, since the kit has no layout for
them. The physical netlist was linked, not compared by LVS. The SPEF was read only by OpenSTA,
and the DEF only for its die and component count. Timing that rests on the SRAMs' typical-only
views is an estimate, here as everywhere.

The SDC no longer needs a helper script, but it was read back only by OpenSTA on the flat
netlist. Its reference pins belong to this layout, so every new layout must write it again, as
``make handoff`` does. The gaps between the view and the final stage are traced in the next
section.

Release 1.1: both grades, and the read-back gap
-----------------------------------------------

``make handoff`` and ``make handoff-check`` ran on the 1.125 GHz layout (build/rre, the layout of R7,
rebuilt by R8's flow) and on the 1.25 GHz layout (``GRADE=1g25``, build/rre-1g25, G3's layout, which G4
rebuilt byte for byte). Both passed all ten parts, and passed again with the same figures when the
views were written anew in the build folders of runs R8 and G4 (commit 8807060).

Which side is right. The view is read by OpenSTA, the timer that sign-off uses, and sign-off reads
the same paths as the view does; the final stage's figure comes from the layout tool's own timer,
which differs from OpenSTA in three places, each seen on a path report of both timers:

* An input delay that counts from a register's clock pin (``-reference_pin``, as every port budget
  does): OpenSTA credits the clock reconvergence pessimism of the stretch that the reference pin
  shares with the capturing register, the 5% early and late derates on the 216 ps from the
  ``clk_eq`` pin through the divider register and the bypass mux. The layout tool credits it
  between registers but not from a reference pin. That is the 21.6 ps on ``out_ready`` at SS
  (11.1 ps at FF). The credit is right: both arrivals run through the same buffers, and sign-off
  counts it too.
* An output delay that counts from a register's clock pin: OpenSTA takes the pin's early arrival
  (200.6 ps at FF on ``u_equalizer.g_lane[0].acc[2]``) and no credit; the layout tool sets the
  reference at 174.0 ps and credits 16.8 ps, 9.8 ps worse on ``scan_out[2]`` at 1.125 GHz (10.4 ps
  on the grade). Sign-off's own run read the path at 295.8 ps, 3.3 ps from the view's 292.5 (its
  extraction differs slightly), so the view is on sign-off's side here too.
* Cells with state-dependent arcs (Liberty ``when`` groups): with the same SPEF (the final stage's
  and the hand-off SS file are equal byte for byte), input slew and load, one AO33x2 arc on the
  grade's worst clk_eq path reads 68.7 ps in the layout tool and 63.4 ps in OpenSTA, 5.5 ps on the
  path (43.9 against 49.4 ps; sign-off 52.6 ps).

The part now takes, for each group, the worst path from an input port without the credit and the
worst path from a register or macro with it, the worse of the two being the figure as the layout
tool counts it, and holds that to the final stage's figure within 8 ps (the arc choice above) or
12 ps where the worst path ends at an output port. The slack with the credit, as sign-off counts it,
must not be negative. On the 1.125 GHz layout the clk_h gap fell from 21.2 to 0.4 ps (SS) and from
10.0 to 1.2 ps (FF); the clk_eq FF gap of 9.8 ps is the output case. A copy of the final log with one
figure moved by 10 ps failed the part (``FAIL 1 worst slacks are negative or ... differ from the final
stage's by more than their tolerance``); with the earlier 25 ps allowance a 21 ps error passed.

Worst slack in ps at the grade, the view as the layout tool counts it (final stage in brackets):

=====  ======  =============  ===========  =============  ===========
Mode   Group   SS setup       SS hold      FF setup       FF hold
=====  ======  =============  ===========  =============  ===========
func   clk_eq  49.4 (43.9)    28.5 (28.5)  225.5 (215.1)  9.3 (9.3)
func   clk_h   152.5 (152.6)  32.3 (32.3)  413.6 (413.6)  9.8 (9.8)
func   clk_q   326.7 (326.7)  30.3 (30.3)  506.8 (506.8)  8.7 (8.7)
shift  all     52.0 (52.0)    28.5 (28.5)  444.8 (444.8)  9.3 (9.3)
=====  ======  =============  ===========  =============  ===========

The gaps that remain are the arc choice (clk_eq SS setup, 5.5 ps) and the output reference (clk_eq FF
setup, 10.4 ps, the closest to its allowance). The model parts passed at the grade as at 1.125 GHz.

Release 1.2: the views of the scan exit revision
------------------------------------------------

From release 1.2 ``make handoff`` writes the views of the scan exit revision (build/rre-scan-exit/handoff, and
build/rre-1g25-scan-exit/handoff with ``GRADE=1g25``), from the layouts of runs S3 and S4 (commit 972635e).
``make handoff-check`` first failed on both grades in every timing part: the read-back's check of the constraints took
the spare flops' tied clock pins as gaps. It now lets only spare flop clock pins be unclocked, as the flow's own stage
check does. It then failed once more, on the 1.125 GHz clk_eq setup at FF, by 23.6 ps against the 12 ps allowance
of the output case.

The path report of both timers showed the cause, which release 1.1 had described only in part. The worst path ends
at ``scan_out[7]``, whose output delay counts from the clock pin of ``u_equalizer.g_lane[0].product[4][0]``. For the
required time OpenSTA takes that pin's late arrival (200.8 ps at FF) and credits nothing, and the layout tool takes
its early arrival (174.5 ps) and credits the late less early arrival of the clock path that the pin shares with the
launching register. Release 1.1's worst output path was launched from a clk_eq register, which shares most of the
tree with the reference pin (16.8 ps of credit), so the gap was 9.8 ps. This one is launched from a clk_q register,
which shares only the ``clk_eq`` input buffer (2.8 ps of credit), so the gap is 23.6 ps. (Release 1.1's text calls
200.6 ps the pin's early arrival; it was its late one.)

The part now counts such a path as the layout tool does: the view's slack, less the reference pin's late less early
arrival, plus the late less early arrival at the last pin that the two clock paths share, found by walking both clock
paths back to the ``clk_eq`` port (through a divider register where a generated clock starts at its mux). Every part is
then held to the final stage within 8 ps. A copy of the final log with the clk_eq FF figure moved by 10 ps failed the
part (-10.1 ps, within 8).

Both grades passed all ten parts. Worst slack in ps, the view as the layout tool counts it (final stage in brackets):

=====  ======  ========  =============  ===========  =============  ===========
Grade  Group   Mode      SS setup       SS hold      FF setup       FF hold
=====  ======  ========  =============  ===========  =============  ===========
1g125  clk_eq  func      27.1 (25.1)    30.3 (30.3)  257.8 (257.9)  8.4 (8.4)
1g125  clk_h   func      364.9 (365.1)  33.2 (33.2)  600.3 (601.4)  9.7 (9.7)
1g125  clk_q   func      373.9 (374.3)  32.7 (32.7)  574.1 (574.1)  9.4 (9.4)
1g125  all     shift     168.4 (168.0)  25.1 (25.5)  549.3 (549.1)  4.4 (4.5)
1g25   clk_eq  func      36.8 (36.6)    26.4 (26.4)  200.0 (199.9)  8.2 (8.2)
1g25   clk_h   func      195.0 (195.0)  30.5 (30.5)  426.6 (426.7)  9.4 (9.5)
1g25   clk_q   func      338.5 (338.7)  29.4 (29.4)  509.6 (509.4)  9.6 (9.6)
1g25   all     shift     52.0 (52.0)    22.7 (23.0)  436.5 (436.4)  2.9 (3.0)
=====  ======  ========  =============  ===========  =============  ===========

At 1.25 GHz the worst FF setup path ends at ``scan_out[2]`` (reference 28.9 ps late less early, 17.7 ps shared up to
the first branch of the clk_eq tree), which is the 10.4 ps gap of release 1.1 accounted for. The largest gap left is
2.0 ps. The model parts compared 750 (func) and 782 (shift) figures per corner, none unmatched or outside its
allowance.

Release 1.4: the compact derivative with clock gates
----------------------------------------------------

``make handoff DERIVATIVE=compact`` writes the views of release 1.4's compact derivative from the layout of run P5
(commit 4c6453e) into build/rre-compact/handoff, and ``make handoff-check DERIVATIVE=compact`` passed all ten parts on
them::

    handoff-check: PASS, 10 parts, logs in build/rre-compact/handoff_work/check

The slack parts matched the final stage within 0.1 ps in every group, mode and corner but clk_h setup in func at SS,
where the view's output-ended path came out 6.5 ps above the final stage as the layout tool counts it (the shared-path
credit case of release 1.2, within the 8 ps allowance). The model parts compared 750 figures of each func model and 782
of each shift model, none unmatched or outside its allowance; the largest differences were 12.4 ps (an early
``sts_data[23]`` arrival in the shift SS model) and 12.0 ps (a late ``cmd_ready`` arrival), both on the safe side. The
clock gates change nothing at the ports, and the views' clock latencies are those of the gated trees.

Release 1.3: the compact derivative
-----------------------------------

``make handoff DERIVATIVE=compact`` writes the compact derivative's views from the layout of run C3 (commit 17937f1)
into build/rre-compact/handoff, and ``make handoff-check DERIVATIVE=compact`` passed all ten parts on them::

    handoff-check: PASS, 10 parts, logs in build/rre-compact/handoff_work/check

The slack parts matched the final stage within 0.2 ps in every group, mode and corner (worst shift hold at FF 7.6 ps
in both). The model parts compared 750 figures of each func model and 782 of each shift model. The largest errors were
all on the safe side, up to 15.7 ps (the hold of a falling ``cmd_valid`` in the func SS model).

The same check on the views of the first sign-off layout (C3a, commit 4fc5e00) failed two model parts, on one figure
each. The setup of a falling ``out_ready`` came out 5.5 ps optimistic in the func SS model (93.4 ps against 98.9 ps
routed) and 5.2 ps in the shift SS model, past the 5 ps allowance. Both timers, on the routed netlist and its SPEF, put
the worst path of that edge at 98.8 to 99.0 ps, through the same cells and arcs (three full adders to
``u_output.count[2]``), so the model writer took a shorter path for the falling edge than either timer. The rising
edge's figure agreed within 0.3 ps. We did not find why, and the allowance was left at 5 ps. On C3's layout the figure
is within it, so the cause may come back on another layout (README, open items).

Release 1.5: the memory derivative and compact again
----------------------------------------------------

``make handoff DERIVATIVE=m128`` writes the memory derivative's views from the layout of run M6 (commit 8b32449) into
build/rre-m128/handoff, with 17 SRAMs in its netlists, and ``make handoff-check DERIVATIVE=m128`` passed all ten parts
on them::

    handoff-check: PASS, 10 parts, logs in build/rre-m128/handoff_work/check

The netlist part now counts the SRAMs of the configuration's macro list (14, 2 and 1) rather than a fixed ten; it
failed on the first m128 views with "17 SRAMs, not 10" before that change. The model parts compared 750 figures of each
func model, none unmatched or outside its allowances. The largest differences in the func SS model were 16.5 ps (a late
``cmd_ready`` arrival), 15.0 ps (the hold of a falling ``cmd_valid``) and 10.0 ps (the setup of a falling
``smp_valid``), all pessimistic.

``make handoff DERIVATIVE=compact`` writes the views of the compact derivative as laid out again from the layout of run
C7 (commit 8b32449), and ``make handoff-check DERIVATIVE=compact`` passed all ten parts on them::

    handoff-check: PASS, 10 parts, logs in build/rre-compact/handoff_work/check

The model parts compared 750 figures of each func model, none unmatched or outside its allowances; the largest
difference in the func SS model was 11.1 ps, pessimistic (the setup of a falling ``smp_valid``). Release 1.4's views
(run P5) are built from its commit.

From the builds of runs M7 and C8 (commit aeb5346, the signed-off layouts, equal to M6's and C7's), ``make handoff``
and ``make handoff-check`` ran again for both derivatives: ``handoff-check: PASS, 10 parts`` on each, and the LEF,
timing netlist, SS parasitics and the func SS, func FF and shift FF models are byte-identical to those written from
M6 and C7.

Release 1.6: the memory derivative at 1.25 GHz
----------------------------------------------

``make handoff DERIVATIVE=m128-1g25`` writes the views of run F3's layout (commit 4a5f053) into
build/rre-m128-1g25/handoff, and ``make handoff-check DERIVATIVE=m128-1g25`` at commit 4ba41c5 passed all ten parts::

    handoff-check: PASS, 10 parts, logs in build/rre-m128-1g25/handoff_work/check

The same views written from F2's layout are byte-identical (LEF, both netlists, both SPEF files, all four models).
On them the first read-back failed ``slack_shift_SS`` and ``slack_shift_FF``: in shift it read -78.3 ps of hold at
FF against the final stage's +10.0 ps, on the check of an SRAM clock gate's test enable, whose pin hangs straight on
the ``scan_en`` port buffer in this layout. The read-back moves shift's constant from ``scan_en`` to the scan flops'
own enables so that the registers behind the gates are timed, and gave ``scan_en`` a zero input delay, which timed the
gates' test-enable checks too. The layout's shift timing leaves those checks out, since ``scan_en`` does not move
during shift, and the sign-off command holds ``scan_en`` at 1, so scripts/handoff_timing.tcl now leaves them out as
well (commit bee83ae). On m128 and compact those pins sat deep in the ``scan_en`` buffer tree and passed with the
checks in.

Read back against the final stage, the worst slacks agree within 0.2 ps in every mode and corner (func SS: clk_eq
setup 41.9 ps against 41.7, hold 33.0; shift FF: hold 10.0 against 10.0). The models were compared with the routed
layout on 750 figures of each func model and 782 of each shift model, with none unmatched or outside the allowances:

==========  =========================================  ===========================================
Model       Most optimistic                            Most pessimistic
==========  =========================================  ===========================================
func SS     0.2 ps, ``out_ready`` setup, falling       17.0 ps, ``cmd_ready`` late arrival, rising
func FF     0.2 ps, ``smp_data[39]`` setup, falling    8.3 ps, ``cmd_ready`` late arrival, rising
shift SS    0.4 ps, ``sts_ready`` hold, rising         16.8 ps, ``cmd_ready`` late arrival, rising
shift FF    0.2 ps, ``out_ready`` hold, falling        8.2 ps, ``cmd_ready`` late arrival, rising
==========  =========================================  ===========================================

The arc that was 5.5 ps optimistic on C3a, the setup of a falling ``out_ready`` in func at SS, is 0.2 ps optimistic
here (routed 53.6 ps, model 53.4 ps). Its cause on C3a was not found: the gap does not appear on this layout, and C3a's
layout was not rebuilt to trace it.

Release 1.7
-----------

The rail count revisions write their views from the ECO's routed layout (``make handoff handoff-check
DERIVATIVE=m128-rails``, and ``m128-1g25-rails``), with the derivative's pins and outline. Both read back with
``handoff-check: PASS, 10 parts``. Against the final stage the worst slacks agree within 0.1 ps, and of 782 model
figures of each shift model none is unmatched or outside the allowances. The largest differences, all pessimistic or
within the allowance, are +9.3 ps (``smp_valid`` setup, falling) on m128-rails and +8.2 ps (``cmd_ready`` late arrival)
on m128-1g25-rails.
