Power recovery on the compact derivative (release 1.4)
======================================================

Release 1.3's compact derivative drew 122.0 mW on the bench's workload at TT (run C3). Release 1.4 takes it to
88.94 mW with two measures of the plan (section Power), clock gates before the ten SRAM clock pins and clock
gates on 3,524 register bits that hold for many cycles, on the same outline and with every target of release 1.3
held. From commit 4c6453e and an empty build folder, ``make signoff DERIVATIVE=compact SIGNOFF_ARGS=--record`` gave
SIGNOFF PASS for ``rre-compact`` with its power goal of at most 100 mW met and every project check passing (run P5).

Every power figure below is the sign-off command's power check: the workload's run on the routed netlist, its
activity on the extracted parasitics at TT, and the specification's SRAM figures added (75 mW for the ten SRAMs).
``scripts/power_table.py`` sums the check's instance report by kind and by unit. It charges an SRAM's clock pin the
energy of its Liberty view's clock pin (1.345 pJ an edge) on each toggle of the workload's activity, and counts the
rest of the SRAM's row as data pins and leakage.

Runs
----

=====  ==========  ====================================================  ======================================
Run    Commit      What                                                  Result
=====  ==========  ====================================================  ======================================
C3     17937f1     release 1.3's sign-off, the baseline                  122.0 mW
P1     8acb511     ``compact-sram``: SRAM clock gates only, routed,      94.83 mW
                   power check alone
P2a    (before     ``compact``: first layout with every gate             the workload failed on the routed
       8acb511)                                                          netlist, not counted
P2     8acb511     ``compact``: every gate, routed, power check alone    88.77 mW
P3     a490f93     ``compact`` sign-off, stopped when the disk filled    not counted
P4     a588eaf     ``compact`` sign-off, chains grouped by gate, SRAM    SIGNOFF FAIL: hold -1.0 ps (shift, FF),
                   gate delay 53 ps                                      slew on 3 pins; 88.86 mW
P5     4c6453e     ``compact`` sign-off, shift timed with open gates in  SIGNOFF PASS, 88.94 mW
                   the layout, ECO guards
=====  ==========  ====================================================  ======================================

P1 and P2 were built side by side from the same flow, at 4 threads, and judged with ``signoff run
signoff/rre-compact.toml --only power`` (P1 with ``-D build=build/rre-compact-sram``), each with its own output folder.
The same P1 layout was also built before the flow's fix for P2a and gave the same 94.83 mW.

P2a fed the clock gates of sample banks 3 and 4 from the gated branch of the lane taps, because the stage that hangs
an SRAM clock on the register tree took its feeds from every net of the tree, gated branches included. Those SRAMs were
then clocked only when the lanes loaded their taps, and the power check's workload failed on the routed netlist (3,513
of 9,216 beats wrong in a four-state run of the same netlist). The stage now takes feeds from the free tree only and
stops if an SRAM is clocked through any gate but its own. Run on the old flow, it stopped at bank 4.

P4 failed two checks. Hold in shift at FF missed by 0.97 ps at bank 0's write data, launched by the capture unit's
word register, and three pins were up to 26 ps over the 320 ps slew limit. The layout's own timer saw neither. A clock
gate whose test enable is held at 1 passes no rising edge in that timer, so with ``scan_en`` held high in shift it left
every SRAM and register behind a gate untimed in shift, and repair never saw those paths. The layout now holds the
scan flops' own enables at 1 in shift and leaves the gates' test enables free (``shift_gates_open``), and the ECO
repairs hold under 5 ps and slews over 290 ps (``eco_hold_guard``, ``eco_slew_limit``), since the sign-off command's
extraction gave up to 8% more slew than the layout's. P4 passed every other check with 88.86 mW.

Each measure
------------

==============================================  ========  ==========  ==========  ==========
Power in mW on the workload at TT               C3        P1          P2          P5
                                                          SRAM gates  all gates   all gates
==============================================  ========  ==========  ==========  ==========
SRAM figure of the specification (macro_mw)     75.00     75.00       75.00       75.00
SRAM clock pins                                 27.99     0.75        0.75        0.75
SRAM data pins and leakage                      1.37      1.33        1.33        1.33
registers                                       9.95      9.97        5.51        5.58
clock tree buffers and muxes                    4.02      4.12        2.53        2.60
clock gates                                     0.00      0.01        0.03        0.03
combinational cells                             2.65      2.68        2.61        2.68
hold buffers                                    0.17      0.19        0.28        0.20
repair and port buffers                         0.82      0.79        0.72        0.78
total                                           121.98    94.83       88.77       88.94
==============================================  ========  ==========  ==========  ==========

The SRAM gates saved 27.15 mW, as the plan expected (27.3 mW). Each sample bank's clock now toggles at 17.6 MHz
(0.047 mW), each tap bank's at 42.6 MHz (0.115 mW) and the runout macro's at 69.6 MHz (0.187 mW), against 1,125 and
281 MHz before. The register gates saved 6.06 mW more, against about 5 mW expected: 4.46 mW of register clock power
and 1.59 mW of the tree, whose gated branches are idle most of the time. The tree's own measure of the plan, smaller
buffers, was not tried, since the goal was met.

==============================  ========  ========  ========  ========
Unit, mW (without the 75 mW)    C3        P1        P2        P5
==============================  ========  ========  ========  ========
sample buffer                   25.90     4.93      1.63      1.65
interpolator                    9.11      3.36      1.91      1.96
equalizer                       6.76      6.81      6.07      6.12
position model                  1.35      0.78      0.79      0.80
window                          1.20      1.26      0.86      0.90
capture                         0.96      0.99      1.01      1.01
output                          0.77      0.78      0.75      0.75
registers and sector control    0.49      0.44      0.28      0.28
packet                          0.29      0.30      0.29      0.31
clocks and resets               0.17      0.17      0.17      0.17
==============================  ========  ========  ========  ========

The equalizer is now the largest unit, mostly its free-running pipeline of about 1,300 bits, which the plan leaves
for a later release.

What each measure cost, on the flow of P1 and P2 (the layout's own figures, slack in ps at SS):

======================================  ==========  ==========  ==========
Figure                                  C3          P1          P2
======================================  ==========  ==========  ==========
Synthesized cells                       37,103      37,080      31,293
Placed cells                            44,795      45,091      40,850
Cell area, um2                          6,699       6,752       6,384
Hold buffers                            3,109       3,612       5,503
Clock tree buffers (clkbuf)             313         333         529
SLVT share                              5.9%        6.5%        8.8%
clk_eq setup after global route         +35.3       +40.4       +34.4
clk_eq setup, final stage               +36.3       +45.9       +39.5
Insertion, clk_eq, routed, SS           316         323         342
Skew, clk_eq, routed, SS                60.3        53.0        49.9
Overflow at global route                2           4           1
======================================  ==========  ==========  ==========

The SRAM gates cost 503 hold buffers, because their delay (53 ps, not the 35 ps of the first flow) brought the SRAM
clocks late against their target, and their inputs' hold got harder. The register gates took about 5,800 cells out of
synthesis (their hold multiplexers) but brought 1,891 more hold buffers, because the chains, stitched by location,
joined flops on different gated branches that share only the root. From P4 on, the flops behind one gate follow each
other on their chain (``scan_gate_groups``) and the gate delay is 53 ps, which brought the hold buffers back to
3,525 in P5.

Sign-off
--------

C3 against P5, from the sign-off report and the project's checks:

==============================================  ============================  ============================
Figure                                          C3 (release 1.3)              P5 (release 1.4)
==============================================  ============================  ============================
Power on the workload, TT                       121.98 mW                     88.94 mW
internal, switching, leakage                    39.94, 5.69, 1.35 mW          8.24, 4.31, 1.39 mW
clock, sequential, combinational, macro         4.02, 9.95, 3.65, 104.36 mW   2.62, 5.58, 3.67, 77.07 mW
Setup, worst over modes and corners             +42.9 ps (func SS)            +54.4 ps (func SS)
Hold, worst over modes and corners              +4.0 ps (shift FF)            +9.5 ps (func and shift FF)
Insertion, every sink, tree and routed, SS      344 and 316 ps                392 and 362 ps (clk_h)
Skew within each domain, tree and routed        50.7 and 60.3 ps              57.1 and 53.0 ps
Skew across crossings, tree and routed          56.2 and 59.1 ps              77.9 and 71.9 ps
Crossing slack, worst                           +13.3 ps (hold, FF)           +19.9 ps (hold, FF)
SLVT share                                      5.9%                          13.4%
Static IR drop, VDD and VSS                     1.28%, 0.94%                  1.11%, 0.68%
Synthesized cells, placed cells                 37,103, 44,795                31,283, 39,170
Cell area                                       6,699 um2                     6,268 um2
Clock gates                                     3                             30 (27 new)
Wire length                                     517 mm                        465 mm
Sector cycles                                   18,432                        18,432
Mutants caught, all and control                 29 of 30, 20 of 20            29 of 30, 20 of 20
Coverage, lines and branches                    99.6%, 99.4%                  99.6%, 99.4%
make signoff, wall time                         27 min                        21 min
==============================================  ============================  ============================

From the sign-off command's output of P5:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 126 s
   PASS  power        3 of 3 items passed, 562 s
   PASS  ir           2 of 2 items passed, 762 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=88.943 period_ns=0.889 setup_slack_ns=0.054353 hold_slack_ns=0.009495 ...
   SIGNOFF PASS rre-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   power total pass 88.94 mW on the run test=workload, mode func, corner TT
   goals power_mw pass 88.943 (at most 100)
   ir drop/VDD pass 1.1087 % (at most 3), 7.76 mV at clock_u_tap_interp_u_even_u_macro_feed (175.203, 7.83)
   ir drop/VSS pass 0.67714 % (at most 3), 4.74 mV at u_sample_buffer.g_bank[1].u_sram.u_macro (64.035, 44.28)

and of its project checks:

.. code-block:: text

   tree slow    clk_h to clk_eq: 1770 register pairs, worst launch less capture   77.9 ps (u_capture.word_slots[207]$_DFF_P_/CLK to u_sample_buffer.g_bank[5].u_sram.u_macro/clk)
   clock_report: PASS
   crossing_table: PASS
   SL     5268   13.4%
   vt_share: PASS
   utilization 69.1% (standard cells, taps and macros over the core)
   utilization: PASS
   PASS scan-sim: 8 chains shifted through, 1062 scan_clk cycles
   gate-mutants: PASS, 36 of 41 mutants caught, 0 failures, 7 runs each

The worst paths of P5 at SS in func: setup +54.4 ps from ``u_window.window[61]`` to a product register of the
equalizer's lane 0, then +55.2 ps from the capture unit's ``word_slots[150]`` (clk_h) to bank 5's write data, the
crossing into the sample SRAMs. Hold is +9.5 ps at FF in both modes, on a scan path between two registers of
``u_regs.last_length``; at the gated SRAMs' inputs in shift at FF it is +13.4 ps (bank 0's write data), where P4 had
missed by 1.0 ps.

P5's eight chains hold the same 7,882 registers as C3's, by name, the 3,524 gated ones included (only their synthesis
kind changes, from a register with an enable to a plain one), and the scan shift simulation passed through every chain
on its placed netlist.

The clock gates and their enables, at SS in func (clock-gating checks of the sign-off timer):

==============================================  ==========================================  ==========  ========
Gate                                            Enable starts at                            Setup, SS   Bits
==============================================  ==========================================  ==========  ========
sample bank SRAM gates (7)                      ``u_sample_buffer.rd_bank``                 158 to 332  macro
tap bank SRAM gates (2)                         ``u_tap_interp.stage[2]``, the grid write   296, 307    macro
runout SRAM gate                                ``u_position_model.update_valid``           2,868       macro
sample read registers (7)                       each bank's ``read_done``                   496 to 602  252 each
tap read registers (2)                          each bank's ``read_done``                   373, 496    252 each
lane taps (2)                                   ``u_equalizer.block_pair``                  175         240 each
lane gains (2)                                  ``u_equalizer.gain_delay[3]``               262         12 each
next taps                                       ``u_tap_interp.stage[6]``                   377         252
current word                                    ``u_window.position``                       275         252
window                                          ``u_window.position``                       290         156
sector fields                                   ``u_position_model.queue_count`` (idle)     243         92
==============================================  ==========================================  ==========  ========

The worst enable hold at FF is +94 ps. The tap banks' gate enables also start at the packet unit's grid write on clk_q
(``header_field``), +309 ps at SS, which the crossing table lists.

.. image:: pictures/power_domains.png
   :width: 700

The signed-off layout (P5) by clock domain, with the clock gates in yellow: the ten SRAM gates stand beside their
SRAMs' clock pins (the sample banks' at the south edge, the tap and runout banks' at the north), and the 20 register
gates with the three of release 1.2 stand in the clock root column at the south gap.

Gate mutants
------------

``make gate-mutants DERIVATIVE=compact`` (part of the derivative's sign-off target and of CI) mutates each gate's
enable and runs the bench's seven tests on each mutant after a control run. A closed, partial, late or early enable
must be caught. An enable stuck open only costs power at an SRAM gate, while a register gate has no hold multiplexer
behind it, so there an open enable is a fault of function. On P5's RTL all 30 closing mutants were caught. Of the 11
open mutants, six change function and were caught (sample read registers, lane taps, lane gains, current word,
window, sector fields). Five survive: the three SRAM gates' (power only), the next-taps gate's, which no input can
tell apart since the blend's inputs hold while ``next_valid`` is high, and the tap banks' read registers'. That last
one is not harmless: a grid write that lands in stage 3 or 4 of a blend, into the bank that holds the lower point,
would replace the held word. In the angles run only one of 140 grid writes landed at stage 4, and it went to the other
bank. The bench is a locked file, so this gap stays listed. Each mutant changes a wrapper and so acts on every
instance, and no mutant touches a test enable. The test was seen to fail on a closing mutant listed as power only,
on a broken control run, on RTL built without the gates (all 30 closing mutants survive) and on release 1.3's RTL (a
gate not found).

The sign-off command's own mutants (30 drawn over all modules and 20 in control logic) gave 29 of 30, 20 of 20 on the
derivative's RTL.

Release 1.2's configurations
----------------------------

Without the define the RTL is release 1.2's. Synthesized from commit 59f1b67, the netlists of ``rre``, ``rre-1g25``
and of both scan exit revisions are byte-identical to those of release 1.3's builds (runs S5 to S8). The flow changes
of this release act only through settings that the compact derivative sets, and from commit 4c6453e both grades'
bases were built again through every stage at 4 threads: their global route, routed and final DEFs are byte-identical
to those of runs S5 and S6, and the scan exit revisions' own scripts and constraints have not changed since 17937f1.
Their record rows stand, and they were not signed off again.

Open and noticed
----------------

* The tap banks' gate enables come through logic from the packet unit's grid write on clk_q, as their ``ce_in`` and
  ``we_in`` did before. Sign-off times them as clock-gating checks across clk_q to clk_eq, but the clock report's
  crossing pairs do not include gates, and the launch clock arrives about 83 ps after the gate's clock pin (design
  review, finding 41).
* The runout SRAM on clk_q cannot lead its registers by the planned 30 ps through its gate, even fed from the clk_q
  root net. It leads them by less, and its inputs take a few more hold buffers.
* The tap banks' read-register open mutant survives with a bench gap, and late mutants exist only for some gates.
* The equalizer's pipeline (about 2.7 mW of registers) and the interpolator's difference and step registers run free.
* A stage of the layout's ECO now repairs hold under 5 ps and slews over 290 ps on the compact derivative only. The
  base grades keep their settings and their signed-off layouts.

Release 1.5 closed the first and third items of this list: the tap banks' gates now open on clk_eq registers only and
the clock report takes every gate as a capture point, and the grid blend test catches the read-register open mutant,
with a late mutant for every gate and a test-enable mutant for each gate (runs/m128.rst). The runout SRAM's lead is
still short (design review, finding 47).
