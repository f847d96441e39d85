Spare cells (release 1.2)
=========================

Release 1.2 adds a spare set to the base layers of both grades, so that a fix after the base masks can be wired in
metal. The plan derives the mix, the count and the places (plan, section Spare cells). flow/spares.tcl places them in
the global placement stage, after the scan chains are stitched, and detailed placement makes them legal. Nothing else in
the RTL, the constraints, the outline or the flow settings changed, so the differences below come from the spares alone.

The set
-------

Forty groups of the same 14 cells, the same in both grades (counted in the DEF of the global placement stage of runs
S1 and S2):

=====================  ======  ===========================================================
Cell (LVT)             Count   Inputs
=====================  ======  ===========================================================
INVx2                  80      tied low
BUFx4                  40      tied low
NAND2x1                80      tied low
NOR2x1                 80      tied low
AOI22x1                40      tied low
OAI22x1                40      tied low
XOR2x1                 40      tied low
DFFHQNx1               40      clock and D low
DFFASRHQNx1            40      clock and D low, set and reset inactive (high)
TIELOx1, TIEHIx1       40 each one of each per group
all                    560     480 spares and 80 ties
=====================  ======  ===========================================================

=======================================  ======  ==============================================================
Place                                    Groups  Where (um, core origin at the die's 2.16 um margin)
=======================================  ======  ==============================================================
Regular grid, 30 um pitch                29      11 columns x 5 rows, less the points within 3 um of a macro
Clock root (dividers, synchronizers)     1       at the clk_eq pin, 181.0, 3.0
Reset unit                               1       219.3, 68.3 (centre of ``u_resets`` after global placement)
Capture                                  1       55.7, 28.8
Sample buffer                            1       151.9, 82.1
Window                                   1       130.0, 105.4
Interpolator                             1       171.4, 112.2
Equalizer                                1       176.9, 110.5
Output                                   1       317.0, 115.1
Position model                           1       246.5, 138.3
Packet, registers                        2       205.5, 148.3 and 226.8, 128.0
=======================================  ======  ==============================================================

Detailed placement kept every group together: no group spans more than 6 um, half of them moved no cell more than
0.5 um, and the largest moves were the capture group (30 um, its centre fell between the two west macros) and the
reset group (21 um). runs/pictures/spares_1g125.png is the 1.125 GHz layout of run S1 by clock domain with the spares
in magenta (``make picture``). The dense clk_eq logic in the middle holds the grid groups of rows 3 and 4 and the unit
groups, which show there as small marks. Most of the south half is macro, so its grid points fell on the channels and
the east and west edges.

A first trial with a 40 um grid placed 29 groups (406 cells), and its picture showed few grid groups inside the logic:
most stood in the empty north corners. The pitch went to 30 um, which puts about twice as many grid points over the
logic for 154 more cells. The trial's global route figures were +36.1 ps (1.125 GHz) and +44.4 ps (1.25 GHz) on
clk_eq. Its 1.25 GHz sign-off run ended in SIGNOFF PASS, but a later make call with the wrong grade rebuilt that build
folder while the run was still reading it, so the run is not counted.

Base figures before and after
-----------------------------

Sign-off figures of the release runs (``make signoff SIGNOFF_ARGS=--record`` from empty build folders on commit
972635e), against release 1.1's runs R8 and G4:

==============================  =============  =============  =============  =============
Figure                          1.125 GHz R8   1.125 GHz S1   1.25 GHz G4    1.25 GHz S2
==============================  =============  =============  =============  =============
Setup, worst of every mode      +78.7 ps       +34.2 ps       +52.6 ps       +34.0 ps
                                                                             (rst_n
                                                                             recovery)
Hold, worst of every mode       +8.3 ps        +3.2 ps        +9.1 ps        +4.0 ps
                                               (shift FF)                    (shift FF)
clk_eq at global route          +66.8 ps       +22.6 ps       +40.3 ps       +32.6 ps
clk_eq at placement (ideal)     +37.6 ps       +37.4 ps       +16.2 ps       +16.5 ps
Placed cells                    44,379         45,305         44,837         45,414
SLVT share                      9.1%           7.1%           10.2%          10.3%
Cell area                       6,687 um2      6,763 um2      6,724 um2      6,788 um2
Utilization (routed)            55.6%          55.7%          55.6%          55.7%
Overflow at global route        1              1              2              2
Power on the workload (TT)      122.2 mW       122.1 mW       127.4 mW       127.4 mW
Static IR drop, worst rail      1.36%          1.39%          1.36%          1.33%
Insertion, tree / routed (max)  358 / 326 ps   359 / 321 ps   373 / 333 ps   368 / 325 ps
Skew in a domain, routed        50.8 ps        49.5 ps        47.2 ps        52.9 ps
Crossing skew, routed           55.7 ps        63.8 ps        41.8 ps        47.1 ps
==============================  =============  =============  =============  =============

The S2 setup row is the grade's worst path of every kind, which is now the ``rst_n`` recovery into
``u_resets.u_sync_h.stage2_reg`` at +34.0 ps; its worst register path is +45.2 ps. S2 is before the ECO, and the
ECO's S4 gives +32.6 ps on that same recovery path (runs/eco_scan_exit.rst).

With ideal clocks the spares change nothing (+37.4 against +37.6 ps at 1.125 GHz). The loss comes after the clock
tree, which is built anew around the slightly moved cells. At 1.125 GHz the worst path after the tree runs from the
window into an equalizer product register with its launch clock at 312.7 ps and its capture clock at 267.5 ps at SS,
45 ps against it, and repair at this grade aims at zero slack, so it stops once the path passes. The clock trees stay
inside every target of the clock report, with skew within a domain at most 52.9 ps and across crossings at most
63.8 ps against 80. Hold
is now set by the shift mode at FF, from ``scan_in[2]`` into the first flop of a chain in a sample-buffer read register
(+3.2 ps, and +4.0 ps at 1.25 GHz from ``scan_in[1]``), where release 1.1's worst hold was +8.3 and +9.1 ps. The spares do not sit on either path. We took both as they are,
since every figure stays inside its limit and the repair settings are those of release 1.1.

Record rows
-----------

The rows of rre and rre-1g25 in runs/signoff.csv were written anew by runs S1 and S2 (``--record``), because the
spares moved the base's figures by more than the record check's 2%: setup by 44.5 ps and 20.0 ps of slack, the cell
area by 1.1% and 0.9%. The rows of the two scan exit revisions are new (runs S3 and S4).

Not checked
-----------

The spares' own function is not simulated, since no test drives them. That a spare input tied low keeps its output
steady is taken from the cell function. The gate-level benches and the scan shift simulation ran with the spares in
the netlist and passed.
