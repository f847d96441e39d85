Runs
====

One row per run that reached a stage and decided something. Slack is in ps at the SS corner with 5% derate and the
specification's uncertainty; before the clock tree the clocks are ideal and hold is not yet repaired. At global route
the slack is after the repair on the routed estimates. Overflow is the global router's last figure, in tracks over the
adjusted capacity. At sign-off the slack is the worst over every clock, mode and corner, and DRC counts the markers of
rules that stock blocks do not break. Area is standard-cell area without taps and fill. Each run's record is named in
the last column.

=====  ==========  =========  ===========  ===========  =====  ========  ========  =====  ========  =================
Run    Commit      Die        Stage        WNS eq/h/q   TNS    Hold WNS  Overflow  DRC    Area um2  Record
=====  ==========  =========  ===========  ===========  =====  ========  ========  =====  ========  =================
R1     c025337     1.975:1    placement    +12/+236/    0      -3.4      n/a       n/a    5,917     taps.rst
                   TAPS=10                 +305
R2     c025337,    1.975:1    placement    +28/+167/    0      -4.8      n/a       n/a    6,530     taps.rst
       TAPS=12                             +399
R3     c48b949     1.975:1    global       +8/+280/     0      +10.0     2         n/a    n/a       signoff_first.rst
       (RTL),                 route        +343
       20ed7e4
R3     same        1.975:1    sign-off     +32.9        0      +8.5      2         0      6,737     signoff_first.rst
R4     7f556dd     2:1,       global       +42/+242/    0      +10.0     15        n/a    n/a       floorplan.rst
                   fenced     route        +250
R5     7f556dd     2:1, free  global       +67/+370/    0      +10.0     1         n/a    n/a       floorplan.rst
                              route        +372
R5     same        2:1, free  routed,      +78.7        0      +8.3      1         n/a    6,687     floorplan.rst
                              slack and
                              clocks only
R6     7f556dd     2:1, box   global       +11/+418/    0      +10.1     69        n/a    n/a       floorplan.rst
                              route        +394
E1     ad236fb     2:1, free  ECO trial    +69.7        0      +12.1     1         0      6,674     eco.rst
       + ECO
R7a    c5fd874     2:1, free  sign-off     +78.7        0      +8.3      1         0      6,687     signoff_final.rst
                              (FAIL:
                              bench
                              inside)
R7     96463bf     2:1, free  sign-off     +78.7        0      +8.3      1         0      6,687     signoff_final.rst
G1     c60c0ba     1g25,      global       +18/+142/    0      +10.0     3         n/a    n/a       grade_1g25.rst
       (tree)      released   route        +322
                   flow
G1     same        same       routed,      +25.6        0      +6.5      3         n/a    n/a       grade_1g25.rst
                              timing only
G2     c60c0ba     1g25,      global       +40/+164/    0      +10.0     2         n/a    n/a       grade_1g25.rst
                   margin 30  route        +321
G2     same        same       routed,      +52.6        0      +9.1      2         n/a    n/a       grade_1g25.rst
                              timing only
G3     c60c0ba     1g25       sign-off     +52.6        0      +9.1      2         0      6,724     grade_1g25.rst
                              (FAIL:
                              power, ir)
R8     8807060     1g125      sign-off     +78.7        0      +8.3      1         0      6,687     grade_1g25.rst
G4     8807060     1g25       sign-off     +52.6        0      +9.1      2         0      6,724     grade_1g25.rst
T1     (working    both,      global       +36/+389/    0      n/a       1         n/a    n/a       spares.rst
       tree)       spares     route        +410
                   at 40 um   (1g125)
S1     972635e     1g125,     sign-off     +34.2        0      +3.2      1         0      6,763     spares.rst
                   spares
S2     972635e     1g25,      sign-off     +34.0        0      +4.0      2         0      6,788     spares.rst
                   spares
S3     972635e     1g125,     sign-off     +34.2        0      +3.2      1         0      6,763     eco_scan_exit.rst
                   scan exit
                   ECO
S4     972635e     1g25,      sign-off     +32.6        0      +3.7      2         0      6,788     eco_scan_exit.rst
                   scan exit
                   ECO
C1     d9240d8     compact    global       +46/+425/    0      +10.0     2         n/a    6,724     compact.rst
                   A, 2:1     route        +460
C2     d9240d8     compact    global       +38/+401/    0      +10.0     3         n/a    6,694     compact.rst
                   B, 1:1     route        +413
C3a    4fc5e00     compact A  sign-off     +56.1        0      +8.0      2         0      6,724     compact.rst
                              (not
                              counted)
C3     17937f1     compact A  sign-off     +42.9        0      +4.0      2         0      6,699     compact.rst
S5     17937f1     1g125,     sign-off     +34.2        0      +3.2      1         0      6,763     release.rst
                   spares
S6     17937f1     1g25,      sign-off     +34.0        0      +4.0      2         0      6,788     release.rst
                   spares
S7     17937f1     1g125,     sign-off     +34.2        0      +3.2      1         0      6,763     release.rst
                   scan exit
                   ECO
S8     17937f1     1g25,      sign-off     +32.6        0      +3.7      2         0      6,788     release.rst
                   scan exit
                   ECO
P1     8acb511     compact A  global       +40/+462/    0      +10.0     4         n/a    6,752     power.rst
                   SRAM       route        +388
                   gates
P2     8acb511     compact A  global       +34/+364/    0      +10.0     1         n/a    6,384     power.rst
                   all gates  route        +355
P4     a588eaf     compact A  sign-off     +40.7        0      -1.0      n/a       0      6,228     power.rst
                   all gates  (failed)
P5     4c6453e     compact A  sign-off     +54.4        0      +9.5      1         0      6,268     power.rst
                   all gates
M1     83d202c     m128 A     global       +34/+421/    0      +10.0     1         n/a    n/a       m128.rst
                   (kept)     route        +370
M2     83d202c     m128 B     global       +38/+377/    0      +10.0     4         n/a    n/a       m128.rst
                              route        +397
M3     83d202c     m128 A     sign-off     +41.2        0      +9.2      1         0      6,262     m128.rst
                              (failed)
M5     192ea8a     m128 A     sign-off     +55.8        0      +7.0      1         0      6,294     m128.rst
                              (not
                              counted)
M6     8b32449     m128 A     sign-off     +56.0        0      +7.9      1         0      6,271     m128.rst
                              (open)
C6     192ea8a     compact A  sign-off     +79.8        0      +5.1      4         0      6,282     m128.rst
                   all gates  (failed)
C7     8b32449     compact A  sign-off     +39.3        0      +9.2      1         0      6,304     m128.rst
                   all gates  (open)
M7     aeb5346     m128 A     sign-off     +56.0        0      +7.9      1         0      6,271     m128.rst
C8     aeb5346     compact A  sign-off     +39.3        0      +9.2      1         0      6,304     m128.rst
                   all gates
C9     aeb5346     compact A  final,       +44.7        0      +9.0      2         n/a    n/a       m128.rst
                   1.4's      timing
                   settings   only
S9     aeb5346     1g125,     sign-off     +34.2        0      +3.2      1         0      6,763     release.rst
                   spares
S10    aeb5346     1g125,     sign-off     +34.2        0      +3.2      1         0      6,763     release.rst
                   scan exit
                   ECO
F1     cb779e3,    m128 A,    global       +29/+272/    0      +10.0     1         n/a    n/a       m128_1g25.rst
       020347c     1.25 GHz   route        +337
       entry
F1     same        m128 A,    sign-off     +9.1         0      +7.1      1         0      6,388     m128_1g25.rst
                   1.25 GHz
F2     020347c     m128 A,    global       +48/+233/    0      +10.0     1         n/a    n/a       m128_1g25.rst
                   1.25 GHz   route        +370
F2     same        m128 A,    sign-off     +45.9        0      +9.7      1         0      6,499     m128_1g25.rst
                   1.25 GHz
F3     4a5f053     m128 A,    sign-off     +45.9        0      +9.7      1         0      6,499     m128_1g25.rst
                   1.25 GHz
X1     695a85d     m128 A,    sign-off     +56.1        0      +8.1      n/a       0      6,298     eco_rails.rst
                   rails ECO  (FAIL:
                              goals)
X1     same        m128 A,    sign-off     +45.9        0      +8.5      n/a       0      6,526     eco_rails.rst
                   1.25 GHz,
                   rails ECO
X2     5c6acbc     m128 A,    sign-off     +56.1        0      +8.1      n/a       0      6,298     eco_rails.rst
                   rails ECO
X2     same        m128 A,    sign-off     +45.9        0      +8.5      n/a       0      6,526     eco_rails.rst
                   1.25 GHz,
                   rails ECO
T6     05a9a6f     m128 A,    global       +37/+376/    0      +10.0     2         n/a    n/a       m128b.rst
                   rev. B     route        +402
T6     same        m128 A,    global       +34/+217/    0      +10.0     1         n/a    n/a       m128b.rst
                   rev. B,    route        +351
                   1.25 GHz
B1     96c540e     m128 A,    sign-off     +44.7        0      +9.1      2         0      6,424     m128b.rst
                   rev. B     (handoff-
                              sim FAIL)
B2     fb05786     m128 A,    sign-off     +44.7        0      +9.1      2         0      6,424     m128b.rst
                   rev. B     (gate
                              mutants
                              FAIL)
B2     same        m128 A,    sign-off     +35.3        0      +9.5      1         0      6,608     m128b.rst
                   rev. B,    (gate
                   1.25 GHz   mutants
                              FAIL)
B3     dc22f36     m128 A,    sign-off     +44.7        0      +9.1      2         0      6,424     m128b.rst
                   rev. B
B3     same        m128 A,    sign-off     +35.3        0      +9.5      1         0      6,608     m128b.rst
                   rev. B,
                   1.25 GHz
A1     44f388b     m128 A,    sign-off     +44.7        0      +9.1      2         0      6,424     stuck_at.rst
                   rev. B
A1     same        m128 A,    sign-off     +35.3        0      +9.5      1         0      6,608     stuck_at.rst
                   rev. B,    (pattern
                   1.25 GHz   faults
                              FAIL)
A3     9b90b19     m128 A,    sign-off     +44.7        0      +9.1      2         0      6,424     stuck_at.rst
                   rev. B
A3     same        m128 A,    sign-off     +35.3        0      +9.5      1         0      6,608     stuck_at.rst
                   rev. B,
                   1.25 GHz
Q2     109c0af     m128 A,    clock        n/a          n/a    n/a       1         n/a    n/a       reset.rst
                   rev. B     report
                              (FAIL:
                              gate pair
                              73.7 ps)
Q2     109c0af     1g125,     sign-off     n/a          n/a    n/a       n/a       n/a    n/a       reset.rst
                   both       (FAIL:
                   grades     electrical)
Q3     36e9455     m128 A,    sign-off     +64.0        0      +9.1      1         0      6,486     reset.rst
                   rev. B     (FAIL:
                              rebuilt)
Q3     same        m128 A,    sign-off     +39.8        0      +6.3      1         0      6,538     reset.rst
                   rev. B,    (FAIL:
                   1.25 GHz   rebuilt,
                              routing)
Q3     same        m128 A     clock        n/a          n/a    n/a       n/a       n/a    n/a       reset.rst
                              report
                              (FAIL:
                              71.2 ps)
Q3     same        m128 A,    sign-off     +44.8        0      +9.7      1         0      6,539     reset.rst
                   1.25 GHz
Q4     cb576fa     1g125      sign-off     +29.7        0      +7.9      3         0      6,666     reset.rst
Q4     same        1g25       sign-off     +59.4        0      +8.3      1         0      6,856     reset.rst
Q4     c07d61e     1g125,     sign-off     +29.7        0      +7.9      3         0      6,666     reset.rst
                   scan exit
                   ECO
Q4     c07d61e     1g25,      sign-off     +58.1        0      +8.3      1         0      6,856     reset.rst
                   scan exit
                   ECO
Q5     322a574     m128 A,    sign-off     +64.0        0      +9.1      1         0      6,486     reset.rst
                   rev. B
Q5     same        m128 A,    sign-off     +39.8        0      +6.3      1         0      6,538     reset.rst
                   rev. B,
                   1.25 GHz
V1     91c2710     1g125      sign-off     +29.7        0      +7.9      3         0      6,666     divider_bench.rst
V1     same        1g125,     sign-off     +29.7        0      +7.9      3         0      6,666     divider_bench.rst
                   scan exit
                   ECO
V1     same        1g25       sign-off     +59.4        0      +8.3      1         0      6,856     divider_bench.rst
V1     same        1g25,      sign-off     +58.1        0      +8.3      1         0      6,856     divider_bench.rst
                   scan exit
                   ECO
V1     same        m128 A,    sign-off     +44.8        0      +9.7      1         0      6,539     divider_bench.rst
                   1.25 GHz
V1     same        m128 A,    sign-off     +64.0        0      +9.1      1         0      6,486     divider_bench.rst
                   rev. B
V1     same        m128 A,    sign-off     +39.8        0      +6.3      1         0      6,538     divider_bench.rst
                   rev. B,
                   1.25 GHz
=====  ==========  =========  ===========  ===========  =====  ========  ========  =====  ========  =================

R3 was also run again on this machine from commit f675f7f for the floorplan comparison, with the same figures at
placement and global route to within a few ps. The hand-off views were first built on that layout (handoff.rst) and
then again on R7's.

G1 to G4 are the 1.25 GHz grade (clk_eq at 0.800 ns) on the frozen outline; their slack at global route and
sign-off is at 0.800 ns. G3 failed only power and IR, because the workload then ran at 0.889 ns; the grade's
configuration gained the workload's period and G4 repeated the run. R8 is the 1.125 GHz grade again on the release
1.1 commit, from an empty build folder, with R7's figures.

S1 to S4 are release 1.2: the bases of both grades with spare cells (S1, S2) and the scan exit ECO on each (S3, S4),
all four from two ``make signoff`` calls on commit 972635e with empty build folders. T1 was the first spare trial at a
40 um grid, judged at global route (1.125 GHz row; the 1.25 GHz trial gave +44/+204/+334 with overflow 1); its
sign-off run at 1.25 GHz is not counted because its build folder was rebuilt while the run read it
(runs/spares.rst).

C1 to C3 are the compact derivative of release 1.3 (runs/compact.rst): floorplans A and B taken to global route from
one netlist (C1, C2), and A signed off from an empty build folder (C3). C3a was A's first sign-off; it passed, but its
reset unit's spare group was split around a macro, and after the fix of commit 17937f1 it was run again as C3. S5 to S8
are both grades of release 1.2 built and signed off again from commit 17937f1 with empty build folders, because the
derivative changed files that their flow reads; every figure equals S1 to S4. An earlier such pair from commit
d9240d8, with the same figures, is not counted, because the makefiles and the spare stage changed after it.

P1 to P5 are release 1.4's power recovery on the compact derivative (runs/power.rst). P1 (SRAM clock gates only) and
P2 (every gate) were routed and judged by the power check alone (94.83 and 88.77 mW), and P5 was signed off from an
empty build folder with 88.94 mW. P2a, the first layout with every gate, clocked two SRAM gates through another gate's
branch and failed the workload on its routed netlist; P3 stopped when the disk filled; neither is counted. P4 failed
hold in shift by 1.0 ps and the slew limit on three pins; its build folder was removed before its overflow was read.

M1 to M7 and C4 to C9 are release 1.5 (runs/m128.rst): the memory derivative's floorplans at global route (M1, M2),
its first layouts and sign-off runs (M3 to M6) and compact laid out again with the tap gate fix (C4 to C7). M6 and C7
passed every check but power, ir and the power goal, which stopped on the locked SRAM power table. With m128's own
locked limits, M7, C8 and the base's S9 (with its scan exit revision, S10) ran from commit aeb5346 with empty build
folders and ended in SIGNOFF PASS. M7 and C8 have the layouts of M6 and C7 (byte-identical DEFs), and S9 and S10
those of release 1.2 (byte-identical DEFs to a build of commit 972635e, and the record rows unchanged). C9 is a trial
that divides compact's loss of setup between release 1.4 and 1.5: C7's netlist under release 1.4's settings, judged by
the sign-off command's timing checks alone.

F1 to F3 are release 1.6, the memory derivative at the 1.25 GHz grade (runs/m128_1g25.rst). F1 ran m128's settings at
0.800 ns and failed the port buffer check, with setup at +9.1 ps on the capture registers' write data to the far
sample banks. F2 added the grade's two settings, SRAM hold delay at the SRAM pins and held port buffers, and passed
every check but the record, which had no rows yet. F3 ran from commit 4a5f053 with an empty build folder and ended in
SIGNOFF PASS, with F2's layout.

X1 and X2 are release 1.7, the rail count revision as a functional ECO on M7's and F3's layouts (runs/eco_rails.rst).
Each ran ``make signoff`` of both revisions from empty build folders, the bases built one after the other and
byte-identical to M7 and F3, then both sign-offs side by side. X1 failed m128-rails on its own nets_rerouted bound,
which had left out the removed gates' nets; X2 ran with the bound counted from the synthesis, the equivalence run in
two steps and the assertion reading the add's operand. The ECO has no global route, so overflow is n/a.

B0 to B3, T1 to T7 and R1 are release 1.8, revision B of the memory derivative on both grades (runs/m128b.rst). The
trials T1 to T7 changed the SRAM clock branches, the clock tree stage's handling of late SRAM pins and the ECO's hold
repair at SRAM pins, each laid out again from the floorplan; T6's rows are the settings of the first sign-off runs at
global route. B1 and B2 passed the sign-off command and failed a project check each (the hand-off simulation, then the
gate mutants) on the locked bench, which reads the new register as unmapped. B3 ran from dc22f36 with the layouts of
B2. R1 built release 1.7's four configurations again from fb05786 and gave the released final DEFs byte for byte.

A1 is release 1.9, the stuck-at test of revision B, on B3's layouts rebuilt byte for byte (runs/stuck_at.rst). Its
1.25 GHz fault injection was killed for memory. R2 built release 1.7's configurations again from b4d562b, byte for
byte. A3 is release 1.9's sign-off from 9b90b19 with the generator's shift simulation and the fault injection's
known start state, again on B3's layouts byte for byte, every project check passing on both grades.

Q1 to Q5 are release 1.10, the asynchronous reset mend, laid out afresh on every configuration that it keeps
(runs/reset.rst). Q1 (1474014) was stopped within minutes, before any verdict, when the runout write simulation found
the first form's RTL race. Q2 (109c0af) failed m128b's clock report on the new gate pair and the bases' port buffers
and, at 1.25 GHz, slew. Q3 (36e9455) gave revision B's layouts, whose sign-off failed only the rebuilt check of the
committed views (and at 1.25 GHz the routing rules check, stopped for memory), m128-1g25's sign-off, and m128's
clock report failure, which withdraws m128. Q4 (cb576fa, the scan exit ECO of c07d61e) signed off the bases and
Q5 (322a574) revision B, with Q3's final DEFs byte for byte.

V1 is release 1.10's sign-off from 91c2710 with the corrected divider bench, every configuration that the release
keeps from an empty build folder (runs/divider_bench.rst): the final DEFs of Q3 to Q5 byte for byte, SIGNOFF PASS and
every project check passing on each, and the release bars again on both grades of revision B (AR3).
