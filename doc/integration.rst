=======================
rre integration notes
=======================

The block ``rre`` runs from one chip clock, clk_eq at 1.125 GHz (release 1.0) or 1.25 GHz (the faster grade of
release 1.1, section The 1.25 GHz grade), and makes its own clk_h (divided by 2) and clk_q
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
Clock     Corner  Insertion from the ``clk_eq`` pin (minimum, mean, maximum), run R7
========  ======  ==============================================================================
clk_eq    SS      269.8, 314.9, 320.6 ps
clk_h     SS      291.5, 301.7, 316.5 ps
clk_q     SS      291.2, 319.6, 325.5 ps
clk_eq    FF      161.6, 194.2, 200.7 ps
clk_h     FF      172.4, 183.1, 192.5 ps
clk_q     FF      171.8, 192.7, 197.1 ps
========  ======  ==============================================================================

The four divider registers are clocked from the ``clk_eq`` input buffer ahead of every tree, at 26.9 ps (SS) and
16.4 ps (FF) from the pin. They start the divided clocks and are not sinks of the clk_eq tree.

Crossing slack
==============

Every crossing between clk_eq and a divided clock is a register-to-register path timed in one clk_eq period with
propagated clocks. The table gives the worst setup and hold slack of each crossing in func mode, on the routed layout
of run R7 with the parasitics that the sign-off command extracted, at SS and FF with the 5% derate. ``make
crossing-table`` writes it, with the full path reports, from the routed database.

===============  =========  ========  =======  ========  =======
Crossing         Endpoints  SS setup  SS hold  FF setup  FF hold
===============  =========  ========  =======  ========  =======
clk_eq -> clk_h  52         459.2     27.8     643.5     21.8
clk_h -> clk_eq  1,768      155.4     62.1     445.9     25.8
clk_eq -> clk_q  97         370.0     54.6     567.9     24.0
clk_q -> clk_eq  668        206.9     86.5     536.5     19.3
===============  =========  ========  =======  ========  =======

The worst path of each figure runs between these registers (slack in ps):

===============  ======  =====  =====  ========================================  ========================================
Crossing         Corner  Check  Slack  Start register                            End register
===============  ======  =====  =====  ========================================  ========================================
clk_eq -> clk_h  SS      setup  459.2  ``u_regs.sec_length[14]``                 ``u_capture.beats_left[12]``
clk_eq -> clk_h  SS      hold   27.8   ``u_resets.release_h``                    ``u_resets.u_sync_h.stage1_reg``
clk_eq -> clk_h  FF      setup  643.5  ``u_regs.sec_length[14]``                 ``u_capture.beats_left[12]``
clk_eq -> clk_h  FF      hold   21.8   ``u_resets.release_h``                    ``u_resets.u_sync_h.stage1_reg``
clk_h -> clk_eq  SS      setup  155.4  ``u_capture.word_slots[181]``             ``u_sample_buffer.g_bank[6]`` SRAM
clk_h -> clk_eq  SS      hold   62.1   ``u_capture.word_slots[179]``             ``u_sample_buffer.g_bank[1]`` SRAM
clk_h -> clk_eq  FF      setup  445.9  ``u_capture.word_slots[150]``             ``u_sample_buffer.g_bank[6]`` SRAM
clk_h -> clk_eq  FF      hold   25.8   ``u_capture.word_slots[44]``              ``u_sample_buffer.g_bank[0]`` SRAM
clk_eq -> clk_q  SS      setup  370.0  ``u_packet.end_present``                  ``u_packet.end_was_tag[3]``
clk_eq -> clk_q  SS      hold   54.6   ``u_regs.sec_start_angle[4]``             ``u_position_model.angle[4]``
clk_eq -> clk_q  FF      setup  567.9  ``u_packet.end_present``                  ``u_packet.end_was_tag[3]``
clk_eq -> clk_q  FF      hold   24.0   ``u_regs.sec_start_angle[4]``             ``u_position_model.angle[4]``
clk_q -> clk_eq  SS      setup  206.9  ``u_position_model.return_even``          ``u_position_model.busy_eq``
clk_q -> clk_eq  SS      hold   86.5   ``u_packet.header_field[7]``              ``u_regs.sector_tag[7]``
clk_q -> clk_eq  FF      setup  536.5  ``u_position_model.return_even``          ``u_position_model.busy_eq``
clk_q -> clk_eq  FF      hold   19.3   ``u_packet.shift_rest[143]``              ``u_tap_interp.u_even`` SRAM
===============  ======  =====  =====  ========================================  ========================================

Paths that end at an SRAM rest on its typical-only view with a 10% derate, so those figures are estimates.

The 1.25 GHz grade
==================

The faster grade is the same RTL, die, macro places and pins, built with clk_eq at 0.800 ns (``make GRADE=1g25``,
build folder build/rre-1g25) and signed off by signoff/rre-1g25.toml. The port budgets of the interface
specification stay the same in ps, and so do the setup uncertainties (3.3% of the faster periods). Its views come from
``make handoff GRADE=1g25``, and its layout is not the 1.125 GHz one: a top takes the views of the grade that it builds
with. The figures below are from the grade's final sign-off run G4 (runs/grade_1g25.rst), routed layout, late
arrivals with the 5% derate, as above.

========  ======  ==============================================================================
Clock     Corner  Insertion from the ``clk_eq`` pin (minimum, mean, maximum), run G4
========  ======  ==============================================================================
clk_eq    SS      273.4, 315.3, 320.6 ps
clk_h     SS      299.0, 312.4, 333.1 ps
clk_q     SS      268.0, 303.5, 314.7 ps
clk_eq    FF      162.2, 192.6, 197.2 ps
clk_h     FF      176.7, 187.9, 203.9 ps
clk_q     FF      158.7, 184.5, 195.0 ps
========  ======  ==============================================================================

The divider registers are at 27.3 ps (SS) and 16.5 ps (FF) from the pin. Crossing slack at the grade, on the
parasitics that the sign-off command extracted (``make crossing-table GRADE=1g25``):

===============  =========  ========  =======  ========  =======
Crossing         Endpoints  SS setup  SS hold  FF setup  FF hold
===============  =========  ========  =======  ========  =======
clk_eq -> clk_h  52         407.5     73.7     565.4     37.8
clk_h -> clk_eq  1,768      138.4     71.8     354.1     14.3
clk_eq -> clk_q  97         331.3     53.8     510.3     21.2
clk_q -> clk_eq  668        286.9     82.3     510.6     23.1
===============  =========  ========  =======  ========  =======

===============  ======  =====  =====  ========================================  ========================================
Crossing         Corner  Check  Slack  Start register                            End register
===============  ======  =====  =====  ========================================  ========================================
clk_eq -> clk_h  SS      setup  407.5  ``u_regs.sec_length[12]``                 ``u_capture.beats_left[10]``
clk_eq -> clk_h  SS      hold   73.7   ``u_regs.cap_arm``                        ``u_capture.arm_h``
clk_eq -> clk_h  FF      setup  565.4  ``u_regs.sec_length[12]``                 ``u_capture.beats_left[10]``
clk_eq -> clk_h  FF      hold   37.8   ``u_output.stage_data[20]``               ``u_output.in_data[20]``
clk_h -> clk_eq  SS      setup  138.4  ``u_capture.word_slots[213]``             ``u_sample_buffer.g_bank[6]`` SRAM
clk_h -> clk_eq  SS      hold   71.8   ``u_capture.word_slots[45]``              ``u_sample_buffer.g_bank[2]`` SRAM
clk_h -> clk_eq  FF      setup  354.1  ``u_capture.word_slots[172]``             ``u_sample_buffer.g_bank[6]`` SRAM
clk_h -> clk_eq  FF      hold   14.3   ``u_capture.word_slots[45]``              ``u_sample_buffer.g_bank[2]`` SRAM
clk_eq -> clk_q  SS      setup  331.3  ``u_regs.sec_length[12]``                 ``u_position_model.blocks_left[7]``
clk_eq -> clk_q  SS      hold   53.8   ``u_regs.learn_shift[2]``                 ``u_position_model.learn_shift_q[2]``
clk_eq -> clk_q  FF      setup  510.3  ``u_regs.sec_length[12]``                 ``u_position_model.blocks_left[7]``
clk_eq -> clk_q  FF      hold   21.2   ``u_regs.learn_shift[2]``                 ``u_position_model.learn_shift_q[2]``
clk_q -> clk_eq  SS      setup  286.9  ``u_packet.header_field[0]``              ``u_tap_interp.u_odd`` SRAM
clk_q -> clk_eq  SS      hold   82.3   ``u_packet.shift_rest[166]``              ``u_regs.sec_start_angle[6]``
clk_q -> clk_eq  FF      setup  510.6  ``u_packet.header_field[0]``              ``u_tap_interp.u_even`` SRAM
clk_q -> clk_eq  FF      hold   23.1   ``u_packet.shift_rest[212]``              ``u_tap_interp.u_even`` SRAM
===============  ======  =====  =====  ========================================  ========================================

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
and shift). ``make handoff`` writes them from the routed layout into build/rre/handoff, and ``make handoff-check`` reads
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
