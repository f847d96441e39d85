Hand-off views
==============

``make handoff`` writes the views that chip integration takes from the final routed database,
and ``make handoff-check`` reads each of them back in a tool other than the one that wrote it.
The figures below come from one run in build folder h-handoff on a clean export of commit
f675f7f with the hand-off files of this record added, rebuilt from RTL at 4 threads::

    make handoff BUILD=build/h-handoff THREADS=4
    make handoff-check -j 2 BUILD=build/h-handoff

The layout of that run has 45,128 placed cells and a 334.26 x 169.29 um die. From an empty build
folder the views were ready after 4.6 minutes, and the read-back took 6 minutes at two jobs.

Views
-----

Everything lands in ``$(BUILD)/handoff``. The layout tool writes the abstract, the netlists, the
parasitics and the timing models, each in a session of its own (flow/handoff_*.tcl).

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
rre_func.sdc, _shift.sdc   the block's constraints as written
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
the insertion delay as a clock tree path of 21.3 to 320.2 ps at SS (13.9 to 202.8 ps at FF). The
short end matches the divider registers, which are clocked straight from the clk_eq input buffer,
and the long end the register trees that the integration notes list.

The SDC files are the constraints of constraints/, and they need the built tree. A reader sets
``::clock_tree_built`` to 1 and propagated clocks, and the port delays then count from the mean
clock arrival of each domain's registers, through a reference pin that the procedures of
/opt/signoff/sdc.tcl, which each file sources, pick from the tree. A reader without that file
cannot read them. They fit the flat block only, and a top that uses the Liberty model takes the
block's latency from the model's arcs.

Read-back
---------

=========  ===============  ===========================================================================
Part       Tool             Result
=========  ===============  ===========================================================================
layout     KLayout          LEF outline and GDS DIEAREA equal the DEF die (334.260 x 169.290 um). All
                            200 signal pins of LEF and GDS touch the edge that the port table of the
                            integration notes gives (east 34, north 94, south 23, west 49), and VDD
                            and VSS are present. The LEF obstructs M1 to M9 and the Vt layers.
netlist    OpenROAD         rre_physical.v links with 842,654 cells, equal to the DEF's components,
                            797,516 of them physical-only. rre.v links with 45,138 cells (10 SRAMs)
                            and no physical-only cell.
slack      OpenSTA          rre.v with each SPEF and each SDC as written: every loaded net annotated,
                            check_setup clean, worst slack beside the final stage's in the table below
model      OpenSTA          each Liberty model read and instanced: its 200 pins equal the netlist's
                            ports, and every arc is held to the routed port figures (below)
=========  ===============  ===========================================================================

Worst slack in ps, read back against the final stage's own report:

=====  ======  =============  ===========  =============  ===========
Mode   Group   SS setup       SS hold      FF setup       FF hold
=====  ======  =============  ===========  =============  ===========
func   clk_eq  29.0 (28.6)    29.9 (29.9)  289.3 (280.4)  8.6 (8.6)
func   clk_h   327.7 (311.7)  35.8 (33.3)  579.6 (573.4)  11.2 (11.1)
func   clk_q   352.5 (352.4)  33.9 (33.9)  551.3 (551.2)  10.4 (8.2)
shift  all     160.8 (160.4)  29.9 (29.9)  528.8 (528.5)  8.6 (8.6)
=====  ======  =============  ===========  =============  ===========

The final stage's figure is in brackets. The 16 ps on clk_h setup is one path from ``out_ready``,
whose input delay counts from a register's clock pin. OpenSTA credits the 21.35 ps of clock path
that this pin shares with the capturing register, and the layout tool's timer does not. The part
fails on a gap of more than 25 ps or a negative slack.

Two things of OpenSTA needed care in shift. It passes no edge through a clock gate whose enable
is held at 1, so the read-back moves the scan_en constant from the port to the 7,882 scan flops'
SE pins and leaves the three clock gates free (3,132 endpoints would otherwise go untimed). Its
check for registers with several clocks also follows clk_eq through the bypass muxes that
scan_mode holds, and lists 5,996 register pins. The part accepts that list only where the
arrivals at every listed pin carry one clock, and they do. The shift slack then matches the
final stage's to 0.4 ps.

Timing models against the routed timing
---------------------------------------

For every port and each transition the routed netlist gives the setup and hold that an input
needs against the clock pin (recovery and removal for ``rst_n``), and the earliest and latest
arrival at an output after the launching edge, with ideal input edges, 5 fF loads and the
model's constraints. The model, instanced in a small wrapper, must match each figure to within
5 ps on the unsafe side and 25 ps on the safe side.

At first the clock-to-output arcs came out 22 to 46 ps short of the routed latest arrival at SS,
and 9 to 31 ps past the routed earliest arrival, which is optimistic for the top in both setup
and hold. The model writer leaves the SDC's 5% on-chip variation out of clock-to-output arcs. A
model written from the constraints without any ``set_timing_derate`` had the same arcs (899.8 ps
on ``cmd_ready``), while its setup and hold arcs changed. A top applies its own derate to the
delay arcs of an instance, as to every other cell, but not to check arcs. The check therefore
times the model under the mode's four global derates, and the model then agrees:

=========  =====  ===========  ====================
Model      Check  Before       After
=========  =====  ===========  ====================
func SS    late   45.7         0.7 (16.2 safe)
func SS    early  31.4         0.3 (16.1 safe)
func SS    setup  0.4          0.4 (5.3 safe)
func SS    hold   0.2          0.2 (18.6 safe)
func FF    late   23.8         0.2 (8.1 safe)
func FF    early  16.6         0.2 (8.6 safe)
shift SS   late   41.1         0.8 (16.2 safe)
shift SS   early  26.9         0.0 (16.2 safe)
shift FF   late   21.5         0.2 (8.0 safe)
shift FF   early  14.3         0.1 (8.6 safe)
=========  =====  ===========  ====================

Each entry is the largest error in ps on the unsafe side over the 750 figures of a func model or
the 780 of a shift model, with the largest on the safe side in brackets. Setup and hold of the FF
and shift models stayed within 0.6 ps on the unsafe side before and after. The largest safe-side
error is the fall hold of ``cmd_valid`` (206.4 ps in the model, 187.8 ps routed). The top must therefore time the block's models with the same 5% derate on cell
and net delays that the block uses, as the specification's OCV asks. The integration notes do
not say this yet.

OpenSTA's own ``write_timing_model`` on the same netlist, SPEF and constraints was tried for
comparison. It wrote arcs only for the nine ports that clk_eq registers time (``rst_n``,
``div_phase`` and ``scan_out[1]`` to ``[6]``) and none for the ports of the divided clocks, and
the model check failed it with 746 unmatched figures.

Failure on bad inputs
---------------------

Each part was seen to fail once on a bad input:

* LEF with the ``smp_valid`` pin moved to the east edge: ``FAIL lef: smp_valid on M4 at
  (334.218, 102.924) touches east, not west``.
* LEF with SIZE 334.26 BY 170.37: ``FAIL lef: outline (0.000, 0.000) (334.260, 170.370) is not the
  die (0.000, 0.000) (334.260, 169.290)``.
* The timing netlist given as the physical one: ``FAIL 45138 cells against 842654 components in
  the DEF``.
* The FF func model held to the SS figures: 694 of 750 figures outside, the worst 454 ps.
* The func SDC without the two ``pes_*`` input delay lines: ``FAIL check_setup reports gaps ...
  There are 26 input ports missing set_input_delay``.
* OpenSTA's own model, above, failed on the pins that it left without arcs.

Not checked
-----------

The abstract blocks every layer over the whole die, so the top routes nothing across the block
and reaches VDD and VSS on their M8 and M9 pin shapes only. The LEF has no antenna figures (the
kit has no antenna rules). The SRAMs stay abstract in the GDS, since the kit has no layout for
them. The physical netlist was linked, not compared by LVS. The SPEF was read only by OpenSTA,
and the DEF only for its die and component count. Timing that rests on the SRAMs' typical-only
views is an estimate, here as everywhere.
