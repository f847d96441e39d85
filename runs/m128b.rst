Revision B of the memory derivative (release 1.8)
=================================================

Revision B lays the memory derivative out afresh on both grades with the rail count register of release 1.7 in its
netlist from synthesis on (plan, section Revision B). ``m128b`` is the 1.125 GHz grade and ``m128b-1g25`` the 1.25 GHz
grade, judged by signoff/rre-m128b.toml and signoff/rre-m128b-1g25.toml. Both keep m128's outline, floorplan A, macro
list, clock gates, spare set and scan architecture, and put right three things that the first layouts had left: hold
delay on the shared write data trunks at 1.125 GHz, SRAM clock pins that missed their lead (design review, finding
47), and the decode that the ECO had copied rather than shared.

Runs
----

=====  ==========  =========================================================  ==========================================
Run    Commit      What                                                       Result
=====  ==========  =========================================================  ==========================================
B0     working     first layouts of both grades with F3's two settings        runout macro 4 ps late at the tree; tap
       copy        (SRAM hold at the pins, held port buffers) and m128's      banks 1 ps late at 1.25 GHz; hold +5.6 ps
                   SRAM clock branches, to the final stage                    at FF on the flow's extraction
T1     working     BUFx16f feed and ICGx5 gate on every SRAM branch           runout leads by 23 ps at the tree and 27
       copy                                                                   routed; at 1.25 GHz halves of bank 1 end
                                                                              11 ps late after the balancing
T2     working     T1 with a repeater every 60 um of branch, to the tree      runout 17 ps later than T1, dropped
       copy        (1.125 GHz)
T3     working     T1 with the tree stage's clock wires at the mean of M5's   the layout tool's tree came out the same as
       copy        and M6's resistance and capacitance, to the final stage    T1's, dropped
T4     working     T1 aiming at a 40 ps lead, to the final stage              clock report FAIL at the tree: clk_h to
       copy                                                                   clk_eq 77.6 ps over the aim of 70, dropped
T5,    05a9a6f     T1 with late pins fed again and the lead check; T6 with    every pin within its tolerance, two passes
T6                 the gate delay setting at 43 ps (the settings of           at 1.25 GHz; the layouts of 05a9a6f
                   05a9a6f)
B1     96c540e     ``make signoff DERIVATIVE=m128b`` (``--record``) from an   SIGNOFF PASS, 29 passed; handoff-sim FAIL
                   empty build folder; ``m128b-1g25`` beside it               (the locked bench on the rail count RTL);
                                                                              m128b-1g25 stopped when T7 changed the ECO
T7     cbc7201     T6 with the ECO's SRAM hold at the pins (design review,    capture write class at 1.25 GHz +84.1 ->
                   finding 64), to the final stage                            +138.5 ps on the flow's extraction
B2     fb05786     ``make signoff`` of both grades (``--record``) from empty  SIGNOFF PASS on both, 29 passed; gate
                   build folders, m128b's layout first and m128b-1g25's       mutants FAIL on both (the locked bench in
                   once it had reached its GDS                                their control runs)
R1     fb05786     release 1.7's four configurations built again to their     final DEFs and netlists of M7, F3 and X2,
                   final DEFs from an empty build folder                      byte for byte
B3     dc22f36     as B2, with the project's bench runs on the patched bench  SIGNOFF PASS on both, 29 passed, every
                                                                              project check passed; ``--release`` PASS
                                                                              on both (record rows in 1ef92f7)
=====  ==========  =========================================================  ==========================================

The trials ran in the working copy at 4 to 7 threads on a shared machine; each of them changed only the derivative
entry's settings named in its row, so its layout ran again from the floorplan (three to five minutes). B1 to B3 ran
at 8 threads and 7 sign-off jobs from clean clones of their commits. The layouts repeat at every thread count tried
(design review, finding 70): T6 built at 7 threads and B1 at 8 have the final DEFs 79956af8da7c7795 and
8ed70c04a11cc09b, and T7, B2 and B3 f3dd8ea14f996ee7 and f2d43a3907006d8a.

SRAM clock leads
----------------

M7 and F3 hung every SRAM clock branch from a BUFx4 feed beside a tree net to a BUFx8 beside the pin, and the SRAM's
own ICGx3 gate drove the pin. A timing session on B0's tree stage DEF, with the stage's wire estimate, gives the
runout macro's branch: the BUFx4 into 28 fF of wire takes 47.5 ps, the pin buffer 79.6 ps with the wire's 76 ps slew
at its input, and the gate 54.4 ps into the pin's 25 fF. That is 183.5 ps from the clk_q mux, against about 170 ps
from the mux to the clk_q registers' mean, so the runout could not lead its registers even fed from the root net
(B0: 363.6 ps for a target of 331 at the tree, 3 ps behind its registers routed). At 1.25 GHz the tap banks, fed from
the clk_eq root net, had no lead at all (1 ps late at the tree, up to 4 ps late routed).

T1 gave every branch a BUFx16f feed and the SRAM gates the ICGx5. The same session then reads 28.3 ps for the feed,
72.2 for the pin buffer and 43.4 for the gate, 146 ps from the mux, and the runout leads its registers by 23 ps at
the tree and 27 ps routed. T2's repeaters made it 17 ps later, since at 170 um a buffer costs more than the wire that
it saves. T3 changed nothing in the layout tool's result. T4 aimed every pin 10 ps further ahead to make up for the
routed halves, whose lead comes out 5 to 15 ps under the tree stage's, and the clock report then stopped it at the
tree. With T1's branches, five halves of banks 1, 2 and 5 at 1.25 GHz ended up to 11 ps late after the clk_eq tree
was delayed to meet the divided trees, because the stage only ever added delay after the balancing. T5 feeds a late
pin again from an earlier tree net and goes through the pins again while any is out of its tolerance, and T6 (the
settings of the release) stops the stage if one still is.

The leads below are ``make sram-leads`` on B2's layouts (identical to B3's): each SRAM clock pin's arrival against
the mean of its own clock's registers, from the clock report's sinks at the tree stage and routed, with sign-off's
parasitics for the worst input hold at FF. The clock report's session estimates the tree stage's DEF after the
stage's repairs, so its tree figures differ from the stage's own log, which held all 17 pins within 8 ps of their
targets (two passes at 1.25 GHz). At SS, in ps (plan 30 within 8):

=============  =============  =============  =============  =============  =============  =============
SRAM           M7 lead,       B2 lead,       B2 hold FF,    F3 lead,       B2 1.25 GHz    B2 1.25 GHz
               tree, routed   tree, routed   func, shift    tree, routed   lead, tree,    hold FF,
                                                                           routed         func, shift
=============  =============  =============  =============  =============  =============  =============
runout         -12.2, -25.2   23.3, 26.9     24.5, 24.5     -11.6, -1.0    30.5, 33.1     25.0, 25.0
bank 0 half 0  16.3, 21.5     20.6, 17.9     37.3, 20.8     30.7, 23.9     18.5, 9.0      23.2, 19.6
bank 0 half 1  18.7, 19.2     23.1, 17.4     35.1, 18.7     31.7, 25.1     19.7, 15.5     25.6, 22.1
bank 1 half 0  27.5, 26.5     25.3, 16.1     36.5, 20.1     32.2, 26.9     34.7, 22.3     25.9, 22.3
bank 1 half 1  30.0, 22.2     26.5, 17.6     33.9, 17.4     33.4, 23.0     23.5, 8.5      26.3, 22.7
bank 2 half 0  29.8, 21.1     28.1, 19.5     27.6, 11.1     39.3, 28.7     36.9, 22.3     27.8, 24.3
bank 2 half 1  31.7, 22.6     30.2, 21.3     30.9, 21.2     41.1, 31.1     37.4, 22.6     26.5, 22.9
bank 3 half 0  29.5, 13.7     42.1, 29.8     26.6, 24.0     36.0, 23.6     39.1, 21.6     34.0, 30.4
bank 3 half 1  30.9, 15.7     42.9, 30.0     27.4, 22.8     40.1, 26.9     39.3, 21.7     22.5, 22.5
bank 4 half 0  31.3, 20.2     42.8, 29.9     45.1, 44.9     28.4, 17.3     30.8, 16.1     25.0, 25.0
bank 4 half 1  30.6, 20.3     41.4, 27.8     43.3, 32.5     41.4, 32.7     29.9, 13.4     21.8, 21.8
bank 5 half 0  30.3, 29.8     27.4, 20.4     22.8, 22.8     36.2, 28.0     33.0, 20.1     32.7, 32.7
bank 5 half 1  29.3, 30.2     31.9, 20.4     40.3, 33.1     33.7, 27.5     31.9, 22.9     34.0, 30.4
bank 6 half 0  21.1, 16.7     24.3, 18.4     37.8, 37.8     33.8, 35.7     22.2, 21.3     29.1, 25.5
bank 6 half 1  27.6, 27.5     21.8, 16.7     37.5, 32.5     32.4, 36.2     21.2, 25.3     40.5, 36.9
tap even       25.8, 30.5     30.5, 25.0     28.7, 17.2     20.2, 24.4     28.7, 20.0     29.8, 26.6
tap odd        29.0, 25.6     31.1, 24.7     23.4, 19.0     21.9, 23.8     32.3, 24.3     26.0, 24.8
=============  =============  =============  =============  =============  =============  =============

Finding 47 is fixed where it arose: the runout macro leads its clk_q registers by 23.3 ps at the tree and 26.9 ps
routed (M7: 12.2 and 25.2 ps behind them), and by 30.5 and 33.1 ps at 1.25 GHz (F3: 11.6 and 1.0 behind), and the
tap banks lead by 25 ps routed at 1.125 GHz and 20 to 24 ps at 1.25 GHz, where B0's came 1 to 4 ps late. The sample
halves do not all keep their lead once routed. At 1.125 GHz they lead by 16 to 30 ps routed, and at 1.25 GHz bank 0
half 0 and bank 1 half 1 by only 9.0 and 8.5 ps, where the clock report's tree estimate had them at 18.5 and 23.5.
The register trees come out 25 to 30 ps faster once extracted and the halves' branches by less, most for the far
banks. Hold is what the lead is for, and every SRAM input holds at least +21.8 ps at FF in func and +11.1 ps in
shift (bank 2 half 0 at 1.125 GHz), against M7's +12.5 and +8.1 and F3's +16.0 and +11.8.
A lead that holds routed as well as at the tree would need the tree stage to aim from a routed estimate of the
branches, which it does not have, so this part stays open.

Hold at the SRAM inputs
-----------------------

Both grades put the SRAM inputs' hold delay at their pins in the tree stage, at global route and, since T7, in the
post-route ECO. ``make path-classes`` gives the capture-to-SRAM write class (``u_capture`` registers into the sample
banks' ``wd_in``, 1,764 endpoints) on sign-off's parasitics:

===================================  ==========  ==========  ==========  ==========
Capture to SRAM write data, ps       M7 (X2)     B2          F3 (X2)     B2, 1.25 GHz
===================================  ==========  ==========  ==========  ==========
Worst setup, SS, func                +108.8      +160.1      +103.8      +141.7
Worst hold, FF, func                 +12.5       +27.6       +16.0       +23.2
Worst hold, FF, shift                +8.1        +11.1       +11.8       +19.6
Delay cells at SRAM pins             0           2,840       2,022       2,701
Other hold cells                     3,355       2,470       2,959       3,246
===================================  ==========  ==========  ==========  ==========

At 1.125 GHz the near banks' hold at FF and the far banks' setup at SS both gain: the class's worst setup rises by
51 ps and its hold by 15 ps, for 1,955 more hold cells in all (5,310 against 3,355). At 1.25 GHz the class gains
38 ps of setup over F3, the ECO's share of finding 64: T6's ECO had put two general hold buffers of 82 ps on the
net of ``word_slots[55]`` and left +84.1 ps on the flow's extraction, and T7's pins took it to +138.5. The placement
stage's setup repair still adds hold cells on ideal clocks before the tree (87 at 1.125 GHz and 36 at 1.25 GHz in B3),
which no setting reaches.

The flow repairs hold to +10 ps at its estimate after the tree and after global routing, the SRAM inputs to +20 ps,
and the ECO what the flow's extraction reads under +5 ps, with SRAM inputs under +10 ps at their pins. The worst
hold of each mode at FF by path class, in ps, against X2 (sign-off's parasitics):

==========================  ===========  ===========  ===========  ===========
Hold FF, func/shift          X2 m128     B2 m128b     X2 1.25 GHz  B2 1.25 GHz
==========================  ===========  ===========  ===========  ===========
clk_eq registers            14.7/14.7    13.9/13.9    14.4/14.4    13.7/13.7
clk_h registers             21.7/21.7    16.9/16.9    16.9/16.9    21.6/21.6
clk_q registers             16.2/16.2    15.0/15.0    15.8/15.8    14.3/14.3
clk_eq -> clk_h             28.8/45.6    24.7/52.9    26.3/42.8    22.6/38.6
clk_h -> clk_eq             18.3/13.8    44.3/27.9    23.0/18.9    40.7/37.1
clk_eq -> clk_q             21.8/42.7    23.5/53.6    23.1/42.1    21.4/37.0
clk_q -> clk_eq             27.2/19.0    41.3/23.2    32.5/26.1    39.7/36.6
capture to SRAM write data  12.5/8.1     27.6/11.1    16.0/11.8    23.2/19.6
other SRAM inputs           15.0/14.5    22.8/17.2    22.5/19.4    21.8/21.8
SRAM read to registers      127.0/127.0  138.2/138.2  125.4/125.4  134.8/134.8
input ports to registers    22.5/31.7    37.9/45.6    19.7/26.6    26.4/27.0
registers to output ports   36.1/44.6    54.3/57.7    34.2/42.6    51.9/53.4
scan inputs                 8.2/4.9      9.4/5.1      8.5/8.5      9.5/9.5
clock gate enables          106.7/106.7  105.1/105.1  98.2/98.2    87.5/87.5
asynchronous resets         31.4/28.8    21.7/42.5    38.2/48.7    28.2/23.2
==========================  ===========  ===========  ===========  ===========

The worst hold of every mode is a scan input, +9.4 ps in func and +9.05 ps in shift at sign-off on m128b and +9.5 ps
on m128b-1g25 (X2: +8.1 and +8.5). The report's own shift figure for scan inputs reads 4 ps low on the 1.125 GHz
layouts, because it opens the clock gates for shift after the constraints have chosen each port budget's reference
register; sign-off's figure stands. clk_h and clk_q never exchange data, so their rows have no paths.

Sign-off
--------

``make signoff DERIVATIVE=m128b THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` from commit dc22f36 and an empty build
folder (run B3, 35 minutes for the layout, sign-off and project checks), m128b-1g25 the same beside it (38 minutes):

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  slack        48 of 48 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rre-m128b: 29 passed; not applicable: frozen, antenna, levels, faults, record

   SIGNOFF PASS rre-m128b-1g25: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every project check of the target passed on both grades: the clock report, the floorplan check (12 of 12), scan shift
through 8 chains (961, six of 1,002 and 939 flops), the reset simulations on the routed netlist with the locked and
the patched reset bench (3 seeds, both starts), the divider simulations on the RTL and the routed netlist, the
unpatched divider bench failing on the exit table only, the rail count bench (5 runs), its run on the derivative's
RTL failing first on RAILS, its mutants (9 caught, 2 listed as equivalent), the hand-off simulations on the patched
bench, the crossing table, the SLVT share, utilization, the gate mutants (45 of 49) and the test-enable mutants (27 of
44, the 17 SRAM macro gates surviving as expected). B3's final DEFs are B2's (f3dd8ea14f996ee7 and
f2d43a3907006d8a), and so are the sign-off figures.

The committed views (views/rre-m128b and views/rre-m128b-1g25) come from the build of cbc7201 at 7 threads, and B3's
``make views`` wrote them byte for byte, which the rebuilt check compares. Build outputs of B3, sha256:

==========================  ==================  ==================
File                        m128b               m128b-1g25
==========================  ==================  ==================
Final DEF (8_final.def)     f3dd8ea14f996ee7    f2d43a3907006d8a
GDS (8_final.gds)           e4229d7e53d3b7cd    8d76edfa93b73263
Database (8_final.odb)      9910b5c52dd53b2d    60a5d9bbadff0f18
Routed netlist (8_final.v)  3c38bc3a71973e18    bfa0c879fbc2e182
Synthesized netlist         23b0e97d40439b2a    663aaf66a2659801
Sign-off SPEF, SS and FF    c7e8e056ccad9e52    8795a4b44eb418a4
==========================  ==================  ==================

``make handoff-check`` read both grades' hand-off views back in other tools from B3's build folders: the LEF and GDS
in KLayout, both netlists in OpenROAD against the routed DEF, the timing netlist with each corner's SPEF and each
mode's SDC in the timer beside the final stage's slack, and each Liberty model against the routed port figures.
``handoff-check: PASS, 10 parts`` on ``m128b`` and on ``m128b-1g25``. The committed views are the abstract and
the four Liberty models of each grade; doc/integration.rst, section Committed views of revision B, says what each
holds.

Revision B against X2 and M7 or F3
----------------------------------

Sign-off figures from each run's report (``report.json``), the clock reports at SS, the stage logs and the power
check's instance reports summed by ``scripts/power_table.py``. X2's layouts are M7's and F3's with the rail count ECO,
and their tree-stage figures are M7's and F3's.

==============================================  ============  ============  ============  ============
Figure                                          X2 m128       B2 m128b      X2 1.25 GHz   B2 1.25 GHz
==============================================  ============  ============  ============  ============
Setup, func SS / TT / FF, ps                    +56.1 /       +44.7 /       +45.9 /       +35.3 /
                                                +192.9 /      +210.7 /      +100.8 /      +103.5 /
                                                +224.5        +233.2        +130.5        +135.0
Setup, shift SS / TT / FF, ps                   +101.4 /      +63.5 /       +85.9 /       +83.5 /
                                                +372.8 /      +346.3 /      +318.8 /      +325.8 /
                                                +509.4        +498.5        +442.5        +456.6
Hold, func SS / TT / FF, ps                     +28.1 /       +28.8 /       +26.8 /       +30.3 /
                                                +15.7 / +8.2  +17.0 / +9.4  +15.9 / +8.5  +17.4 / +9.5
Hold, shift SS / TT / FF, ps                    +28.1 /       +28.8 /       +26.8 /       +30.3 /
                                                +15.7 / +8.1  +17.0 / +9.1  +15.9 / +8.5  +17.4 / +9.5
Hold cells (general, at SRAM pins, ECO)         3,355, 0, 36  2,470, 2,840  2,959, 2,022  3,246, 2,701
                                                              (ECO's among  , 23          (ECO's among
                                                              them)                       them)
Placed cells, synthesized cells                 39,188,       41,374,       41,957,       42,933,
                                                31,494        31,494        32,772        32,772
Cell area, um2                                  6,298         6,424         6,526         6,608
SLVT share                                      12.4%         6.7%          9.1%          8.8%
Wire length, routed                             500 mm        507 mm        524 mm        529 mm
Overflow at global route                        1             2             1             1
clk_eq insertion, tree and routed (SS), ps      327 to 376,   300 to 361,   316 to 377,   321 to 381,
                                                304 to 351    288 to 335    298 to 351    307 to 353
Skew clk_eq / clk_h / clk_q, tree, ps           48.4 / 22.8   61.0 / 28.0   61.4 / 16.8   59.2 / 23.7
                                                / 20.9        / 30.0        / 22.2        / 36.2
Skew clk_eq / clk_h / clk_q, routed, ps         46.6 / 14.0   46.4 / 22.8   53.7 / 19.6   46.5 / 25.0
                                                / 30.1        / 28.9        / 16.6        / 37.8
Crossing skew, worst, tree and routed (SS), ps  49.2, 31.5    67.1, 46.2    49.3, 30.2    38.0, 23.2
SRAM clock leads at SS, tree and routed, ps     -12 to 32,    21 to 43,     -12 to 41,    19 to 39,
                                                -25 to 31     16 to 30      -1 to 36      9 to 33
SRAM input hold, worst at FF, func and shift    +12.5, +8.1   +22.8, +11.1  +16.0, +11.8  +21.8, +19.6
Power on the workload at TT, mW                 90.33         90.30         100.23        100.34
  SRAM figure of the limits, clock pins, data   75.00, 1.09,  75.00, 1.09,  83.33, 1.21,  83.33, 1.21,
  pins and leakage                              2.24          2.24          2.24          2.25
  clock tree, clock gates                       2.78, 0.04    2.82, 0.04    3.00, 0.04    3.21, 0.04
  registers, combinational cells                5.64, 2.69    5.56, 2.57    6.21, 3.09    6.20, 3.12
  hold buffers, repair and port buffers         0.18, 0.67    0.23, 0.75    0.22, 0.89    0.25, 0.72
Static drop, worst rail                         1.32%         1.32%         1.46%         1.46%
==============================================  ============  ============  ============  ============

By unit, B2's equalizer draws 5.84 mW at 1.125 GHz (X2: 6.14), the sample buffer 3.22 (3.11), the interpolator 1.95
(1.92), capture 1.07 (1.00), the window 0.84, output 0.77, the position model 0.78, and the register, packet, clock
and reset units 0.83 together. The stronger SRAM branches and gates cost 0.04 mW of clock tree at 1.125 GHz and 0.21
at 1.25 GHz, and the extra hold cells 0.05 and 0.03 mW; the totals stay within 0.1 mW of X2's.

Revision B lost 11.4 and 10.6 ps of setup against X2 on its worst clk_eq path, ``u_window.window[56]`` into
``u_equalizer.g_lane[0].product[15][15]`` at 1.125 GHz, the window-to-lane cone of runs/m128.rst. Repair after the
tree and at global route aims 25 ps past zero at 1.125 GHz and 30 ps at 1.25 GHz (``setup_margin``), and what it
leaves above the aim depends on the draw of placement and netlist: at 1.125 GHz B2 placed at +28.1 ps against M7's
+35.8 and left global route at +37.2 against +35.2, and at 1.25 GHz at +24.3 and +34.1 against F3's +27.1 and +47.7.
Both stay above the repair's aim at sign-off, and no setting was changed for them.

Read path
---------

Revision B's synthesized netlists are byte-identical to the patched syntheses of X2 (23b0e97d40439b2a at 1.125 GHz and
663aaf66a2659801 at 1.25 GHz), since both synthesize the same patched RTL with the same script. What differs is the
layout's netlist. ``make read-path-gates`` takes the cone in front of the 16 ``rsp_data`` registers back to registers,
SRAMs, ports and constants, and finds by simulation (1,024 patterns, the cells' Liberty functions) the cone cells whose
function, or its complement, a cell outside the cone also computes. At 1.125 GHz, with B2's routed netlist:

=======================================================  ==========  ==========  ===================  ==========
Figure                                                   M7          X2          B2, synthesis        B2, routed
=======================================================  ==========  ==========  ===================  ==========
Cone cells (logic gates, buffers and inverters)          113 (52,    120 (66,    120 (66, 54)         123 (66, 57)
                                                         61)         54)
Cells on more than one bit (shared decode)               22          24          24                   26
Cells that also drive logic outside the cone             58          8           52                   55
ECO copies (``eco_rails_``)                              0           120         0                    0
Cells that duplicate logic outside (gates, inverters)    1, 12       4, 49       0, 4                 0, 10
=======================================================  ==========  ==========  ===================  ==========

The ECO copied every cell of the cone afresh, so 53 of them duplicate logic that the layout already had, 49 of them
inverters on register outputs that the old read path shares with the write strobes and the sector fields. That is the
60 or so gates of the plan's estimate (section Rail count revision). In revision B those inverters and the decode serve
the read path and the rest together (52 cone cells drive logic outside it, against X2's 8), and 4 cells are left that
compute what another cell does. The cone itself is the same size, 120 cells against M7's 113 before the seven new
inputs of the read mux. At 1.25 GHz X2's cone has 124 cells, 57 of them
(5 gates, 52 inverters) duplicates, and revision B's synthesis 124 with 9 (1 gate, 8 inverters), 128 and 12 in B2's
routed netlist, where repair has sized and buffered some of them.

Release 1.7's configurations
----------------------------

From commit fb05786, in a clean clone with an empty build folder, ``make rails-layout DERIVATIVE=m128-rails
THREADS=4`` and then the same for ``m128-1g25-rails`` built both bases and both rail count ECOs while B2's sign-off ran
on the same machine (run R1). Every final DEF and both netlists have the checksums of the released runs:

=====================  ==================  ==================  ====================
Configuration          Final DEF           Netlist             Released in
=====================  ==================  ==================  ====================
rre-m128               7b2ad16793d2956a    d03779c21ecfd94a    M7 (1.5), X2 (1.7)
rre-m128-1g25          7b87353efc99446d    b0059b4c6f1f0baf    F3 (1.6), X2 (1.7)
rre-m128-rails         3de849fadd3a0198    23b0e97d40439b2a    X2 (1.7)
rre-m128-1g25-rails    0605635dd9f935e0    663aaf66a2659801    X2 (1.7)
=====================  ==================  ==================  ====================

The netlists of the rail count revisions are their patched syntheses, which revision B's are byte for byte. The
commits after fb05786 change no input of a layout stage (the sign-off commit dc22f36 changes the project's bench
runs only), and every setting that revision B adds defaults to the old behaviour (design review, finding 71).

Not checked
-----------

* The sign-off command judged only the layouts of B3; the project's figures above were read on B2's, whose final DEFs
  B3's equal.
* The SRAM figures rest on the macros' typical views, as in every release.
* The tree stage's own lead check and the clock report's tree estimate disagree by up to 12 ps on banks 3 and 4 at
  1.125 GHz (42 to 43 ps in the report, 35 to 37 in the stage's log), and the routed leads of the sample halves run 5
  to 15 ps under both. Nothing here makes the stage aim from a routed estimate.
* At 1.125 GHz the worst crossing at the tree is 67.1 ps against the aim of 70 (design review, finding 67).
* The placement stage's setup repair still puts hold cells on the write data trunks before the tree.
* The committed views were compared at 2, 4, 7 and 8 threads on this machine only; a build on another machine was
  not tried.
* No ATPG was run; the scan shift simulation covers the chains' shifting only.
