The 1.25 GHz grade (1g25)
=========================

The grade runs clk_eq at 0.800 ns (clk_h 1.600 ns, clk_q 3.200 ns) on the frozen RTL, the frozen outline (607 rows,
6,150 sites, 336.42 x 168.21 um) and the same macro places and pins as release 1.0. Every other target of the
specification is unchanged.

Constraints
-----------

The func and shift SDC take the clk_eq period from ``CLK_EQ_PERIOD`` (889 ps when it is not given, release 1.0's
grade). flow/grades.tcl gives each grade's period, ``make GRADE=1g25`` passes it to synthesis, every layout stage
and the project's reports, and signoff/rre-1g25.toml passes it to sign-off's timing, with ``+period_ns=0.8`` to the
bench's workload run for power. The setup uncertainties stay 26.7, 53.4 and 106.7 ps (3.3% of the new periods),
hold 10 ps, the derates 5% early and late and 10% on the SRAMs' typical-only views. The port budgets stay in ps
(800, 890, 1,950, 1,420, and 444 on ``rst_n`` and ``div_phase``). The shift mode's bound on the divider crossings is
one clk_eq period, 800 ps. The 1.125 GHz constraints read as before: ``make signoff`` on commit c60c0ba gave run R7's
figures to the last digit (run R8 below).

Runs
----

Slack in ps at SS with 5% derate and the specification's uncertainty. At placement the clocks are ideal and the
wires estimated; at global route the tree is built and the slack is after the stage's repair. Wire length is
half-perimeter after placement and the global router's total after global route. Cells are standard cells without
taps and fill. ``scripts/stage_figures.py`` reads these from each build folder. No endpoint failed setup in any row
(TNS 0 and no failing endpoint on every clock).

=====  ==============================  =========  =======  ======  ======  ========  =======  ======  =====
Run    What changed                    Stage      clk_eq   clk_h   clk_q   Overflow  Wire mm  Cells   SLVT
=====  ==============================  =========  =======  ======  ======  ========  =======  ======  =====
R7/R8  release 1.0 at 0.889 ns         placement  +37.6    +505.6  +422.8  n/a       418      40,884  8.3%
R7/R8  release 1.0 at 0.889 ns         global rt  +66.8    +369.5  +372.3  1         547      44,379  9.1%
G1     released flow at 0.800 ns      placement  +16.2    +314.6  +388.9  n/a       432      41,140  5.9%
G1     released flow at 0.800 ns      global rt  +17.7    +141.7  +322.4  3         563      44,689  6.8%
G2     repair aims 30 ps past zero     placement  +16.2    +314.6  +388.9  n/a       432      41,140  5.9%
G2     repair aims 30 ps past zero     global rt  +40.3    +164.4  +320.8  2         564      44,837  10.2%
=====  ==============================  =========  =======  ======  ======  ========  =======  ======  =====

Routed and judged by sign-off's timing checks (``signoff run signoff/rre-1g25.toml --only
slack,clocks,electrical,sdc,constrained,...``, each in an output folder of its own):

=====  =============  ==========  ==========  =====================================================================
Run    Setup          Hold        Checks      Worst setup path (func, SS)
=====  =============  ==========  ==========  =====================================================================
G1     +25.6 ps       +6.5 ps     8 passed    ``u_equalizer.g_lane[1].gain[3]`` -> ``part_low[24]`` (multiply-add)
G2     +52.6 ps       +9.1 ps     5 passed    ``u_window.window[67]`` -> ``u_equalizer.g_lane[1].product[17][15]``
=====  =============  ==========  ==========  =====================================================================

G1 and G2 were built from the working tree that became commit c60c0ba, G1 with the grade's settings empty (the
released flow, synthesis included, at 0.800 ns) and G2 with ``setup_margin 30.0``, as committed. G3 is ``make signoff
GRADE=1g25 SIGNOFF_ARGS=--record`` from an empty build folder on the content of c60c0ba: its layout is G2's, byte for
byte (8_final.def equal), and its power and drop checks failed because the workload then ran at 0.889 ns (the
configuration gained ``[power] workload``; the two checks then passed on the same layout, 127.4 mW and 1.36%). The
grade's final sign-off run is G4, below.

First placement at 0.800 ns and its causes (G1)
-----------------------------------------------

The released flow, unchanged but for the period, placed with clk_eq +16.2 ps at ideal clocks and every other clock
and port hundreds of ps clear. By path class (``scripts/unit_paths.tcl`` on 4_place.def, estimated wires, ideal
clocks)::

    path class                                slack ps
    sample SRAM read                             416.5
    sample buffer to window                      142.4
    window to equalizer                           18.3   window[151] -> g_lane[0].product[23][14]
    tap bus, interpolator to equalizer           209.6
    tap SRAM read to blend                       455.2
    within the interpolator                       21.4   fraction[2] -> tap_step[22][15]
    within the equalizer                          16.1   g_lane[1].gain[3] -> g_lane[1].part_low[26]
    offset, position model to interpolator       209.7

    setup by capturing clock        WNS ps   TNS ps  failing  endpoints
    clk_eq                            16.1      0.0        0      14341
    clk_h                            314.4      0.0        0       1952
    clk_q                            389.2      0.0        0       1988

    setup by launch and capture clock
    clk_eq -> clk_h                  181.1      0.0        0         54
    clk_h -> clk_eq                  134.9      0.0        0       1769
    clk_eq -> clk_q                  203.5      0.0        0         99
    clk_q -> clk_eq                   79.7      0.0        0        669

    setup by port group
    smp in 314.4, out_ready 329.1, out out 367.3, pes in 885.9, cmd/sts in 1213.7, cmd/sts out 1085.3,
    rst_n 181.1, div_phase 153.4

The 89 ps taken from the period fell on the multiply-add paths: inside the equalizer (the gain times sample partial
products), inside the interpolator (the fraction times tap difference steps) and from the window registers into the
equalizer's products. The SRAM reads, the tap bus, the offset path, the crossings and the ports kept more than 79 ps.
Routed, G1 held the same order at sign-off's SS parasitics: within the equalizer +25.6, within the interpolator +28.0,
window to equalizer +34.9, and the crossings clk_eq to clk_q and ``rst_n`` +33.9. SLVT stood at 6.8% of a 25%
budget: the repairs had met zero and stopped.

Fix by cause (G2)
-----------------

The paths that bind are logic-deep adder trees between registers that sit close together, so neither placement nor
the tree's latency is the lever; the drive and the threshold of their cells are. The repair after the tree and
after global routing now aims 30 ps past zero (``setup_margin 30.0``, a setting of the grade in flow/grades.tcl),
and spends SLVT and sizing on those paths alone; the ECO keeps its margin of zero. Placement is unchanged (4_place.def
equal), so there is no new placement picture. At global route clk_eq went from +17.7 to +40.3 ps with 148 more cells,
SLVT from 6.8 to 10.2% and overflow from 3 to 2 tracks. At sign-off setup went from +25.6 to +52.6 ps and hold from
+6.5 to +9.1 ps. After it the worst paths of every class, crossing and port lie between +52.6 and +59 ps::

    window to equalizer                  +52.6   within the equalizer +57.6   within the interpolator +68.0
    clk_eq -> clk_h (rst_n recovery)     +56.9   clk_eq -> clk_q +63.3        shift, divider to phase +57.0

A second attempt was not needed: the grade met at the first placement, and G2 put margin where G1 had least.

.. image:: pictures/grade_1g25_domains.png
   :width: 700

The grade's routed layout by clock domain (G4, ``make picture GRADE=1g25``, copied from
build/rre-1g25/8_final_domains.png). The floorplan, macro places and pins are release 1.0's; the cells fall in the
same regions as at 1.125 GHz (doc/rre_floorplan.png), with the clk_eq logic between the sample row and the tap banks.

Final sign-off (G4)
-------------------

Run G4 rebuilt every stage from an empty build folder with ``make signoff GRADE=1g25 SIGNOFF_ARGS=--record``
(flow at 4 threads, sign-off at 6 jobs) on commit 8807060, beside run R8 of the 1.125 GHz grade. Its layout equals
G3's byte for byte. runs/signoff.csv's rows for rre-1g25 were written by this run; the release run below compared
them. The whole target took about 22 minutes with R8 sharing the machine::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        10 of 10 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS rre-1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=37968 die_area_um2=56589 core_area_um2=54428 cell_area_um2=6724.2
             wire_length_um=4.7014e+05 power_mw=127.41 period_ns=0.8 setup_slack_ns=0.052628 hold_slack_ns=0.009116

Worst setup paths at SS, func mode (sign-off's timing report). The first are recoveries of the reset synchronizers
from ``rst_n``, whose input delay of 444 ps is a port budget::

    rst_n -> u_resets.u_sync_h.stage1_reg (recovery)                        +58.9 ps
    u_window.window[67] -> u_equalizer.g_lane[1].product[17][15]            +52.6 ps
    u_window.window[67] -> u_equalizer.g_lane[1].product[17][14]            +54.6 ps
    u_equalizer.g_lane[0].product[6][0] -> u_equalizer.g_lane[0].sum2[1][16] +57.6 ps

The worst path from each SRAM kind and of each clk_eq path class at SS, on sign-off's SS parasitics
(``scripts/unit_paths.tcl``; the SRAM figures rest on the typical-only views with a 10% derate)::

    sample SRAM read                    +444.0 ps  g_bank[2] rd_out[201] -> its read data register
    tap SRAM read to blend              +478.7 ps  u_tap_interp.u_odd rd_out[139] -> its read data register
    sample buffer to window             +147.8 ps
    window to equalizer                  +52.6 ps
    tap bus, interpolator to equalizer  +140.8 ps
    within the interpolator              +68.0 ps
    within the equalizer                 +57.6 ps
    offset, position model to interpolator +281.7 ps

Worst hold at FF, the same in func and shift (a scan path between two read data registers of a tap bank)::

    u_tap_interp.u_even.rdata[209] -> u_tap_interp.u_even.rdata[206] (SI)   +9.1 ps
    rst_n -> u_resets.u_sync_q.stage2_reg (removal)                         +33.5 ps

Each crossing's worst path at SS and FF, with start and end registers, is the grade's crossing table in the
integration notes. Worst of all: setup +138.4 ps (clk_h to clk_eq, SS, into a sample SRAM), hold +14.3 ps (clk_h to
clk_eq, FF).

Port budgets count from the mean clock arrival of each domain's registers; sign-off's clocks check gives the spread
of the port registers around that mean::

    port_skew/func/SS/clk_h      11.7 ps (at most 80), 116 port registers
    port_skew/func/SS/clk_eq      5.5 ps (at most 40), 10 port registers
    port_skew/func/SS/clk_q       5.6 ps (at most 160), 242 port registers
    port_skew/shift/SS/scan_clk   9.3 ps (at most 500), 373 port registers

By port group at SS (routed, ``scripts/unit_paths.tcl``): smp +273.8, out_ready +175.7, out outputs +376.1, pes
+761.4, cmd/sts inputs +1125.5, cmd/sts outputs +1099.5, rst_n +56.9, div_phase +159.6 ps.

Global routing ended with 2 tracks of overflow on 2 gcell edges, over the adjusted capacity only, with 564 mm of wire
(``[INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.``). Detailed routing left 0
violations, and the ECO stage found nothing to repair over func and shift at SS and FF and passed the database on.

Release run
-----------

``signoff run signoff/rre-1g25.toml --release --out build/rre-1g25/release -j 6`` on G4's layout:
``SIGNOFF PASS rre-1g25: 29 passed``, the record check
comparing every figure with the rows that G4 wrote (runs/release.rst).

Project checks at the grade
---------------------------

From the same build (``make signoff GRADE=1g25``, build/rre-1g25):

=====================  =========================================================================
Check                  Result
=====================  =========================================================================
insertion and skew     routed SS: clk_eq 273 to 321 ps (skew 47.2), clk_h 299 to 333 (34.1),
                       clk_q 268 to 315 (46.6); tree SS at most 373.2 ps (clk_h), skew at most
                       49.5; divider registers at 27.3 ps; worst crossing launch-capture
                       difference 57.3 ps at the tree, 41.8 ps routed
crossing table         worst setup +138.4 ps (clk_h to clk_eq, SS), worst hold +14.3 ps (clk_h
                       to clk_eq, FF); every crossing has paths (doc/integration.rst)
SLVT share             10.2% of 44,837 standard cells (L 28.7%, R 61.1%)
utilization            53.1% at the floorplan, 55.6% routed
floorplan and scan     13 of 13 checks, the frozen outline among them
scan shift             8 chains, every pattern out on its cycle
reset, divider and     passed as at 1.125 GHz (the same RTL; these run on clock cycles)
hand-off simulations
=====================  =========================================================================

Power is 127.4 mW on the workload run at 0.800 ns (TT, as for 1.0), against 122.2 mW at 0.889 ns. 107.5 mW of it
is the SRAMs', from their typical-only Liberty views and the specification's per-instance figures, which are given
for 1.125 GHz and not scaled with the clock, so the SRAM share is an estimate at this grade too. Static IR drop is 1.36% on VDD and 0.94% on VSS.
