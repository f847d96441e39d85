=======================
rre integration notes
=======================

The block ``rre`` runs from one chip clock, clk_eq at 1.125 GHz or 1.25 GHz (the faster grade, section The 1.25 GHz
grade), and makes its own clk_h (divided by 2) and clk_q (divided by 4) on the block. Its neighbours on the west and
east ports run on clk_h and the servo and control side on clk_q, so the chip must start every divider on these clocks on
the same clk_eq edge. Everything else the chip provides is ordinary: a reset, a scan clock and static test controls, the
port drivers and loads, and supply on M8 and M9.

The pin, insertion, crossing and ``scan_en`` figures of each configuration that release 1.10 hands over are made by
``make integration-tables`` (scripts/integration_tables.py) from the routed layout of its sign-off run V1
(runs/runs.rst) and included from doc/tables/, one file a configuration.

Clock pins
==========

``clk_eq`` and ``scan_clk`` enter at the south center of the block, next to ``scan_mode``, ``scan_en``, ``rst_n``,
``div_phase`` and the scan data ports. ``clk_eq`` comes from the chip PLL with a period of 0.889 ns (0.800 ns at the
1.25 GHz grade). ``scan_clk`` is at most 100 MHz and is asynchronous to ``clk_eq``. It is used only while ``scan_mode``
is high.

Inside the block the insertion delay from the ``clk_eq`` pin to every flop and SRAM clock pin is at most 420 ps on all
three functional clocks, divider included, so that the block balances with its neighbours on clk_h. The measured pin
insertion delays, which the chip clock owner uses to balance the chip tree, are reported from the routed database by
``make clock_report``, which also writes every sink's figure, and each configuration's figures below give them with
late arrivals and the 5% derate.

The four divider registers are clocked from the ``clk_eq`` input buffer ahead of every tree. They start the divided
clocks and are not sinks of the clk_eq tree. The scan exit register is clocked through an inverter from the same net,
on the falling edge. It is no sink of any tree either, and its only paths are the half-period recovery paths into the
reset synchronizers' clears.

Crossing slack
==============

Every crossing between clk_eq and a divided clock is a register-to-register path timed in one clk_eq period with
propagated clocks, apart from the scan exit register's paths into the clk_h and clk_q synchronizers, which start on a
falling edge and are the recovery checks of their clears. Each configuration's figures give the worst setup and hold
slack of each crossing in func mode on its routed layout, with the parasitics that the sign-off command extracted, at
SS and FF with the 5% derate, and the registers of each worst path. ``make crossing-table`` writes them, with the full
path reports.

Paths that end at an SRAM rest on its typical-only view with a 10% derate, so those figures are estimates.

The 1.125 GHz base
==================

The block at 1.125 GHz is handed over as its scan exit revision (``make signoff``, build folder build/rre-scan-exit,
signed off by signoff/rre-scan-exit.toml).

.. include:: tables/rre-scan-exit.rst

The 1.25 GHz grade
==================

The faster grade is the same RTL, die, macro places and pins, built with clk_eq at 0.800 ns (``make GRADE=1g25``,
build folder build/rre-1g25) and signed off by signoff/rre-1g25.toml, and its scan exit revision by
signoff/rre-1g25-scan-exit.toml (build/rre-1g25-scan-exit). The port budgets of the interface
specification stay the same in ps, and so do the setup uncertainties (3.3% of the faster periods). Its views come from
``make handoff GRADE=1g25``, and its layout is not the 1.125 GHz one: a top takes the views of the grade that it builds
with.

.. include:: tables/rre-1g25-scan-exit.rst

The compact derivative
======================

The compact derivative (release 1.3) is the scan exit revision's function laid out in full on a smaller die at
1.125 GHz, 300.24 x 150.12 um (45,072 um2), 2:1, with the core 2.16 um inside every edge (``make DERIVATIVE=compact``,
build folder build/rre-compact, signed off by signoff/rre-compact.toml). Its ports, budgets, clocks, reset and scan
sessions are those of the scan exit revision. It carries clock gates before its ten SRAM clock pins and on 3,524
register bits that hold for many cycles (plan, section Power). Nothing changes at the ports. Every gate opens while
``scan_en`` is high, so scan shift clocks every flop and every SRAM, and the SRAMs lose their contents in a scan
session. The tap banks' gates open on ``grid_read | grid_wr_valid``, both clk_eq registers, so no gate latches a
signal of another clock. Insertion delays and crossing slack are measured through the gates.

The compact derivative is withdrawn in release 1.10 and hands nothing over (README, section Status). Its last layout,
release 1.5's, builds at the commit that the README names, with the asynchronous path that release 1.10 mends, and its
figures stay in runs/m128.rst.

The memory derivative
=====================

The memory derivative ``m128`` (release 1.5) is the compact derivative with each sample bank in two 256x128 SRAMs, 17
SRAMs on the same die (``make DERIVATIVE=m128``, build folder build/rre-m128, judged by signoff/rre-m128.toml). Its
ports, budgets, clocks, reset and scan sessions and its clock gates are those of the compact derivative. Each of its 17
SRAM clock pins has its own gate, enabled by its bank's ``ce``. The pins stay within the compact derivative's regions on
the west, east and north edges, and the clock gap and the south pins stand on the middle of the die, in bank 3's
channel. The drop analysis takes 75 mW of SRAM power, the specification's figure (14 halves at 4.5 mW, the tap banks
and the runout SRAM).

``m128`` at 1.125 GHz is withdrawn in release 1.10 and hands nothing over (README, section Status): revision B, below,
is its successor. Its last layout builds at the commit that the README names, with the asynchronous path that release
1.10 mends.

The memory derivative at 1.25 GHz
=================================

``m128-1g25`` (release 1.6) is the memory derivative at the faster grade, with clk_eq at 800 ps, clk_h at 1,600 ps and
clk_q at 3,200 ps (``make DERIVATIVE=m128-1g25``, build folder build/rre-m128-1g25, judged by
signoff/rre-m128-1g25.toml). Its ports, budgets in ps, reset and scan sessions and clock gates are m128's. A top takes
the views of ``make handoff DERIVATIVE=m128-1g25`` (build/rre-m128-1g25/handoff). The drop analysis takes the
specification's SRAM figure scaled by 1.25 / 1.125, 83.3 mW. As at the base's 1.25 GHz grade, a divider that starts
one clk_eq edge apart from a neighbour's costs 800 ps of a 1,600 ps clk_h cycle.

.. include:: tables/rre-m128-1g25.rst

The rail count revision
=======================

``m128-rails`` and ``m128-1g25-rails`` (release 1.7) were the memory derivative at its two grades with one register
more, RAILS, added as a functional ECO on the signed-off routed layout of each grade. They are withdrawn in release
1.10, since their ECO does not apply to the new layouts, and hand nothing over; their scripts run at the commit that the
README names. Revision B (section Committed views of revision B) carries the same register from synthesis on, with the
same address, function and crossing:

=======  =====  ======  =====  ===================================================================================
Address  Name   Access  Reset  Function
=======  =====  ======  =====  ===================================================================================
0x07     RAILS  RW      0      [15:0] output positions at -128 or 127 in the beats that transfer on the east port,
                               saturating at 0xffff (interface specification, section Registers, Rail count
                               revision).
=======  =====  ======  =====  ===================================================================================

ID reads as on the derivative. A REG_READ of 0x07 is answered with READ_DATA on the revision and with ERROR 4 without
it, and 0x08 and up stay unmapped on both.

The count runs on clk_eq and is read through the same path to clk_q as every other register, so the revision makes no
crossing between clk_h and clk_q, which no release of the block has. Its one new crossing path is the rail count of
each sent beat, three bits from ``u_output.beat_rails`` (clk_h) to ``u_regs.rails_beat`` (clk_eq), register to
register with no logic between. It uses the same scheme as the output unit's sent beat flag (``sent_h`` to
``sent_eq``), is timed in one clk_eq period with propagated clocks, and belongs to the clk_h -> clk_eq row of the
crossing tables.

Reset
=====

``rst_n`` asserts asynchronously, and a low pulse of one running clk_eq cycle or more resets the whole block. A fall at
any instant leaves every SRAM word whole (interface specification, section Reset). Its release is timed on clk_eq, with
an input delay of at most 444 ps against the mean clk_eq arrival at the block's registers. The chip must release
``rst_n`` from one clk_eq register that is shared by every block on these clocks, so that all dividers start on the same
clk_eq edge. The dividers leave reset on a fixed clk_eq edge after the release, and ``div_phase`` is the same after
every release.

The shared register matters because the clk_h ports have little room for a phase error. A divider that starts one clk_eq
edge apart from a neighbour's costs 889 ps, which leaves 36 ps of the west input budget and -54 ps on the east output.
At the 1.25 GHz grade it costs 800 ps of a 1,600 ps clk_h cycle, which leaves -53 ps and -143 ps.

The block takes transfers on every port from the 64th clk_eq rising edge after the first edge at which ``rst_n`` is
sampled high. Before that edge ``cmd_ready``, ``sts_valid`` and ``out_valid`` are 0, and sample and PES beats are
ignored, so a neighbour may start driving as soon as it leaves reset itself.

div_phase
=========

``div_phase[1:0]`` is registered on clk_eq and shows the divider state at the boundary, with an output delay budget of
444 ps. It counts 0, 1, 2, 3, where 0 is the cycle that starts with a common rising edge of clk_h and clk_q. A neighbour
that samples it at a clk_eq edge and sees 3 knows that the edge is a rising edge of clk_q and clk_h, and if it sees 1,
of clk_h only. It reads 0 during reset. A neighbour can use it to check its own dividers against the block's, or as the
phase reference where it has none.

Scan sessions
=============

The block has eight scan chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, each within one clock domain. A session runs as
follows.

1. Raise ``scan_mode`` and hold it high for the whole session. This holds the dividers and the clk_eq reset synchronizer
   in reset, and the bypass muxes switch every other flop to ``scan_clk``.
2. Shift with ``scan_en`` high at up to 100 MHz. Capture cycles are ``scan_clk`` pulses with ``scan_en`` low.
3. Stop ``scan_clk`` low, then lower ``scan_en`` and after it ``scan_mode``.
4. Pulse ``rst_n`` low for at least one clk_eq cycle and release it from the shared clk_eq register. This restarts the
   dividers from one synchronized flop in step with the neighbours', and the ports take transfers again as after any
   release (section Reset above).

The pulse in step 4 is required. When ``scan_mode`` falls with ``rst_n`` high, the dividers restart by themselves, and
the fall is not timed against clk_eq, so between steps 3 and 4 the divided clocks may be one clk_eq edge off the
neighbours', which the clk_h ports cannot absorb (section Reset above). The neighbours must therefore exchange no
transfer with the block, and must not rely on ``div_phase``, until the pulse has ended.

How the block restarts by itself differs between revisions. In the base (releases 1.0 and 1.1) the dividers follow the
sequence of an ``rst_n`` release if clk_eq is low at the fall, and run one clk_eq edge early if it is high, because the
clk_eq bypass mux then passes a rising edge as it switches back. In the scan exit revision of release 1.2 the reset
synchronizers are released on the first falling edge of the clk_eq pin after the fall, so the restart is the same at
both levels of clk_eq and with clk_eq stopped, and no synchronizer release meets the mux's edge.

The chip may also pull ``rst_n`` low before step 3 and release it after ``scan_mode`` has fallen. The dividers then stay
held through the exit. In the scan exit revision ``rst_n`` must then stay low for at least one running clk_eq cycle
after the fall, which step 4's pulse does by itself. A release sooner than that starts the dividers one clk_eq edge
after the neighbours'. The interface specification gives the edges of each exit (section Reset, Leaving scan mode).

``clk_eq`` may keep running during the session. Divider and synchronizer flops are on no chain. The scan data ports have
3 ns each way against ``scan_clk`` in shift, and the functional ports are timed against ``scan_clk`` with the same 3 ns
while the tester drives them. Each configuration's figures give the lengths of its chains, which ``make scan-sim``
prints.

Ports
=====

Each budget is the delay outside the block, counted from the mean clock arrival of the port's own domain registers.

=============================================================  ======  ========  =====================================
Ports                                                          Edge    Clock     Budget outside the block
=============================================================  ======  ========  =====================================
``smp_data[47:0]``, ``smp_valid``                              west    clk_h     input 800 ps
``out_data[31:0]``, ``out_valid``                              east    clk_h     output 890 ps
``out_ready``                                                  east    clk_h     input 890 ps
``pes_value[15:0]``, ``pes_wedge[8:0]``, ``pes_valid``         north   clk_q     input 1,950 ps
``cmd_data[31:0]``, ``cmd_valid``, ``sts_ready``               north   clk_q     input 1,420 ps
``cmd_ready``, ``sts_data[31:0]``, ``sts_valid``               north   clk_q     output 1,420 ps
``rst_n``                                                      south   clk_eq    input 444 ps (release)
``div_phase[1:0]``                                             south   clk_eq    output 444 ps
``scan_in[7:0]``, ``scan_out[7:0]``                            south   scan_clk  3 ns each way, shift only
``clk_eq``, ``scan_clk``, ``scan_mode``, ``scan_en``           south             clocks, static test controls
=============================================================  ======  ========  =====================================

The block is timed with every input driven by a BUFx2_ASAP7_75t_L and every output loaded with 5 fF. A weaker driver or
a larger load must be rechecked at chip level. ``scan_mode`` and ``scan_en`` are static in functional operation (both
low).

Power
=====

The supply pins are the block's VDD and VSS straps on M8 and M9. Inside, the grid runs from those straps through an M5
and M6 mesh, which also strikes the SRAMs' M4 supply stripes, down to the followpin rails. Signal routing stays on M1
to M7.

The block holds its static IR drop to 3% of the supply on each rail, measured from its M8 and M9 pins. The chip grid's
drop up to those pins adds to it, so the chip must keep its own share within the chip-level limit. The drop analysis
takes the SRAMs at 9 mW per fakeram7_256x256 (seven, 63 mW), 5 mW per fakeram7_64x256 (two, 10 mW) and 2 mW for the
fakeram_256x64, which is 75 mW of SRAM power in all. These are the specification's figures for SRAMs reading every
cycle. The memory derivative takes 4.5 mW per fakeram_256x128 (fourteen, 63 mW) in place of the 256x256 macros, the
same 75 mW in all.

Hand-off
========

The block is handed over as its routed database, GDS, LEF, Liberty, netlist, SPEF and constraints for both modes (func
and shift). From release 1.2 they are the views of the scan exit revision: ``make handoff`` writes them from its routed
layout into build/rre-scan-exit/handoff (build/rre-1g25-scan-exit/handoff with ``GRADE=1g25``), and ``make
handoff-check`` reads each one back with a tool other than its writer (the hand-off record in runs/ gives what was
compared). With them come the measured pin insertion delays and the crossing table of its configuration above. The SRAM
timing in these views rests on the kit's typical view with a 10% derate, so figures that depend on it are estimates.

============================  ==============================================================================
View                          Contents
============================  ==============================================================================
rre.odb, rre.def, rre.gds     the routed layout (the SRAMs stay abstract in the GDS)
rre.lef                       abstract: die outline, pins on the edges of the port table, every used layer
                              blocked over the die
rre_func_SS.lib, _FF.lib      timing models of func mode, one corner each
rre_shift_SS.lib, _FF.lib     timing models of shift mode
rre.v, rre_physical.v         netlist without and with fill, decap and tap cells
rre_SS.spef, rre_FF.spef      parasitics of the routed layout
rre_func.sdc, rre_shift.sdc   the constraints of each mode as the timer reads them on the routed layout
============================  ==============================================================================

A top that uses the Liberty models must note three things. The models leave the 5% OCV derate out of their arcs, so
the top must time them under the same 5% late and early derate on cell and net delays that the block uses. Every arc
of the func model is given against ``clk_eq``, also for the clk_h and clk_q ports, because those clocks are made inside
the block, so the top needs multicycle paths of 2 and 4 on those ports, with ``div_phase`` giving the phase. And the
abstract blocks every routing layer over the whole die, so the top routes nothing across the block.

Committed views of revision B
=============================

Revision B of release 1.8 is the memory derivative at both grades with the rail count patches synthesized from the
start, ``m128b`` at 1.125 GHz and ``m128b-1g25`` at 1.25 GHz (build folders build/rre-m128b and build/rre-m128b-1g25,
judged by signoff/rre-m128b.toml and signoff/rre-m128b-1g25.toml). Its LEF abstract and its four Liberty models are
committed, one folder for each grade, so that a top can take them from a checkout without running the layout.

=================================  ==================================================================================
File                               Contents
=================================  ==================================================================================
views/rre-m128b/rre.lef            abstract of the block (CLASS BLOCK): the 300.24 x 150.12 um outline, the shapes of
                                   the 200 signal pins (M4 on the west and east edges, M5 on the north and south),
                                   VDD and VSS straps on M8 and M9, and M1 to M9 and the threshold layers blocked over
                                   the whole die
views/rre-m128b/rre_func_SS.lib    func mode at SS (0.63 V, 100 C)
views/rre-m128b/rre_func_FF.lib    func mode at FF (0.77 V, 0 C)
views/rre-m128b/rre_shift_SS.lib   shift mode at SS
views/rre-m128b/rre_shift_FF.lib   shift mode at FF
=================================  ==================================================================================

views/rre-m128b-1g25/ holds the same five files for the faster grade. Each Liberty model is one cell, ``rre``, with the
capacitance of every pin and the arcs below, in ps and fF. The functional inputs are ``smp_*``, ``out_ready``,
``pes_*``, ``cmd_data``, ``cmd_valid``, ``sts_ready`` and ``rst_n``, and the functional outputs ``out_data``,
``out_valid``, ``cmd_ready``, ``sts_*`` and ``div_phase``. Setup and hold are tables over the clock's and the data pin's
transition, and clock-to-output over the clock's transition and the output load. Every output has a late and an early
clock-to-output group, and the early one is the group with an ``sdf_cond``, as the model's own comment says.

======================  ==============================================  ==============================================
Pins                    func model                                      shift model
======================  ==============================================  ==============================================
functional inputs       setup and hold against the rising edge of       setup and hold against the rising edge of
                        ``clk_eq``                                      ``scan_clk``
functional outputs      clock-to-output from ``clk_eq``                 clock-to-output from ``scan_clk``
``scan_in``             no arc                                          setup and hold against ``scan_clk``
``scan_out``            clock-to-output from ``clk_eq``                 clock-to-output from ``scan_clk``
``clk_eq``              earliest and latest insertion to the block's    as in func
                        clock pins on both edges, minimum pulse width
                        and minimum period
``scan_clk``            no arc                                          earliest and latest insertion, minimum pulse
                                                                        width and minimum period
``scan_mode``           no arc                                          no arc
``scan_en``             no arc                                          no arc
======================  ==============================================  ==============================================

What the section Hand-off says of the models holds for these too: the 5% derate is left out of the arcs, and the func
arcs of the clk_h and clk_q ports are given against ``clk_eq``.

``make views DERIVATIVE=m128b`` (or ``m128b-1g25``) writes the views of ``make handoff`` into the build folder's
views/ with the writer's first line replaced by two comment lines of scripts/handoff_views.py. These name the block,
the view's mode and corner, the generator and the configuration, and nothing that changes from one build to the next,
so a rebuild from a later commit compares equal, and the sign-off record gives the commit that the views were built
from. The script fails, and writes nothing, on a view that does not start with the writer's line, that is cut short,
or that carries a date, a path, a hash or the name of a tool anywhere in its body. ``make views-update`` copies the
built views over the committed folder. ``make signoff`` writes them before the sign-off run, and its rebuilt check
compares each committed view with the one just built: the LEF must be equal, and the Liberty figures within 1% or
0.5 ps.

The GDS, the DEF, the SPEF of both corners, both netlists and the routed database stay build outputs of ``make
handoff``, and the sign-off run record gives their checksums. The hand-off constraints of both modes are written from
constraints/ by ``make handoff``, as for every other layout.

Figures of revision B
---------------------

.. include:: tables/rre-m128b.rst

.. include:: tables/rre-m128b-1g25.rst

Stuck-at test of revision B
===========================

Release 1.9 adds stuck-at patterns for both grades of revision B, committed beside the views as
views/rre-m128b/rre_patterns.txt.gz and views/rre-m128b-1g25/rre_patterns.txt.gz. The interface specification gives the
session, what the block does in capture and the file's format (section Scan test). A scan session for these patterns
runs as the section Scan sessions above says, with these pins:

=============  ===========================================================================================
Pin            During the session
=============  ===========================================================================================
``scan_mode``  1 from before the first edge to after the last
``clk_eq``     0, so that the dividers do not move (the patterns assume it)
``rst_n``      1
``scan_en``    1 for load and unload, 0 for the capture edge, changed only while scan_clk is low
``scan_clk``   up to 100 MHz, one capture edge a pattern
inputs         the file's ``force`` values from the start of each load to the capture edge
=============  ===========================================================================================

``scan_en`` reaches its last scan cell 1.18 ns after it changes at SS (1.50 ns at 1.25 GHz, the figures of revision B
below), so at 100 MHz it is changed at the falling scan_clk edge before the capture edge and at the falling edge after
it. After the session the chip pulses ``rst_n`` (step 4 of Scan sessions), and the SRAM contents are undefined.

==========================  =====================================  =====================================
Figure                      ``m128b``                              ``m128b-1g25``
==========================  =====================================  =====================================
Chains                      961, 1,002 (four), 1,003 (two), 939    the same
Patterns                    399                                    373
Tester cycles at 100 MHz    403,605 (4.04 ms)                      377,501 (3.78 ms)
Test coverage               90.07%                                 90.48%
Outside the SRAM shadow     94.81% (aim 95%)                       94.85% (aim 95%)
Fault coverage              85.12%                                 85.79%
==========================  =====================================  =====================================

The coverages are over collapsed stuck-at faults of the routed netlist (runs/stuck_at.rst gives the uncollapsed ones,
the classes and the units). Each file is for its own grade's netlist only: its header carries the configuration and
the checksum of the routed netlist, and the two grades' chains differ. The cycles count the chain test (2L), each
pattern's load and capture (L + 1) and the last unload (L).

The patterns do not test the north port. In capture the cleared synchronizers hold the clk_h and clk_q domain resets,
which force ``cmd_ready``, ``sts_valid`` and ``out_valid`` to 0, so ``cmd_data``, ``cmd_valid``, ``pes_*`` and
``sts_ready`` reach no scan cell, and those three outputs are strobed only at 0. The chip's test plan must cover that
interconnect some other way. The SRAMs are not tested by the patterns either, and the logic seen only through them
(the SRAM shadow) is counted apart.
