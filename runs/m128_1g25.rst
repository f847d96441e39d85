The memory derivative at 1.25 GHz (release 1.6)
===============================================

Release 1.6 lays the memory derivative ``m128`` out at the faster grade: clk_eq at 0.800 ns, clk_h at 1.600 ns and
clk_q at 3.200 ns, on release 1.5's RTL, compact's outline and m128's floorplan A, with every other target unchanged.
The configuration is ``m128-1g25`` (``make signoff DERIVATIVE=m128-1g25``, build folder build/rre-m128-1g25), judged
by signoff/rre-m128-1g25.toml, which includes the grade's locked limits (the SRAM power table scaled by 1.25 / 1.125)
and sets a power goal of 111 mW. Synthesis reads the grade, so the netlist is the grade's own (32,276 cells against
m128's 31,316).

Runs
----

=====  ==========  ====================================================  ========================================
Run    Commit      What                                                  Result
=====  ==========  ====================================================  ========================================
F1     cb779e3     m128's flow and settings at 0.800 ns, unchanged,      +28.8 ps at global route; at sign-off
       and the     through global route, then in full with the           +9.1 ps setup, +7.1 ps hold, FAIL:
       grade's     sign-off command                                      electrical (``rst_n`` port buffer)
       entry
F2     020347c     F1 with the grade's two settings, in full             +47.7 ps at global route; every check
                                                                         passed but record (no rows yet), +45.9
                                                                         ps setup, +9.7 ps hold, 100.17 mW
F3     4a5f053     ``make signoff DERIVATIVE=m128-1g25 --record``,       SIGNOFF PASS, every project check
                   clean checkout, empty build folder                    passed; layout of F2 (DEF byte-identical)
=====  ==========  ====================================================  ========================================

F1 and F2 were built in the working copy at 8 threads with 8 sign-off jobs: F1 in the flow of commit cb779e3 with the
grade's derivative entry and configuration of 020347c but m128's settings, F2 in the flow as 020347c commits it. F3
ran from a clean checkout of 4a5f053 with an empty build folder at 8 threads and 8 jobs and took 26.6 minutes, beside
builds of release 1.5's configurations at 4 threads. ``--release`` and the hand-off views ran on F3's build folder
from commit 4ba41c5, which adds its record rows.

First run at 0.800 ns and its causes
------------------------------------

F1 ran m128's flow unchanged, with repair aiming 25 ps past zero as on m128. At placement (``scripts/unit_paths.tcl``
on the placed DEF, estimated wires, ideal clocks) every class met, the interpolator's tap steps and the equalizer's
lanes being the closest:

======================================  ==============================  ==============================
Path class at placement, slack in ps    F1                              F2
======================================  ==============================  ==============================
capture to sample SRAM write            (a)                             +166.8
sample SRAM read                        +446.0                          +448.6
sample buffer to window                 +183.1                          +134.3
window to lane product                  +34.6                           +37.3
lane product to sums                    +28.8                           +27.1
tap bus, interpolator to equalizer      +291.6                          +272.5
tap SRAM read to blend                  +494.4                          +494.3
within the interpolator                 +24.7                           +35.0
offset, position model to interpolator  +337.2                          +291.1
clock gate enables                      +246.0                          +252.9
clk_eq, clk_h, clk_q worst              +24.7, +374.2, +433.3           +27.1, +347.3, +439.0
crossings clk_h, clk_q into clk_eq      +138.7, +79.6                   +166.8, +82.5
ports smp, out_ready, out, rst_n        +380.7, +374.2, +430.1, +212.9  +374.4, +390.5, +347.3, +215.0
======================================  ==============================  ==============================

(a) The script gained the capture class after F1 was read.

No endpoint failed at placement, and TNS was zero on every clock. After the tree 82 clk_eq endpoints failed before
repair (the sum trees of the equalizer's lanes and the tap steps), and repair brought clk_eq to +1.2 ps at the tree
and to +28.8 ps after global routing (clk_h +271.7, clk_q +337.3 ps, hold +10.0 ps at FF in both modes, overflow 1
track, 39,883 cells, SLVT 11.8%). That met the rule for routing, so F1 was routed and signed off. Sign-off failed on one
item and showed the causes:

* Setup was +9.1 ps, on a class that the flow's estimate had not put first: the capture registers' write data into
  the far sample banks. One ``u_capture.word_slots`` bit drives the same write data pin of all seven banks, from bank 0
  beside the west pins to bank 6 at the east end, about 250 um away. The worst path carried five hold buffers (147 ps
  at SS) ahead of the fanout::

    u_capture.word_slots[26]$_DFF_P_/QN (SDFHx4)          0.3934
    hold6883 .. hold6886, hold9160 (BUFx2/BUFx4)          0.5404
    _37821_/Y (INVx1), rebuffer1925, load_slew9555/9556   0.9700
    u_sample_buffer.g_bank[6].u_sram.g_half[0].u_half.u_macro/wd_in[26]   0.9902
    data required 0.9993                                   slack 0.0091 (clk_h to clk_eq, SS)

  Those buffers serve the near bank. With them taken out, the flow's timer read -26.9 ps of hold at bank 0's
  ``wd_in[26]`` in shift at FF (the SRAM's hold time is 50 ps and its gated clock comes about 25 ps after the capture
  register's), while bank 6's pin had over 200 ps of hold slack. Hold repair had put the delay on the trunk, so every
  bank carried it. m128 at 1.125 GHz has the same buffers on the same trunk and absorbed them in its longer period.
* Hold was +7.1 ps in shift at FF, at bank 1's ``wd_in[36]`` on the same nets, after setup repair at global route had
  rebuilt the trunk.
* ``port_buffers`` failed at ``rst_n``: the repair at global route took out the port buffer that placement had put back,
  and connected the port straight to an AND gate.
* The equalizer's window-to-product and sum paths came next at +46.5 ps, and the interpolator's tap steps at +48.4 ps.
  Power was 100.38 mW, drop 1.46% at most, and every other check passed.

Fixes (F2)
----------

Both fixes follow from the causes above and are the grade's named settings in flow/derivatives.tcl; every other
configuration keeps them off.

* ``sram_hold_at_pins``: after setup repair at the tree and at global routing, each SRAM input with less than 20 ps of
  hold takes delay buffers (BUFx2) right in front of its pin, one a round for up to six rounds, marked dont_touch so
  that setup repair keeps them (flow/sram_hold.tcl). The general hold repair then runs as before. At the tree 685 of
  the 2,534 SRAM inputs were short in the first round, 1,993 buffers were placed and none was left short; global
  routing added 29.
* ``port_buffers_held``: the port buffers are dont_touch from global placement on, so that no later repair can take
  one out.

=======================================  ==================  ==================
Figure                                   F1                  F2
=======================================  ==================  ==================
clk_eq after repair at the tree          +1.2 ps             (repaired again)
clk_eq, clk_h, clk_q at global route     +28.8, +271.7,      +47.7, +233.1,
                                         +337.3 ps           +369.9 ps
Hold at global route                     +10.0 ps            +10.0 ps
Overflow at global route                 1 track             1 track
Cells at global route                    39,883              41,225
SLVT at global route                     11.8%               9.1%
Sign-off setup                           +9.1 ps             +45.9 ps
Sign-off hold                            +7.1 ps             +9.7 ps
Capture to the sample banks' write data  +9.1 ps             +103.8 ps
Cell area, wire length                   6,388 um2, 508 mm   6,499 um2, 521 mm
Power on the workload, TT                100.38 mW           100.17 mW
=======================================  ==================  ==================

The buffers add 1,342 cells and 111 um2. The worst path is now the window's word into a lane product (+45.9 ps), and
the capture class moved to +103.8 ps. The placement changed a little between the runs (the classes at placement in the
table above), although the only change that reaches it is the held port buffers; the floorplan is m128's.

No further attempt was needed: the grade closed on its second layout. The SLVT budget, repair's aim, the window's
launch flops and the lanes' adders were not touched. Repair aims 25 ps past zero as on m128: the base grade's own
setting of 30 ps gives way to the derivatives' setting, which applies after it.

Sign-off (run F3)
-----------------

From commit 4a5f053 and an empty build folder, ``make signoff DERIVATIVE=m128-1g25 THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record``::

   SIGNOFF PASS rre-m128-1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=32276 die_area_um2=45072 cell_area_um2=6498.9 wire_length_um=5.2148e+05 power_mw=100.17
            period_ns=0.8 setup_slack_ns=0.045944 hold_slack_ns=0.009676 ...

and every project check passed (clock report, floorplan check, scan shift simulation, reset simulation on the routed
netlist, the revision's divider simulations, hand-off simulation, crossing table, SLVT share, utilization, gate
mutants 45 of 49 caught, test-enable mutants 27 of 44 caught with no failure). The final DEF and the synthesized netlist
are byte-identical to F2's (sha256 7b87353efc99446d... and b0059b4c6f1f0baf...). After the record rows were committed
(4ba41c5), ``signoff run signoff/rre-m128-1g25.toml --release --out build/rre-m128-1g25/release -j 8`` gave::

   PASS  lock         3 of 3 items passed
   PASS  slack        48 of 48 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS rre-m128-1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Excerpts of F3's report (slack in ns)::

   setup/func/SS    0.045944  u_window.window[32]$_DFF_P_/QN to u_equalizer.g_lane[0].product[13][13]$_DFF_P_/D
   setup/func/FF    0.35535   u_window.window[115]$_DFF_P_/QN to u_equalizer.g_lane[1].product[21][14]$_DFF_P_/D
   setup/shift/SS   0.085927  u_clocks.div_run_reg$_DFF_P_/QN to u_clocks.phase_reg[1]$_DFF_P_/D
   hold/func/FF     0.009676  u_output.out_data[29]$_DFFE_PP_/QN to u_output.read_slot[0]$_DFFE_PP_/SI
   hold/shift/FF    0.009676  u_output.out_data[29]$_DFFE_PP_/QN to u_output.read_slot[0]$_DFFE_PP_/SI
   recovery/func/SS 0.050106  rst_n to u_resets.u_sync_q.stage2_reg$_DFF_PN0_/RESETN
   port_skew/func/SS/clk_h  0.011712 (at most 0.08), 0 of 116 port registers over
   ir drop/VDD 1.4617 %, drop/VSS 0.84657 %; routing 0 of 46413 nets open, 0 nets above M7
   power total 100.2 mW on the run test=workload +period_ns=0.8, mode func, corner TT; goal power_mw 100.17 (at most 111)

The window-to-product path spends 677 ps from the launch clock pin to the product register: 74 ps from clock to
output, then an XNOR of the sample's sign, the partial product's AND and OA222, and thirteen carry-save stages (FA and
MAJ cells, 20 to 42 ps each). The capture clock comes 56 ps before the launch clock, since the window registers sit
behind their gate, and 29 ps of that returns as common-path credit.

By path class on F3's routed layout with sign-off's SS parasitics (``scripts/unit_paths.tcl``):

======================================  ========
Path class, routed, SS                  Slack ps
======================================  ========
capture to sample SRAM write            +103.8
sample SRAM read                        +482.2
sample buffer to window                 +122.6
window to lane product                  +45.9
lane product to sums                    +53.4
tap bus, interpolator to equalizer      +260.4
tap SRAM read to blend                  +487.1
within the interpolator                 +59.3
offset, position model to interpolator  +334.4
clock gate enables                      +155.1
======================================  ========

By port group at SS (routed): smp +265.8, out_ready +287.5, out outputs +349.8, pes +764.1, cmd/sts in +998.7,
cmd/sts out +965.5, rst_n +63.5, div_phase +155.7 ps. Crossing slack from ``make crossing-table
DERIVATIVE=m128-1g25``:

===============  =========  ========  =======  ========  =======
Crossing         Endpoints  SS setup  SS hold  FF setup  FF hold
===============  =========  ========  =======  ========  =======
clk_eq -> clk_h  54         313.0     51.8     344.7     26.3
clk_h -> clk_eq  1,768      103.8     51.6     400.9     16.0
clk_eq -> clk_q  99         303.1     42.4     321.5     23.3
clk_q -> clk_eq  668        194.2     94.5     461.7     25.8
===============  =========  ========  =======  ========  =======

Clocks (``make clock_report``, SS): insertion at most 377.3 ps at the tree and 351.4 ps routed, skew within a domain at
most 61.4 ps at the tree and 53.7 ps routed, and across crossings at most 49.3 ps at the tree (aim 70 ps) and 30.6 ps
routed; 44 clock gates, each on a functional tree, counted as capture points, with no gate pair. Global routing ended
with 1 track of overflow, detailed routing and the ECO with no DRC violation. SLVT is 3,782 of 41,697 cells (9.1%), and
cells, taps and macros fill 69.9% of the core.

Power by kind and unit
----------------------

From the power check's instance reports, summed by ``scripts/power_table.py``. M7's column is that of release 1.5
(runs/m128.rst, its M6 layout), at 0.889 ns and with the 1.125 GHz SRAM table:

===============================================  ==========  ==========
Kind, mW on the workload at TT                   M7          F3
===============================================  ==========  ==========
SRAM figure of the limits (macro_mw)             75.00       83.33
SRAM clock pins                                  1.09        1.21
SRAM data pins and leakage                       2.24        2.24
Clock tree buffers, muxes, dividers' drivers     2.77        2.99
Clock gates                                      0.04        0.04
Registers                                        5.61        6.17
Combinational cells                              2.69        3.08
Hold buffers                                     0.18        0.22
Repair and port buffers                          0.67        0.89
Total                                            90.28       100.17
===============================================  ==========  ==========

The SRAM table grows by the clock ratio (8.33 mW), and the logic's dynamic power by about 10% with it, since the
workload runs at the grade's period. By unit F3's equalizer draws 6.75 mW, the sample buffer 3.19, the interpolator
2.16, capture 1.17, the window 0.96, output 0.90, the position model 0.81, and the packet, register, reset and clock
units 0.90 together. The hold buffers at the SRAM pins are counted with the hold buffers. The goal of 111 mW is met
with 10.8 mW to spare.

Release 1.5's configurations
----------------------------

The grade's settings are off for every other configuration, and the makefile's new GRADE default and the new stage
input flow/sram_hold.tcl change no stage's result. From commit 4a5f053, beside F3, the synthesized netlists and final
DEFs of every configuration of release 1.5 were built and compared with a build of release 1.5's commit aeb5346 on the
same machine, at 4 threads (m128 at 8):

=====================  ==================  ==================  =============================================
Configuration          Netlist (sha256)    Final DEF (sha256)  Against aeb5346
=====================  ==================  ==================  =============================================
rre                    19913fe1b3942c41    afdc9d0698d8288a    identical (and the global route and routed DEFs)
rre-scan-exit          924977acb91e2dc4    9f2b630f6a47db85    identical
rre-1g25               5e33327a1c824072    cbae93040547b079    identical (and the routed DEF), second build
rre-1g25-scan-exit     920a61893ffeadff    42f606869dd2edd5    identical, second build
rre-compact            c77d978e1e4188b4    a67d6d1af573ba30    identical
rre-m128               d03779c21ecfd94a    7b2ad16793d2956a    identical
=====================  ==================  ==================  =============================================

The aeb5346 builds reproduce the checksums that release 1.5 recorded for M7, C8, S9 and S10, so the comparison runs on
the same bytes as the signed-off layouts. The first build of ``rre-1g25`` from 4a5f053, made while F3's sign-off shared the
machine, routed differently from the same global route (routed DEF 66c03793ac2a9c34... against 143911406dba430b...;
the router's log differs by 3 um of M2 and M4 wire and one via), and so did its revision. Two more builds of that global
route, one from each commit and side by side, gave 143911406dba430b..., and a second build of both from 4a5f053 on a
quiet machine is identical to aeb5346's, netlists and final DEFs, as the table shows. The detailed router's result is
therefore not always repeatable under load, as seen once among the builds made here.

Hand-off
--------

``make handoff DERIVATIVE=m128-1g25`` and ``make handoff-check DERIVATIVE=m128-1g25`` on F3's build: ``handoff-check: PASS, 10 parts``.
The first read-back, on F2, failed ``slack_shift_SS`` and ``slack_shift_FF`` with -78.3 ps of hold at FF: the
read-back's own shift setup moves scan_en's constant to the scan flops and so timed the clock gates' checks on their
test enables, from a scan_en port with a zero input delay. On this layout one SRAM gate's test enable hangs straight on
the scan_en port buffer, where m128's were deep in its buffer tree. The layout's shift timing leaves those checks out
(scan_en does not move during shift), and the sign-off command holds scan_en at 1, so the read-back now leaves them out
too (bee83ae). It had passed on every earlier layout with the checks in.

The Liberty models were compared with the routed layout on all their arcs: 750 figures in func and 782 in shift at
each corner. The largest optimistic gap is 0.4 ps (``sts_ready`` hold, rising, shift at SS), and ``out_ready``'s
falling setup, the arc that was 5.5 ps optimistic on release 1.3's first compact layout (C3a), is 0.2 ps optimistic at
SS in func and 0.1 ps pessimistic at FF. The largest pessimistic gap is 17.0 ps (``cmd_ready`` late arrival at SS).
The cause of C3a's gap was not found: it does not appear on this layout, and C3a's layout was not rebuilt.

Open and noticed
----------------

* Hold is +9.7 ps at FF, on a shift path inside the output unit, as thin as the other configurations' (+3.2 to +9.2 ps).
* The rule of repair's aim of 25 ps past zero did not show the capture class at global route: the flow's estimate read
  F1 at +28.8 ps and sign-off at +9.1 ps, on long nets to the far banks. F2's figures agree within 2 ps.
* The delay buffers at the SRAM pins are 1,993 cells from the tree stage and 29 from global routing, since each near
  pin now takes its own. The layout holds 2,959 other hold buffers against m128's 3,355, and the pin buffers draw about
  0.04 mW.
* m128 at 1.125 GHz carries hold buffers on the same write data trunks (four on ``word_slots[26]``'s, ahead of the
  fanout to the seven banks). Its setup there was not read, and its layout is left as released.
* Power and SRAM timing rest on typical-only SRAM views and the specification's per-instance figures, scaled for the
  grade, so they are estimates.
