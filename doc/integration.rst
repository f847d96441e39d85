=======================
rre integration notes
=======================

The block ``rre`` runs from one chip clock, clk_eq at 1.125 GHz or 1.25 GHz (the faster grade, section The 1.25 GHz
grade), and makes its own clk_h (divided by 2) and clk_q
(divided by 4) on the block. Its neighbours on the west and east ports run on clk_h and the servo and control side on
clk_q, so the chip must start every divider on these clocks on the same clk_eq edge. Everything else the chip provides
is ordinary: a reset, a scan clock and static test controls, the port drivers and loads, and supply on M8 and M9.

Clock pins
==========

``clk_eq`` and ``scan_clk`` enter at the south center of the block, next to ``scan_mode``, ``scan_en``, ``rst_n``,
``div_phase`` and the scan data ports. ``clk_eq`` comes from the chip PLL with a period of 0.889 ns (0.800 ns at the 1.25 GHz grade). ``scan_clk`` is at
most 100 MHz and is asynchronous to ``clk_eq``. It is used only while ``scan_mode`` is high.

Inside the block the insertion delay from the ``clk_eq`` pin to every flop and SRAM clock pin is at most 420 ps on all
three functional clocks, divider included, so that the block balances with its neighbours on clk_h. The measured pin
insertion delays, which the chip clock owner uses to balance the chip tree, are reported from the routed database by
``make clock_report``, which also writes every sink's figure. The table gives the routed layout of the sign-off run
recorded in the runs record, with late arrivals and the 5% derate.

========  ======  ==============================================================================
Clock     Corner  Insertion from the ``clk_eq`` pin (minimum, mean, maximum), run S3
========  ======  ==============================================================================
clk_eq    SS      261.4, 306.8, 310.9 ps
clk_h     SS      303.5, 313.2, 327.1 ps
clk_q     SS      281.4, 319.6, 325.0 ps
clk_eq    FF      159.1, 187.2, 191.4 ps
clk_h     FF      174.5, 188.6, 199.5 ps
clk_q     FF      166.2, 193.5, 195.9 ps
========  ======  ==============================================================================

These are the figures of the scan exit revision of release 1.2, whose clk_eq pin's net also carries the scan exit
register's clock inverter, which puts every sink about 6 ps later than on the base layout (runs/eco_scan_exit.rst).
The four divider registers are clocked from the ``clk_eq`` input buffer ahead of every tree, at 31.8 ps (SS) and
18.8 ps (FF) from the pin. They start the divided clocks and are not sinks of the clk_eq tree. The scan exit register
is clocked through an inverter from the same net, on the falling edge, at 44.1 ps (SS) and 24.6 ps (FF) from the pin's
falling edge. It is no sink of any tree either, and its only paths are the half-period recovery paths into the reset
synchronizers' clears.

Crossing slack
==============

Every crossing between clk_eq and a divided clock is a register-to-register path timed in one clk_eq period with
propagated clocks, apart from the scan exit register's paths into the clk_h and clk_q synchronizers, which start on a
falling edge and are the recovery checks of their clears. The table gives the worst setup and hold slack of each
crossing in func mode, on the routed layout of run S3 with the parasitics that the sign-off command extracted, at SS and FF with the 5% derate. ``make
crossing-table`` writes it, with the full path reports, from the routed database.

===============  =========  ========  =======  ========  =======
Crossing         Endpoints  SS setup  SS hold  FF setup  FF hold
===============  =========  ========  =======  ========  =======
clk_eq -> clk_h  54         350.9     64.4     390.6     32.9
clk_h -> clk_eq  1,768      128.7     65.9     418.5     10.5
clk_eq -> clk_q  99         308.6     61.2     350.1     21.4
clk_q -> clk_eq  668        194.1     82.3     526.2     26.5
===============  =========  ========  =======  ========  =======

The worst path of each figure runs between these registers (slack in ps):

===============  ======  =====  =====  ========================================  ========================================
Crossing         Corner  Check  Slack  Start register                            End register
===============  ======  =====  =====  ========================================  ========================================
clk_eq -> clk_h  SS      setup  350.9  scan exit register                        ``u_resets.u_sync_h.stage1_reg``
clk_eq -> clk_h  SS      hold   64.4   ``u_resets.release_h``                    ``u_resets.u_sync_h.stage1_reg``
clk_eq -> clk_h  FF      setup  390.6  scan exit register                        ``u_resets.u_sync_h.stage1_reg``
clk_eq -> clk_h  FF      hold   32.9   ``u_output.stage_data[24]``               ``u_output.in_data[24]``
clk_h -> clk_eq  SS      setup  128.7  ``u_capture.word_slots[116]``             ``u_sample_buffer.g_bank[6]`` SRAM
clk_h -> clk_eq  SS      hold   65.9   ``u_capture.word_slots[184]``             ``u_sample_buffer.g_bank[1]`` SRAM
clk_h -> clk_eq  FF      setup  418.5  ``u_capture.word_slots[183]``             ``u_sample_buffer.g_bank[6]`` SRAM
clk_h -> clk_eq  FF      hold   10.5   ``u_capture.word_slots[147]``             ``u_sample_buffer.g_bank[0]`` SRAM
clk_eq -> clk_q  SS      setup  308.6  scan exit register                        ``u_resets.u_sync_q.stage1_reg``
clk_eq -> clk_q  SS      hold   61.2   ``u_resets.release_q``                    ``u_resets.u_sync_q.stage1_reg``
clk_eq -> clk_q  FF      setup  350.1  scan exit register                        ``u_resets.u_sync_q.stage2_reg``
clk_eq -> clk_q  FF      hold   21.4   ``u_position_model.pop_return[2]``        ``u_position_model.credits_returned[2]``
clk_q -> clk_eq  SS      setup  194.1  ``u_position_model.return_even``          ``u_position_model.busy_eq``
clk_q -> clk_eq  SS      hold   82.3   ``u_packet.shift_rest[173]``              ``u_regs.sec_start_angle[13]``
clk_q -> clk_eq  FF      setup  526.2  ``u_position_model.return_even``          ``u_position_model.busy_eq``
clk_q -> clk_eq  FF      hold   26.5   ``u_packet.shift_top[18]``                ``u_tap_interp.u_odd`` SRAM
===============  ======  =====  =====  ========================================  ========================================

Paths that end at an SRAM rest on its typical-only view with a 10% derate, so those figures are estimates.

The 1.25 GHz grade
==================

The faster grade is the same RTL, die, macro places and pins, built with clk_eq at 0.800 ns (``make GRADE=1g25``,
build folder build/rre-1g25) and signed off by signoff/rre-1g25.toml, and its scan exit revision by
signoff/rre-1g25-scan-exit.toml (build/rre-1g25-scan-exit). The port budgets of the interface
specification stay the same in ps, and so do the setup uncertainties (3.3% of the faster periods). Its views come from
``make handoff GRADE=1g25``, and its layout is not the 1.125 GHz one: a top takes the views of the grade that it builds
with. The figures below are from the grade's scan exit revision, run S4 (runs/eco_scan_exit.rst), routed layout, late
arrivals with the 5% derate, as above.

========  ======  ==============================================================================
Clock     Corner  Insertion from the ``clk_eq`` pin (minimum, mean, maximum), run S4
========  ======  ==============================================================================
clk_eq    SS      280.5, 320.5, 325.3 ps
clk_h     SS      305.4, 315.4, 329.5 ps
clk_q     SS      278.7, 312.5, 331.6 ps
clk_eq    FF      166.1, 196.2, 201.1 ps
clk_h     FF      176.1, 189.2, 203.6 ps
clk_q     FF      165.0, 188.8, 201.7 ps
========  ======  ==============================================================================

The divider registers are at 31.4 ps (SS) and 18.7 ps (FF) from the pin, and the scan exit register at 42.7 ps
(SS) and 23.9 ps (FF) from its falling edge. Crossing slack at the grade, on the
parasitics that the sign-off command extracted (``make crossing-table GRADE=1g25``):

===============  =========  ========  =======  ========  =======
Crossing         Endpoints  SS setup  SS hold  FF setup  FF hold
===============  =========  ========  =======  ========  =======
clk_eq -> clk_h  54         281.4     54.4     330.3     26.7
clk_h -> clk_eq  1,768      123.3     77.9     363.9     19.8
clk_eq -> clk_q  99         325.8     43.6     336.3     22.1
clk_q -> clk_eq  668        293.3     85.9     512.2     27.9
===============  =========  ========  =======  ========  =======

===============  ======  =====  =====  ========================================  ========================================
Crossing         Corner  Check  Slack  Start register                            End register
===============  ======  =====  =====  ========================================  ========================================
clk_eq -> clk_h  SS      setup  281.4  scan exit register                        ``u_resets.u_sync_h.stage2_reg``
clk_eq -> clk_h  SS      hold   54.4   ``u_output.stage_data[11]``               ``u_output.in_data[11]``
clk_eq -> clk_h  FF      setup  330.3  scan exit register                        ``u_resets.u_sync_h.stage2_reg``
clk_eq -> clk_h  FF      hold   26.7   ``u_output.stage_data[12]``               ``u_output.in_data[12]``
clk_h -> clk_eq  SS      setup  123.3  ``u_capture.word_slots[191]``             ``u_sample_buffer.g_bank[6]`` SRAM
clk_h -> clk_eq  SS      hold   77.9   ``u_capture.word_slots[37]``              ``u_sample_buffer.g_bank[2]`` SRAM
clk_h -> clk_eq  FF      setup  363.9  ``u_capture.word_slots[211]``             ``u_sample_buffer.g_bank[6]`` SRAM
clk_h -> clk_eq  FF      hold   19.8   ``u_capture.word_slots[37]``              ``u_sample_buffer.g_bank[2]`` SRAM
clk_eq -> clk_q  SS      setup  325.8  scan exit register                        ``u_resets.u_sync_q.stage2_reg``
clk_eq -> clk_q  SS      hold   43.6   ``u_resets.release_q``                    ``u_resets.u_sync_q.stage1_reg``
clk_eq -> clk_q  FF      setup  336.3  scan exit register                        ``u_resets.u_sync_q.stage2_reg``
clk_eq -> clk_q  FF      hold   22.1   ``u_packet.grid_present``                 ``u_packet.grid_done_arrived``
clk_q -> clk_eq  SS      setup  293.3  ``u_packet.shift_rest[143]``              ``u_tap_interp.u_even`` SRAM
clk_q -> clk_eq  SS      hold   85.9   ``u_packet.shift_rest[173]``              ``u_regs.sec_start_angle[13]``
clk_q -> clk_eq  FF      setup  512.2  ``u_packet.shift_rest[143]``              ``u_tap_interp.u_even`` SRAM
clk_q -> clk_eq  FF      hold   27.9   ``u_packet.shift_rest[160]``              ``u_tap_interp.u_odd`` SRAM
===============  ======  =====  =====  ========================================  ========================================

The compact derivative
======================

The compact derivative (release 1.3) is release 1.2's function, the scan exit revision, laid out in full on a smaller
die at 1.125 GHz (``make DERIVATIVE=compact``, build folder build/rre-compact, signed off by signoff/rre-compact.toml).
Its ports, budgets, clocks, reset and scan sessions are those of the scan exit revision, and everything in this
document holds for it, except the outline, the pin positions, the insertion delays, the crossing slack and the power
below. Its layout is not release 1.2's: a top takes the views of the layout that it builds with, from ``make handoff
DERIVATIVE=compact`` (build/rre-compact/handoff).

Since release 1.4 the derivative carries clock gates before its ten SRAM clock pins and on 3,524 register bits that
hold for many cycles (plan, section Power). Nothing changes at the ports. Every gate opens while ``scan_en`` is high,
so scan shift clocks every flop and every SRAM as before, and the SRAMs lose their contents in a scan session as
before. The insertion delays and the crossing slack below are those of the gated layout, measured through the gates.
On the bench's workload at TT the block draws 88.9 mW against 122.0 mW in release 1.3, of which 75 mW is the
specification's SRAM figure for the drop analysis. Release 1.3's layout, built from its commit (README), keeps its own
views and figures (run C3).

The die is 300.24 x 150.12 um (45,072 um2), 2:1, with the core 2.16 um inside every edge. The pins stay on the edges
of the port table, within these spans of the die (um, measured from its lower left corner):

=====  ===============================================  =====  ==========================================
Edge   Ports                                            Layer  Pin centres
=====  ===============================================  =====  ==========================================
west   ``smp_data``, ``smp_valid``                      M4     y 86.22 to 91.02 (region 86.16 to 147.96)
east   ``out_data``, ``out_valid``, ``out_ready``       M4     y 90.73 to 101.77 (region 86.16 to 147.96)
north  ``pes_*``, ``cmd_*``, ``sts_*``                  M5     x 199.88 to 243.28 (region 162.12 to 252.09)
south  clock, reset, ``div_phase`` and scan pins        M5     x 160.24 to 182.12 (region 160.16 to 182.16)
=====  ===============================================  =====  ==========================================

``clk_eq`` is at x 178.48 on the south edge, 28 um east of the middle of the die, beside ``scan_clk`` (179.72),
``rst_n`` (179.53) and ``scan_mode`` (179.63). The LEF abstract of the hand-off gives every pin's shape.

Insertion from the ``clk_eq`` pin on the routed layout of run P5 (runs/power.rst), late arrivals with the 5% derate,
through the clock gates where a sink has one:

========  ======  ==============================================================================
Clock     Corner  Insertion from the ``clk_eq`` pin (minimum, mean, maximum), run P5
========  ======  ==============================================================================
clk_eq    SS      290.0, 331.1, 343.0 ps
clk_h     SS      334.5, 345.1, 361.9 ps
clk_q     SS      319.3, 323.7, 331.4 ps
clk_eq    FF      167.6, 203.8, 214.7 ps
clk_h     FF      198.0, 207.4, 221.1 ps
clk_q     FF      183.8, 193.5, 198.5 ps
========  ======  ==============================================================================

The divider registers are at 30.9 ps (SS) and 18.5 ps (FF) from the pin, and the scan exit register, here an ordinary
register of the netlist placed with the root cells, at 45.6 ps (SS) and 25.4 ps (FF) from the pin's falling edge.
Crossing slack on the parasitics that the sign-off command extracted (``make crossing-table DERIVATIVE=compact``). A
clock gate's enable counts as a crossing where its logic starts on the other clock: the tap banks' gates take their
enables from the packet unit's grid write on clk_q.

===============  =========  ========  =======  ========  =======
Crossing         Endpoints  SS setup  SS hold  FF setup  FF hold
===============  =========  ========  =======  ========  =======
clk_eq -> clk_h  54         430.9     67.1     431.2     20.1
clk_h -> clk_eq  1,768      55.2      78.7     428.9     19.9
clk_eq -> clk_q  99         389.7     49.5     430.1     22.7
clk_q -> clk_eq  670        309.0     110.1    571.2     22.7
===============  =========  ========  =======  ========  =======

===============  ======  =====  =====  ========================================  ========================================
Crossing         Corner  Check  Slack  Start register                            End register
===============  ======  =====  =====  ========================================  ========================================
clk_eq -> clk_h  SS      setup  430.9  scan exit register                        ``u_resets.u_sync_h.stage2_reg``
clk_eq -> clk_h  SS      hold   67.1   ``u_output.stage_data[29]``               ``u_output.in_data[29]``
clk_eq -> clk_h  FF      setup  431.2  scan exit register                        ``u_resets.u_sync_h.stage2_reg``
clk_eq -> clk_h  FF      hold   20.1   ``u_resets.units_eq[0]``                  ``u_resets.capture_soft_h``
clk_h -> clk_eq  SS      setup  55.2   ``u_capture.word_slots[150]``             ``u_sample_buffer.g_bank[5]`` SRAM
clk_h -> clk_eq  SS      hold   78.7   ``u_capture.word_slots[145]``             ``u_sample_buffer.g_bank[0]`` SRAM
clk_h -> clk_eq  FF      setup  428.9  ``u_capture.word_slots[150]``             ``u_sample_buffer.g_bank[5]`` SRAM
clk_h -> clk_eq  FF      hold   19.9   ``u_capture.word_slots[109]``             ``u_sample_buffer.g_bank[0]`` SRAM
clk_eq -> clk_q  SS      setup  389.7  ``u_packet.rsp_present``                  ``u_packet.rsp_data_q[11]``
clk_eq -> clk_q  SS      hold   49.5   ``u_regs.sec_angle_step[1]``              ``u_position_model.angle_step[1]``
clk_eq -> clk_q  FF      setup  430.1  scan exit register                        ``u_resets.u_sync_q.stage2_reg``
clk_eq -> clk_q  FF      hold   22.7   ``u_regs.sec_angle_step[1]``              ``u_position_model.angle_step[1]``
clk_q -> clk_eq  SS      setup  309.0  ``u_packet.header_field[0]``              ``u_tap_interp.u_odd`` SRAM's clock gate
clk_q -> clk_eq  SS      hold   110.1  ``u_packet.shift_top[27]``                ``u_tap_interp.u_odd`` SRAM
clk_q -> clk_eq  FF      setup  571.2  ``u_packet.header_field[1]``              ``u_tap_interp.u_odd`` SRAM
clk_q -> clk_eq  FF      hold   22.7   ``u_packet.shift_rest[188]``              ``u_tap_interp.u_odd`` SRAM
===============  ======  =====  =====  ========================================  ========================================

Release 1.3's figures of this section (run C3) belong to that release's layout, built from its commit.

Reset
=====

``rst_n`` asserts asynchronously, and a low pulse of one running clk_eq cycle or more resets the whole block. Its release is
timed on clk_eq, with an input delay of at most 444 ps against the mean clk_eq arrival at the block's registers. The chip
must release ``rst_n`` from one clk_eq register that is shared by every block on these clocks, so that all dividers start
on the same clk_eq edge. The dividers leave reset on a fixed clk_eq edge after the release, and ``div_phase`` is the same
after every release.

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
while the tester drives them. The chains, stitched by location, have these lengths: chain 0 (clk_h) 958 flops,
chains 1 to 6 (clk_eq) 997 or 998 each, and chain 7 (clk_q) 939. ``make scan-sim`` prints them.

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
fakeram_256x64, which is 75 mW of SRAM power in all. These are the specification's figures for SRAMs reading every cycle.

Hand-off
========

The block is handed over as its routed database, GDS, LEF, Liberty, netlist, SPEF and constraints for both modes (func
and shift). From release 1.2 they are the views of the scan exit revision: ``make handoff`` writes them from its routed
layout into build/rre-scan-exit/handoff (build/rre-1g25-scan-exit/handoff with ``GRADE=1g25``), and ``make handoff-check`` reads
each one back with a tool other than its writer (the hand-off record in runs/ gives what was compared). With them come
the measured pin insertion delays and the crossing table above. The SRAM timing in these views rests on the kit's typical
view with a 10% derate, so figures that depend on it are estimates.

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
