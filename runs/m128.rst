The memory derivative m128 (release 1.5)
========================================

Release 1.5 lays release 1.4's compact derivative out for a memory list whose widest 256-word macro is 128 bits: each
of the seven sample banks is two ``fakeram_256x128`` macros at one address, 17 SRAMs in all, on compact's outline of
300.24 x 150.12 um (plan, section Memory derivative). The function, the clock gates and every target stay. The same
release fixes the tap banks' gate enables (design review, finding 41), which changes compact's netlist, so compact was
laid out and judged again. Its first sign-off runs (M6, C7) stopped on a locked power entry; once the lock gave m128
its own limits, both were signed off from commit aeb5346 (runs M7 and C8) with the base beside them (runs S9, S10).

Runs
----

=====  ==========  ====================================================  ========================================
Run    Commit      What                                                  Result
=====  ==========  ====================================================  ========================================
M1     83d202c     floorplan A (``m128-a``) to global route              +33.9 ps after repair, overflow 1, kept
M2     83d202c     floorplan B (``m128-b``) to global route              +37.7 ps after repair, overflow 4
M3     83d202c     A in full, sign-off command                           FAIL: design (the unused 256x256
                                                                         wrapper in the file list), power and
                                                                         ir (locked entry); +41.2 ps, +9.2 ps
M4     192ea8a     A in full with ``sram_retarget``, clock report        tree crossing 67.4 -> 60.1 ps
M5     192ea8a     ``make signoff DERIVATIVE=m128``, empty build         SIGNOFF OPEN (power, ir, goals);
                                                                         divider simulations could not read
                                                                         the 256x128 model, not counted
M6     8b32449     ``make signoff DERIVATIVE=m128``, empty build         SIGNOFF OPEN (power, ir, goals);
                                                                         every project check passed
C4     83d202c     ``compact`` with the tap gate fix, clock report       tree crossing 63.6 ps, no gate pairs
C5     192ea8a     ``compact`` with ``sram_retarget``, clock report      tree crossing 63.3 ps
C6     192ea8a     ``make signoff DERIVATIVE=compact``, empty build      SIGNOFF FAIL: port_buffers
                                                                         (``smp_valid``), not counted
C7     8b32449     ``make signoff DERIVATIVE=compact``, empty build      SIGNOFF OPEN (power, ir, goals);
                                                                         every project check passed
M7     aeb5346     ``make signoff DERIVATIVE=m128``, empty build, with   SIGNOFF PASS, every project check
                   its own locked limits                                 passed; layout of M6
C8     aeb5346     ``make signoff DERIVATIVE=compact``, empty build      SIGNOFF PASS, every project check
                                                                         passed; layout of C7
C9     aeb5346     C7's netlist with release 1.4's flow settings         +44.7 ps at sign-off (timing checks
                   (no ``sram_retarget``, no ``port_buffers_kept``),     only); a trial, not a release
                   to the final stage
=====  ==========  ====================================================  ========================================

M1 to M4 and C4, C5 were built in the working copy from the flow as committed in the named commit, at 4 threads.
Runs M5, C6, M6 and C7 were built side by side from clean checkouts of their commits with empty build folders, m128 at
8 threads and 8 sign-off jobs and compact at 4 and 4. A first pair from commit bd31c3d was stopped when finding 48
changed the clock tree stage, and is not counted. M7 and C8 ran side by side with the base's ``make signoff`` (S9,
S10) from one clean checkout of aeb5346 with an empty build folder, m128 at 8 threads and 8 sign-off jobs, compact and
the base at 4 and 4, with C9 and a build of P5 on the same machine; M7 took 33 minutes and C8 48. C9 was built in a checkout of aeb5346 with only its
derivative's two settings taken out, at 4 threads, and judged by ``signoff run --only timing`` and ``--only
electrical``.

Floorplans
----------

Both floorplans of the plan were laid out from one netlist to global route. A puts the two halves of each bank face to
face across a channel of their own (six of 6.96 um and the clock gap of 20.08 um in bank 3's channel, on the middle of
the core). B puts them back to back, as compact's 256x256 macros stood, with channels between the banks (6.75 um,
5.0 um at the edges, the gap of 18.09 um between banks 3 and 4).

===================================  ============  ============  ============================
Figure at global route               A (M1)        B (M2)        compact, release 1.4 (P5)
===================================  ============  ============  ============================
clk_eq worst setup before repair     -17.1 ps      +17.5 ps      +14.9 ps
clk_eq worst setup after repair      +33.9 ps      +37.7 ps      +57.0 ps
Overflow at the end                  1             4             1
Wire length                          593 mm        617 mm        551 mm
Cells                                38,737        39,285        38,733
Hold buffers                         3,394         3,669         3,215
SLVT share                           8.4%          11.6%         13.4%
clk_eq SRAM pins at the tree (SS)    304 to 327    308 to 331    (its own)
===================================  ============  ============  ============================

Before repair A's worst paths were the window's current word (bank words into ``u_window.cur_word``, -17.1 ps), which
B had at +18.3 ps, since a bank's word leaves from its two halves on both sides of a pair there. After repair both
were above the aim of 25 ps, A's worst being the equalizer's adders (``u_equalizer.g_lane[0].sum2``). Global routing's first
pass overflowed by 34,887 tracks in A against 19,250 in compact, and both ended at 1. The congestion
report's tightest spot was at the foot of bank 1's channel in A (116% of what detailed routing can fill) and under the
even tap bank in B (119%). A was kept for 4% less wire, 275 fewer hold buffers, less SLVT, less overflow and its clock
gap on the middle (plan, section Comparing the floorplans). runs/pictures/m128_domains.png is the signed-off layout:
the 14 halves in the south row, clock gates in yellow at the foot of each channel, spares in magenta.

.. image:: pictures/m128_domains.png

What the runs found
-------------------

M3 failed the design check because the derivative's file list still held ``rre_sram_256x256.sv``, whose macro is not
in its list of macros. The derivative now leaves that file out (``rtl_out``). M3 also showed that no configuration can
run the power and drop checks under the locked limits of that time (design review, finding 45), which the lock's own
limits for m128 settled before runs M7 and C8. The review of the plan then found two
halves that had been hung within their tolerance but ended 48 ps ahead of their registers once the clk_eq tree was
delayed to balance the divided trees. They set the clk_eq skew at the tree (71.0 ps) and the worst crossing (67.4 ps,
2.6 ps under the aim of 70). With ``sram_retarget`` every SRAM pin is held to its lead again after that balancing, and
an early one takes one delay buffer of the flavour that brings it nearest its target (M4: 60.1 ps and 63.8 ps).

M5 ended SIGNOFF OPEN, but the revision's divider simulations could not read the 256x128's model, which the patched
copy of the RTL did not hold, and the rest of the project checks did not run after them. C6 failed ``port_buffers``:
``smp_valid`` met an AND gate with no buffer. The flow's ``buffer_ports`` had buffered it, and timing-driven global
placement took the buffer out again. P5 had passed only because repair later put a load buffer on that port. The
derivatives now note the port buffers before placement and put back any that are gone (one in C7, two in M6). M6 and
C7 are the runs of record.

The tap banks' gate enables
---------------------------

On release 1.4's layout (P5, built again from its commit), the clock report that takes gates as capture points fails:
the tap banks' gates take ``u_packet.header_field[0]``, a clk_q register, into their enables, and the pair is 81.5 ps
at the tree (SS, odd bank) and 77.4 ps routed (even bank). Every other gate's enable cone holds only registers of the
gate's own clock. With the enables on ``grid_read | grid_wr_valid`` the report finds no gate pair on M6 or C7. The
grid write's bank select still reaches ``ce_in`` and ``we_in`` as data and is timed there (crossing table below).

Sign-off
--------

``make signoff DERIVATIVE=m128 SIGNOFF_ARGS=--record`` from commit aeb5346 and an empty build folder (run M7), with
m128's own locked limits (rre-m128.limits.toml, whose SRAM power table names the 256x128 in place of the 256x256):

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        48 of 48 items passed
   PASS  power        3 of 3 items passed
           total 90.28 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed
           drop/VDD 1.3201 % (at most 3), 9.24 mV at u_sample_buffer.g_bank[6].u_sram.g_half[1].u_half.u_macro (289.72, 44.28)
           drop/VSS 0.921 % (at most 3), 6.45 mV at clkbuf_leaf_90__10269_ (158.436, 31.86)
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
           power_mw 90.277 (at most 100); die_area_um2 45072 (at most 45200)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=31316 die_area_um2=45072 cell_area_um2=6270.6 wire_length_um=4.9721e+05 power_mw=90.277 setup_slack_ns=0.055956 hold_slack_ns=0.007915 ...
   SIGNOFF PASS rre-m128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Compact's run C8, from the same commit beside it: ``SIGNOFF PASS rre-compact: 28 passed``, power 88.97 mW, drop
0.94586% on VDD and 0.67886% on VSS, setup +39.3 ps, hold +9.2 ps.

The layouts are those of M6 and C7: the synthesized netlists and the final DEFs are byte-identical (m128 sha256
7b2ad16793d2956a... for the DEF and d03779c21ecfd94a... for the netlist, compact a67d6d1af573ba30... and
c77d978e1e4188b4...), since only the limits and the make target's list of checks changed. Power and drop equal the
stand-in's of release 1.5's first runs (90.28 mW, 1.32% and 0.92% on m128; 88.97 mW, 0.95% and 0.68% on compact),
which ran the same command's checks on a copy of the limits holding the same entries for the layout's own macros.
With the power rows added, the record rows of both were committed in 9a02a5c.

Every project check of the target passed: clock report, floorplan check (12 of 12), scan shift through 8 chains, the
reset simulation on the routed netlist (3 seeds, both starts), the revision's divider simulations on the RTL and the
routed netlist, the unpatched bench failing on the exit table only, the hand-off simulations, the crossing table, SLVT
share, utilization, the gate mutants and the test-enable mutants.

Compact P5 against m128 M6, figure by figure (P5's from release 1.4's record, C7 for compact as laid out again). The
drop and power of C7 and M6 are those of their signed-off layouts, runs C8 and M7:

==============================================  =====================  =====================  =====================
Figure                                          compact P5 (1.4)       compact C7 (1.5)       m128 M6 (1.5)
==============================================  =====================  =====================  =====================
SRAMs                                           10                     10                     17
Setup, worst (func SS)                          +54.4 ps               +39.3 ps               +56.0 ps
  its path                                      (release 1.4 record)   window to lane         lane gain to lane
                                                                       product                product sum
Setup in shift (SS)                             (not recorded)         +108.6 ps              +101.4 ps
Hold, worst (FF)                                +9.5 ps                +9.2 ps (func, shift)  +7.9 ps (shift)
Insertion, tree and routed, SS                  392, 362 ps            377, 339 ps            379, 354 ps
Skew within a domain, tree and routed           57.1, 53.0 ps          60.0, 47.1 ps          48.4, 46.6 ps
Crossing skew, tree and routed                  77.9, 71.9 ps          62.2, 45.4 ps          49.2, 31.6 ps
Gate pairs in the crossings                     not counted (81.5 at   none                   none
                                                the tree, see above)
Crossing slack, worst                           +19.9 ps (hold, FF)    +22.6 ps (hold, FF)    +12.5 ps (hold, FF)
Overflow at global route                        1                      1                      1
Wire length, routed                             465 mm                 483 mm                 497 mm
Cells placed, synthesized                       39,170, 31,283         39,127, 31,234         38,922, 31,316
Hold buffers                                    3,525                  3,397                  3,355
Clock gates                                     30                     30                     44
SLVT share                                      13.4%                  12.1%                  12.4%
Static IR drop, VDD and VSS                     1.11%, 0.68%           0.95%, 0.68%           1.32%, 0.92%
Power on the workload, TT                       88.94 mW               88.97 mW               90.28 mW
Registers on chains                             7,882                  7,882                  7,889
Mutants, all and control                        29 of 30, 20 of 20     29 of 30, 20 of 20     29 of 30, 20 of 20
make signoff, wall time                         21 min                 45 min (4 threads)     31 min (8 threads)
==============================================  =====================  =====================  =====================

The crossing table of M6 (``make crossing-table DERIVATIVE=m128``, on the sign-off command's parasitics):

===============  =========  ========  =======  ========  =======
Crossing         Endpoints  SS setup  SS hold  FF setup  FF hold
===============  =========  ========  =======  ========  =======
clk_eq -> clk_h  54         501.1     59.1     464.0     29.1
clk_h -> clk_eq  1768       108.8     65.7     458.3     12.5
clk_eq -> clk_q  99         433.1     48.1     436.6     22.0
clk_q -> clk_eq  668        308.8     97.0     581.5     22.7
===============  =========  ========  =======  ========  =======

The worst crossing hold is 12.5 ps at FF, from the capture word register into a half's write data.

Compact's setup, P5 against C7
------------------------------

Compact lost 15.1 ps of setup between release 1.4 (P5, +54.4 ps) and release 1.5 (C7 and C8, +39.3 ps), and both
worst paths run from the window into a lane's product register. P5 was built again from commit 4c6453e (final DEF
byte-identical to its record), and each run's worst path was read with the sign-off command's layout, parasitics and
SDC in the timer (SS, func):

* C7's worst pair, ``u_window.window[1]`` to ``u_equalizer.g_lane[1].product[0][14]``, has +122.8 ps in P5. The tree
  moves it by 1.9 ps: C7 launches 12.8 ps earlier (337.0 against 349.8 ps) and captures 11.9 ps earlier (1179.2 against
  1191.1 ps), with 2.8 ps less pessimism removed. The data path is 81.9 ps longer (775.6 against 693.7 ps) through the
  same logic (inverter, OA33, OA332, thirteen full adders): C7's launch flop is an SDFHx2 whose output takes 92.4 ps
  into fanout 14, P5's an SDFHx4 at 66.2 ps, and 8 of C7's 13 full adders are LVT where all of P5's are SLVT.
* P5's worst pair, ``window[61]`` to ``g_lane[0].product[4][14]``, has +139.9 ps in C7, where synthesis mapped part
  of its cone differently (an XNOR2, AND2 and INVx3 in place of P5's AO21, NOR2 and OR2).

So repair, not the tree, set these paths: the sizes and Vt of a path are what repair left on it. Repair after the tree
and after global routing works only on endpoints under its aim of 25 ps past zero (``setup_margin``), and what it
leaves above the aim depends on the draw of placement and netlist. The flow's own figures, clk_eq setup, ps:

==================================  ============  ==================================  =========================
Stage                               P5 (1.4)      C9 (C7's netlist, 1.4's settings)   C7 and C8 (1.5)
==================================  ============  ==================================  =========================
Placement                           +19.8         +35.4                               +29.5
After the tree and its repair       +17.1         +32.1                               +10.6
Global route, before repair         +14.9         -6.0                                +21.0
  endpoints under the aim           7             6                                   2
Global route, after repair          +57.0         +35.7                               +37.6
Final stage                         +52.8         +40.3                               +32.5
Sign-off (func SS)                  +54.4         +44.7                               +39.3
  worst path                        window to     lane product to sum                 window to lane product
                                    lane product  (window to lane at +57.5)
==================================  ============  ==================================  =========================

C7 started ahead at placement and at global route, but with only two endpoints under the aim its repair stopped at
+35.5 ps, where P5's, lifting seven, brought every clk_eq path to +57.0 ps. C9 divides the 15.1 ps: C7's netlist under
release 1.4's settings signs off at +44.7 ps (9.7 ps from the netlist), and the settings take it to +39.3 ps (5.4 ps).
The netlist moved because the tap gates' new enables change what ABC maps over the whole design (31,283 to 31,234
synthesized cells; the cells that read the window registers differ too). Of the two settings, ``sram_retarget`` added no
delay buffer on compact (every SRAM pin was within its tolerance after balancing), and ``port_buffers_kept`` put back
the one port buffer that placement took out (``smp_valid``), which shifts every later placement and tree from the
start. Neither acts on the window-to-lane cone itself.

The trade-off: ``port_buffers_kept`` moved compact's draw by 5.4 ps here and costs nothing else (one BUFx3 at the west
edge). Without it, the port buffer check passes only when repair happens to put a buffer back (P5 and C9 passed so, C6
failed). ``sram_retarget`` changes nothing on compact and corrects m128's halves (design review, finding 48). Both stay,
as the plan sets them (section Memory derivative); the result stays 14 ps above the repair's aim, which is what the aim
is for.

Power by kind and unit
----------------------

From the power check's instance reports (P5's from its own run, M6's from run M7 on the same layout), summed by
``scripts/power_table.py``:

===============================================  ==========  ==========
Kind, mW on the workload at TT                   P5          M6
===============================================  ==========  ==========
SRAM figure of the limits (macro_mw)             75.00       75.00
SRAM clock pins                                  0.75        1.09
SRAM data pins and leakage                       1.33        2.24
Clock tree buffers, muxes, dividers' drivers     2.60        2.77
Clock gates                                      0.03        0.04
Registers                                        5.58        5.61
Combinational cells                              2.68        2.69
Hold buffers                                     0.20        0.18
Repair and port buffers                          0.78        0.67
Total                                            88.94       90.28
===============================================  ==========  ==========

By unit, M6's equalizer draws 6.13 mW, the sample buffer 3.11 (its 14 halves' clock pins 0.66 mW at 17.6 MHz each),
the interpolator 1.92, capture 1.00, the window 0.86, output 0.78, the position model 0.76, and the packet, register,
clock and reset units 0.71 together. The increase of 1.3 mW over P5 lies in the macros' own views: a 256x128 leaks as
much as a 256x256 and each access now clocks two macros.

Mutants
-------

``make gate-mutants DERIVATIVE=m128`` wrote 49 mutants of the 11 gate kinds built in m128 (closed, partial, late for
every gate, early, open) and ran the bench's seven tests and the grid blend test on each: 45 caught, no failure. The
survivors are the open mutants of the three SRAM macro gates (an SRAM clocked every cycle changes nothing that the
design uses, power only) and of the next-taps gate (its inputs hold while the taps are valid). The tap banks'
read-register open mutant, which survived in release 1.4, is now caught, by the angles test and by the grid blend test
(``make grid-blend-sim``), which writes the grid into the bank of a blend's lower point during the blend (69 writes of
375 land inside a blend) and passes on the design. ``make gate-test-mutants DERIVATIVE=m128`` ties each gate's test
enable to 0 in a copy of the placed netlist and shifts every chain: the 27 gates with flops behind them (read
registers, datapath registers and release 1.2's three gates) are caught by the scan shift simulation, and the 17 SRAM
macro gates survive as expected, since no chain passes through a macro. Compact gave 45 of 49 and 20 of 30 in the same
way. The test-enable check was seen to fail on a list that expects the macro gates caught, and the grid blend test on
the packets test, which lands no write in a blend.

The sign-off command's own mutants on the derivative's RTL: 29 of 30 and 20 of 20. The survivor is
``u_packet.rsp_present`` inverted, a survivor of every release, caught by ``make handoff-sim``.

The scan chains of M6 hold every register that compact's hold, by name: C7's 7,882 chain registers map onto M6's 7,889
when each bank's 256-bit read register becomes its halves' two 128-bit registers and its ``read_done`` becomes one in
each half.

Release 1.2's configurations
----------------------------

Synthesized at commit 8b32449, the netlists of ``rre``, ``rre-1g25``, both scan exit revisions and ``compact-a`` are
byte-identical to those of release 1.4's commit 5862355 (sha256 19913fe1b394..., 5e33327a1c82..., 924977acb91e...,
920a61893ffe..., and compact-a as the 1.125 GHz revision). The flow's new settings default to release 1.4's behaviour
and only the derivatives set them. To show it, ``make signoff`` ran from commit aeb5346 with an empty build folder
beside M7 and C8 (runs S9 and S10): SIGNOFF PASS for ``rre`` and ``rre-scan-exit``, every project check passing and
the record check passing on the committed rows without ``--record`` (runs/release.rst). Their global route, routed and
final DEFs, and the revision's final DEF, are byte-identical to those of a build of release 1.2's commit 972635e made
beside them at 4 threads (base sha256 afdc9d0698d8288a..., revision 9f2b630f6a47db85...), and the GDS files hold the
same geometry (``strmcmp`` reports no difference; the files differ in their time stamps). The 1.25 GHz grade and its
revision were not run again.

Open and noticed
----------------

* The tap banks still come about 10 ps after their target and the runout macro after its registers (design review,
  finding 47); hold is met.
* The shift-mode figures and everything not named above were judged by the sign-off command only.
