==========================
rre retry equalizer plan
==========================

The block ``rre`` is the TDMR retry equalizer of a disk controller, built in ASAP7 for 1.125 GHz at the SS corner
(0.63 V, 100 C). When a sector fails to decode, the block captures it from two readers that straddle the track, learns
the track's repeatable runout from the servo PES, turns each 32-position block's reader offset into a set of interpolated
2D taps, and equalizes the buffered sector at two positions per clk_eq cycle. Configuration and status travel on a 32-bit
packet port. The block has about 44,000 placed cells (44,379 in run R7) with ten SRAMs and makes its own half- and quarter-rate
clocks.

``rre`` is one flat level. A partition would put a second clock tree and a block boundary inside the 420 ps insertion
budget and the one-period crossings, and a layout of this size takes only minutes, so we do not split it.

This document is the specification of the block's structure, sizes, clocks and floorplan. What is seen at the ports and
registers is given in the interface specification, and what the chip must do around the block in the integration notes.

Operation
=========

A retry descriptor arrives as a command packet. It carries the mode, the sector length (a multiple of 32 positions, at
most 37,632), the angle of the first block, the angle step per block, the mapping from offset to grid point, and the
output scaling.

In capture mode the sector starts with the first sample beat after a fixed arming delay. Capture packs 21 positions into
each word and writes the words in order into the sample buffer. At the descriptor's length the last part-word is written
padded with zeros, and the packing register is cleared for the next sector. The equalizer trails capture and never
passes its write pointer. In replay mode nothing is captured, and the equalizer runs again over the sector already in the
buffer, usually with another grid or offset mapping.

For every block the position model gives an offset, the tap interpolator blends the two grid points around it, and the
equalizer switches to the new taps on the block's first position. Block 0 starts, and every later switch happens, only
when the next taps are valid. The position model starts on the descriptor and runs ahead through a short offset queue, so
from block 1 on the next taps are ready before they are needed.

Output leaves as four positions per clk_h beat on a valid/ready port. Backpressure stalls the equalizer, the window, the
interpolator and offset generation. Capture and PES learning never stall, because their ports have no ready. Capture
never needs to, since the buffer holds a whole sector, and PES learning has priority on the runout SRAM. A status word
reports the end of every sector.

Throughput is two positions per clk_eq cycle. A 36,864-position sector leaves as 9,216 beats of two clk_eq cycles each,
which is 18,432 cycles from the first beat to the end of the last with no bubble. The specification allows at most 18,500.
The testbench's workload run reports this figure as ``sector_cycles`` and the time from descriptor to first output as
``fill_cycles``.

Units
=====

Cell counts are synthesis estimates at ``TAPS`` = 10, before scan, clock tree and repair buffers. They add up to about
36,600. Layout adds about 13,000 more (clock tree, scan hold repair at about 800 buffers per 2,900 flops, and mostly SRAM
hold buffers, since every SRAM input needs 50 ps of hold at every corner). That gives about 49,600 placed cells. SRAM
hold buffers go once on the shared write-data and address nets, ahead of the fan-out to the banks.

That estimate was high. At ``TAPS`` = 12, the top of the range, synthesis gives 37,479 cells and the routed layout
44,379 (run R7), so layout added about 6,900 rather than 13,000. The difference is hold repair, which the allowance
counted mostly as SRAM hold buffers. The SRAM clock pins hang on the register trees 30 ps ahead of their registers, so
the SRAM inputs need little hold repair, and the routed layout holds 3,125 hold buffers in all. Timing and slew repair
account for about 3,700 cells and the clock trees for about 640.

==================================  ===============  ===============  ======  ============================================
Unit (module)                       Clock            Memories         Cells   Job
==================================  ===============  ===============  ======  ============================================
``rre_capture``                     clk_h                             3k      packs 4 positions per beat into 21-position
                                                                              words and hands each word to clk_eq
``rre_sample_buffer``               clk_eq           7 x 256x256      2k      bank and address decode, write and read
                                                                              arbitration
``rre_window``                      clk_eq                            4k      reads words ahead and presents a
                                                                              two-position window with the tap history
``rre_position_model``              clk_q            1 x 256x64       3k      learns runout per wedge, gives one offset
                                                                              per block
``rre_tap_interp``                  clk_eq           2 x 64x256       5k      offset to grid point and fraction, blends
                                                                              taps and gain
``rre_equalizer``                   clk_eq                            14k     two outputs per cycle, gain, rounding and
                                                                              saturation
``rre_output``                      clk_eq, clk_h                     1.5k    two positions per clk_eq into four per
                                                                              clk_h, FIFO, valid/ready
``rre_packet``, ``rre_regs``        clk_q, clk_eq                     4k      command parser, registers, status stream
``rre_clocks``, ``rre_resets``      all                               0.1k    bypass muxes, dividers, reset synchronizers
==================================  ===============  ===============  ======  ============================================

SRAMs, clock gates, clock muxes and synchronizers sit behind wrappers (``rre_sram_*``, ``rre_clock_gate``,
``rre_clock_mux``, ``rre_sync``). The equalizer and the window are the hardest units, followed by the interpolator.

Size parameter
--------------

The size is set by ``TAPS``, the number of taps per reader. The range is 8 to 12. Throughput
does not depend on it. Most of the equalizer scales with it (2 x ``TAPS`` products per output position), so one tap more
or less moves the total by about 1,400 synthesized cells at the equalizer alone (14k / 10). The cells are counted at the first
synthesis and again at the first placement with repair, and ``TAPS`` is then set to come nearest 50,000 placed cells.

The first synthesis and placement with repair gave these counts (placed cells leave out the tap cells):

=====  ==================  ===============
TAPS   synthesized cells   placed cells
=====  ==================  ===============
10     33,862              38,298
12     37,489              42,235
=====  ==================  ===============

The clock tree and the hold buffers come on top of the placed figure, so we set ``TAPS`` = 12, the value nearest
50,000 placed cells. The runs record gives the runs behind these counts.

Memories
========

=====================  ====================  =====  =======  ==========================================================
Memory                 Macro                 Count  Clock    Word
=====================  ====================  =====  =======  ==========================================================
Sample buffer          fakeram7_256x256      7      clk_eq   21 positions x 2 readers x 6 bits, 4 bits spare
Tap grid, even, odd    fakeram7_64x256       2      clk_eq   ``TAPS`` taps of 10 bits per reader, 12-bit gain
Runout                 fakeram_256x64        1      clk_q    two wedges of 32 bits
=====================  ====================  =====  =======  ==========================================================

All ten are single-port macros. A read returns data one cycle after the address, and a read during a write returns the
old word. The kit has only a typical timing view for them, with read data 218 ps after the clock and 50 ps setup and
hold on every input. Their timing carries a 10% derate (240 ps read), and every figure that rests on it is an estimate.
The 64x256 macro has no simulation model in the kit, so the project writes one.

A sample word holds 21 positions of two 6-bit samples, which is 21 x 12 = 252 of the 256 bits. Seven banks of 256 words
give 1,792 words, or 1,792 x 21 = 37,632 positions, which is the longest sector. A 36,864-position sector fills
1,755 words and 9 positions of word 1,755 (1,755 x 21 = 36,855). Word i goes to bank i mod 7, so consecutive words are
spread over all banks and each bank sees one capture write and one window read every 7 words, that is every
7 x 21 / 2 = 73.5 clk_eq cycles.

The grid holds 128 points, with point 2k in the even bank and 2k+1 in the odd bank, so that the two points around any
offset are read in one cycle. At ``TAPS`` = 12 the taps use 2 x 12 x 10 = 240 bits, and the gain sits at the top in bits
244 to 255.

The runout SRAM has 256 words of two 32-bit wedges, 512 wedges in all. A block needs the runout of two adjacent wedges,
which is at most two reads, and lasts four clk_q cycles. An accepted PES beat costs a read and a write, and beats are at
least 16 clk_q cycles apart. In 16 clk_q cycles the port therefore carries at most 4 x 2 + 2 = 10 accesses, which leaves
room for packet reads and writes.

Block schedule
==============

A block of 32 positions lasts 16 clk_eq cycles at two positions per cycle, which is 4 clk_q cycles. The offset for the
next block is made in the clk_q cycle that follows the start of the current block, and that clk_q edge can come up to 3
clk_eq cycles after the start. Each offset is therefore registered in clk_q at least 16 - 3 = 13 clk_eq cycles before its
block's first sample enters the equalizer. The 13th cycle loads the lane tap registers from the next-taps register, so
the interpolator has at most 12 clk_eq cycles from the clk_q offset register to the next-taps register.

=====  ==============================================================================================================
Cycle  Step
=====  ==============================================================================================================
1      clk_q to clk_eq crossing register, then the offset queue
2      offset register in the interpolator
3      grid coordinate t = offset - origin (17 bits)
4      shift and clamp to [0, 8128], point and fraction registered
5      even and odd bank addresses presented, SRAM read
6      read data ordered into low and high point by parity, difference high - low registered
7      difference times fraction (11 x 6 bits) for each of the 2 x ``TAPS`` taps and the gain
8      round, shift and add the low point into the next-taps register
9-12   spare
=====  ==============================================================================================================

Cycles 2 to 8 take a fixed seven cycles, which leaves four spare for the SRAM's derated timing and for a repeater stage
on the next-taps bus if placement needs one. In steady state the offset queue keeps the position model ahead, so the
13-cycle figure is the bound for a queue that has just run empty. Assertions in ``rre_tap_interp`` and
``rre_equalizer`` check the bound and that the taps switch on the block's first position.

Equalizer pipeline
==================

Each output position takes 2 x ``TAPS`` products of a 6-bit sample and a 10-bit tap, an adder tree, a multiply by the
12-bit gain, then rounding and saturation to 8 bits. Two such lanes run side by side. The taps in use sit in registers
local to each lane and load from the next-taps register on the block boundary, so the 240-bit tap bus never lies on a
multiply path.

Every stage is budgeted at SS with scan flops. In the kit's SS tables the scan flop (SDFHx1, LVT) has about 75 ps
clock-to-Q and 30 ps setup at 40 ps clock slew. The setup uncertainty is 3% of 889 ps, or 26.7 ps, and cells and wires
carry a 5% late derate.

    (889 - 26.7 - 30) / 1.05 - 75 = 718 ps of logic and wire per stage

We synthesize each stage to at most about 600 ps, which keeps about 120 ps for wire and placement buffers. The 80 ps skew
target is not subtracted, because neighbouring stages of a lane sit on the same tree branch. At SS a 3:2 compressor level
costs about 80 ps and a simple gate about 25 ps, read from the kit's LVT tables at 40 ps slew and 2.9 fF. The depths
below hold up to ``TAPS`` = 12.

=====  ======================================================================  ============================  ========
Stage  Work                                                                    Depth                         Estimate
=====  ======================================================================  ============================  ========
E1     multiply: 2 x ``TAPS`` products of 6 x 10 bits, 16 bits each            recode, 1 level, 16-bit add   370 ps
E2     adder tree: sums of four products, 18 bits                              2 levels, 18-bit add          440 ps
E3     adder tree: sums of three, 20 bits                                      1 level, 20-bit add           360 ps
E4     adder tree: final sum into the accumulator, 21 bits                     21-bit add                    280 ps
E5     gain multiply: accumulator times the high and the low six gain bits     recode, 2 levels, 27-bit add  490 ps
E6     gain multiply: high product shifted by 6 plus the low product, 34 bits  34-bit add                    320 ps
E7     round and saturate: shift by s, add one half, clamp, output register    shift, increment, compare     420 ps
=====  ======================================================================  ============================  ========

Adders are counted at about 40 ps per prefix level plus 80 ps. The estimates are planning figures and give way to the
synthesis timing report. Splitting the gain multiply into two six-bit halves keeps E5 under the 600 ps target, at the
cost of one stage of latency.

Clocks
======

=========  ====================  ==========  =========  ==============================================================
Clock      Source                Frequency   Period     Domain
=========  ====================  ==========  =========  ==============================================================
clk_eq     block pin, chip PLL   1.125 GHz   0.889 ns   window, sample buffer, interpolator, tap SRAMs, equalizer,
                                                        registers
clk_h      clk_eq divided by 2   562.5 MHz   1.778 ns   capture, output
clk_q      clk_eq divided by 4   281.25 MHz  3.556 ns   position model, runout SRAM, packets
scan_clk   block pin             100 MHz     10 ns      shift only, asynchronous to the others
=========  ====================  ==========  =========  ==============================================================

The dividers are two registers (``div_h_reg`` and ``div_q_reg``), started and stopped by two arming registers behind
the clk_eq reset synchronizer, all clocked straight from the clk_eq input buffer. ``rst_n`` reaches the dividers only
through those registers, so after it falls the divided clocks may still rise on the first two clk_eq edges, whole, and
are low from the third. ``scan_mode`` clears the two arming registers at once. Each divided clock leaves through a bypass
mux that selects scan_clk when ``scan_mode`` is high, and each generated clock is defined on that mux output. clk_eq
passes its own bypass mux, and the three muxes take scan_clk from one point. Both divided clocks rise together with a
clk_eq rising edge, and ``div_phase[1:0]`` shows the divider state at the boundary, registered on clk_eq.

Crossings
---------

Data crosses only between clk_eq and clk_h and between clk_eq and clk_q, never directly between clk_h and clk_q, so the
configuration for capture sits in clk_eq registers. Every crossing is a register-to-register path with at most a select
mux between, timed in one clk_eq period with no exception. Wide transfers (capture words, grid words, offsets) hold their
data register for the whole slow cycle and are loaded with a one-cycle enable on the fast side. The budget takes the
capturing clock's setup uncertainty and the 80 ps skew target.

=================  ==============  ==============================================  ============
Crossing           Capture         Arithmetic                                      Logic, wire
=================  ==============  ==============================================  ============
clk_q to clk_eq    clk_eq          (889 - 26.7 - 80 - 30) / 1.05 - 75              641 ps
clk_h to clk_eq    clk_eq          (889 - 26.7 - 80 - 30) / 1.05 - 75              641 ps
clk_eq to clk_h    clk_h           (889 - 53.4 - 80 - 30) / 1.05 - 75              616 ps
clk_eq to clk_q    clk_q           (889 - 106.7 - 80 - 30) / 1.05 - 75             565 ps
=================  ==============  ==============================================  ============

The rail count revision adds one path to the clk_h to clk_eq row, ``beat_rails`` to ``rails_beat`` (section Rail count
revision), and no new pair of clocks.

A select mux and a few hundred micrometres of buffered wire fit well within these figures. Hold is checked on the
coincident edge, where the path must outlast the skew plus 10 ps of hold uncertainty, and repair adds delay where it does
not.

Insertion delay
---------------

The limit is 420 ps from the clk_eq pin to every flop and SRAM clock pin on all three functional clocks, at SS with the
late derate, divider included. The three trees start from one point at the south center.

=====================  =======  =======  ==================================================================
Element                clk_h,   clk_eq   Note
                       clk_q
=====================  =======  =======  ==================================================================
input buffer           25       25
divider register       75                clock-to-Q
bypass mux             45       45
tree                   <= 260   as       420 - 145 = 275, less 15 ps for the pin wire and SRAM clock loads
                                needed
total                  <= 405   <= 420
=====================  =======  =======  ==================================================================

Trees of this size on this kit come to about 300 ps with LVT buffers and about 260 ps with SLVT buffers and M5 clock
wires. Measured here (run R5), the chain ahead of the divided trees takes 134 ps at SS (input buffer 23, divider 61,
the mux's select inverter 20 and the mux 30), and the worst sink arrives at 358 ps when the tree is built and 326 ps
routed. Clock buffers may therefore be SLVT, and clock wires use M5 and M6 with a
non-default rule on the trunks. clk_eq has only the buffer and its mux ahead of its tree. It gets a delay at its root only
as large as needed to bring its crossing registers within 80 ps of the divided-clock registers, whose chain is 75 ps
longer. These four divider registers run on the clk_eq input buffer
ahead of every tree, about 27 ps from the pin at SS. They are the sources of the divided clocks rather than sinks of the
clk_eq tree, so they are left out of the 80 ps skew target. Every path to and from them is timed with propagated clocks
in both modes, and the clock report lists their arrival apart. SRAM clock pins hang on the register trees. SLVT stays at or below 25% of cells, and flops are LVT. The
implementation reports the measured insertion per sink and the skew per domain and per crossing at SS and FF.

Resets
======

``rst_n`` asserts asynchronously and resets everything at once. The clk_h and clk_q domain resets assert with it, and
because the divided clocks stop during reset, each one also forces its port handshakes idle at once (``cmd_ready``,
``sts_valid`` and ``out_valid`` low, sample and PES beats ignored). SRAM contents are kept. Functional registers use
synchronous resets, since ASAP7 has no scan flop with an asynchronous reset.

No fall of ``rst_n`` changes an SRAM input, a clock gate enable, a clock pin or the input of a divider register between
clock edges: only registers lie between ``rst_n`` and those pins. The dividers stop through their arming registers, so
they rise at most on the first two clk_eq edges after the fall. The runout SRAM's enable is held by ``sram_hold``, which
follows ``rst_main`` through two clk_eq registers and so changes on the third clk_eq edge after the fall and on edge 18
after E0, neither of them a clk_q edge. On the derivatives its clock gate takes the requests alone, from clk_q
registers, so it may pass an edge at which ``ce`` is 0. An SRAM access on a clk_q or clk_h edge up to the second clk_eq
edge after the fall therefore completes whole, and none is made after it until the reset ends. ``scan_mode`` holds the
runout SRAM as well. ``make reset-reach`` lists every path through logic alone from ``rst_n``, and from the registers
that it clears, to those pins on a netlist, and fails on one, and ``make reset-write-sim`` drops ``rst_n`` at points up
to five clk_eq cycles before a runout write and checks the word and the edges at which those pins change.

The release of ``rst_n`` is timed on clk_eq into the first stage of a two-stage synchronizer. The release runs in this
order:

1. The dividers leave reset on a fixed clk_eq edge after the synchronizer releases, so clk_h and clk_q first rise
   together a fixed number of cycles later and ``div_phase`` is the same after every release.
2. The clk_h and clk_q domain resets stay asserted for at least two cycles of their own clock after the dividers start
   (8 clk_eq cycles for clk_q), so every synchronous reset in those domains is clocked before release.
3. The clk_eq domain reset is held until then, so that no clk_eq register can act on a stale request left in a clk_h or
   clk_q register, and is released first.
4. The clk_h and clk_q domain resets are released after it, so the clk_eq side is running when the first request crosses.

The ports take no transfer until a fixed clk_eq edge after the release, late enough for all four steps. The interface
specification gives that edge (section Reset).

Each datapath unit can also be reset alone through the CONTROL register: capture (clk_h), the equalize path (sample
buffer, window, interpolator and equalizer on clk_eq, output on clk_h) and the position model (clk_q). A reset of any one
of them aborts a running sector in every unit. All units, queues and crossings between them are cleared, ``out_valid``
drops, and exactly one SECTOR_END with the aborted flag and the sector's tag is queued. With no sector running nothing is
sent. A capture or equalize path reset leaves learning as it is. Only a position model reset clears the PES spacing, and
an update already in flight is still written. While a unit is in reset its port takes no transfer, and learned runout in the SRAM is kept. The command port is
not reset by CONTROL. The ports take transfers again from a fixed clk_q edge after the CONTROL write, given in the
interface specification (section Soft resets). A descriptor is accepted only when every unit is idle, so a unit left busy by a reset can never strand a new
sector.

Modes
=====

The block has two modes, ``func`` and ``shift``. In func mode ``scan_mode`` and ``scan_en`` are low, the bypass muxes pass
the functional clocks and every scan flop takes its D input. In shift mode ``scan_mode`` is high, every flop except the
dividers and the synchronizers runs on scan_clk, and the three trees stay balanced because their muxes take scan_clk from
one point. ``scan_mode`` clears the clk_eq reset synchronizer, so the dividers are held through a scan session and restart
from one synchronized flop afterwards. The chip pulses ``rst_n`` after every scan session, which realigns the dividers
with the neighbours.

Eight scan chains (``scan_in[7:0]``, ``scan_out[7:0]``) are inserted after the floorplan by a project script. They are
balanced, each lies within one clock domain, and none ends on a synchronizer's first stage. Divider and synchronizer flops
are on no chain. The scan ports stand in the RTL with outputs tied low and are constrained in both modes.

Ports
=====

Each port is constrained against the mean clock arrival of its own domain's registers, including clk_h and clk_q. Every
port is driven by BUFx2_ASAP7_75t_L and loaded with 5 fF. The time left inside the block is the period less the outside
delay, less the setup uncertainty of the port's clock.

============================================  =====  ========  =========  ==========  ==================================
Ports                                         Edge   Clock     Period     Outside     Inside
============================================  =====  ========  =========  ==========  ==================================
``smp_data[47:0]``, ``smp_valid``             west   clk_h     1,778 ps   800 in      1,778 - 800 - 53.4 = 925 ps
``out_data[31:0]``, ``out_valid``             east   clk_h     1,778 ps   890 out     1,778 - 890 - 53.4 = 835 ps
``out_ready``                                 east   clk_h     1,778 ps   890 in      835 ps
``pes_value``, ``pes_wedge``, ``pes_valid``   north  clk_q     3,556 ps   1,950 in    3,556 - 1,950 - 106.7 = 1,499 ps
``cmd_*``, ``sts_*``                          north  clk_q     3,556 ps   1,420 each  3,556 - 1,420 - 106.7 = 2,029 ps
``rst_n``                                     south  clk_eq    889 ps     444 in      889 - 444 - 26.7 = 418 ps
``div_phase[1:0]``                            south  clk_eq    889 ps     444 out     418 ps
``scan_in[7:0]``, ``scan_out[7:0]``           south  scan_clk  10,000 ps  3,000 each  10,000 - 3,000 - 300 = 6,700 ps
============================================  =====  ========  =========  ==========  ==================================

The clock pins (``clk_eq``, ``scan_clk``) and the static test controls (``scan_mode``, ``scan_en``) stand at the south
center beside ``rst_n`` and ``div_phase``. The scan data ports carry their 3 ns budget in shift. In func mode they are
timed against clk_eq so that no endpoint is left open.

The clk_h ports show why the divided clocks must start on the same clk_eq edge as the neighbours'. A divider one clk_eq
cycle apart costs 889 ps, which leaves 925 - 889 = 36 ps on the west and 835 - 889 = -54 ps on the east.

Floorplan
=========

The die, which is the outline that the chip sees, is a 2:1 rectangle, and its core is filled to 53% by standard cells
and macros at the floorplan.

    macros = 7 x 33.25 x 84 + 2 x 33.25 x 46.8 + 16.72 x 42 = 19,551 + 3,112 + 702 = 23,365 um2

    core area = (cells + macros) / 0.53

The core keeps a 2.16 um margin m on every side, so a core of height h is 2h + 2m wide when the die is 2:1, and
2h^2 + 2mh equals the core area.

The first synthesis at ``TAPS`` = 12 gives 5,476 um2 of standard cells, so the core is (5,476 + 23,365) / 0.53 =
54,417 um2 and h = 163.9 um. Rounded to whole rows and sites that is 607 rows and 6,150 sites, a core of 332.10 x
163.89 um (53.0%) and a die of 336.42 x 168.21 um, exactly 2:1 and 56,590 um2. The cell area is less than the planning
estimate of 7,000 um2. The outline was frozen at RTL freeze from the figure of that time, so the flow takes 607 rows and
6,150 sites from its settings rather than from the netlist. The floorplan check fails when the die differs from that
outline, when it is not 2:1 within one site of width and one row of height, or when the starting utilization leaves 52
to 54%.

Placement follows the data flow.

* The seven sample macros stand in a row flush with the south core edge. A macro's pins all lie on one vertical edge with
  the read data at one end, so each is turned (MX or R180) to bring the read data nearest the logic above. The row
  starts with a 14 um channel at the west end. The second and third macros face each other across a 14 um channel, the
  fourth and fifth across the 24 um center gap, and the sixth and seventh across another 14 um channel. The others stand
  back to back. The row is 7 x 33.25 + 3 x 14 + 24 = 299 um wide of 332.
* The 24 um gap at the south center holds the clock and scan pins, the bypass muxes, the dividers and the tree root.
* The two tap macros stand at the north center, facing each other across the interpolator, so that the tap bus drops
  straight into the equalizer below.
* The position model, the packet logic and the runout macro sit east of the tap macros but inside the die, with the
  north ports on the north edge above them.
* Capture sits inboard of the west edge above the first macros, the window above the row's center, the equalizer in the
  middle of the die and the output logic inboard of the east edge.

No region holds the clk_h and clk_q registers. Timing-driven placement puts capture by the west pins, the output logic
by the east pins and the clk_q logic by the runout macro and the north ports, up to 277 um (Manhattan) from the clock
pins. Their trees still stay inside the 420 ps insertion budget (at most 358 ps at SS when the tree is built, run R5),
because the insertion of a buffered tree on M5 and M6 changes little with distance at this size. In R5 the routed clk_h
sinks 240 to 277 um from the pins arrive by 300 ps, while the latest clk_h sink (317 ps) lies 160 to 200 um away. An earlier
floorplan kept every divided-clock sink within 200 um of the clock pins. That region kept all other cells out of about
60% of the core, split the clk_eq logic into the north-west and north-east corners and needed 60% more wire (runs R3 and
R4 in the floorplan record). clk_eq sinks may lie anywhere. The clk_q ports have 1.5 to 2 ns inside the block, which pays
for the wire from the north edge.

The power grid uses the kit's followpin rails, a mesh on M5 and M6 that also strikes the SRAMs' M4 supply stripes, and
straps on M8 and M9 that carry the block's supply pins. Signals route on M1 to M7. Static IR drop is at most 3% per rail
with the SRAMs at 9 mW per 256x256, 5 mW per 64x256 and 2 mW for the 256x64.

A project script in CI holds the placed design and the flow settings to this plan: utilization, keep-outs, pin sides,
macro orientation, scan chains and routing layers.

Spare cells
===========

From release 1.2 the base layers carry spare cells, so that a logic fix found after the base masks are made can be
wired in metal alone. The fixes that a block like this one typically needs are small control changes: a missing
qualifier or enable, a reset or clear on another condition, a changed compare, an added register stage. Each takes two
to six gates and at most one or two flops, near the logic that it changes. So every spare group holds one such fix's
worth of the common functions, and the groups are spread so that a fix finds one close by.

=====================  ======  ==========================================================
Cell                   Count   Typical use
=====================  ======  ==========================================================
INVx2                  2       inversion, a clock inversion for a falling-edge register
BUFx4                  1       a repeater or a hold delay on a rerouted net
NAND2x1                2       an added qualifier (with an inverter, an AND)
NOR2x1                 2       an added condition (with an inverter, an OR)
AOI22x1, OAI22x1       1 each  a two-way select or a set/clear term in one cell
XOR2x1                 1       a compare or a polarity fix
DFFHQNx1               1       a register stage
DFFASRHQNx1            1       a register with asynchronous set or reset, as in the reset and divider logic
TIELOx1, TIEHIx1       1 each  the group's input ties
=====================  ======  ==========================================================

A group is 14 cells and 6.6 um of row (1.8 um2). Every input is tied, the flops' clocks low, their D low and their
asynchronous set and reset inactive, and every output is open. The groups stand on a regular grid of 30 um pitch over the
core, skipping points within 3 um of a macro, so that no standard cell is further than about 21 um from a grid group
unless a macro lies between. A spare input wired 21 um away adds a few fF, which a control path at this clock can take.
More groups stand beside the clock root at the clk_eq pin, which is also where the dividers and the reset synchronizers
sit, at the centre of the reset unit's cells, and at the centre of each unit's cells after global placement (capture,
sample buffer, window, interpolator, equalizer, output, position model, packet and registers), because control fixes
gather there. With the macros taking most of the south half, both grades have 29 grid groups and 11 placed by function,
40 groups of 560 cells, of which 480 are spares and 80 their ties. That is about 1.2% of the placed cells and 0.13% of
the core (72 um2), so the outline and its starting utilization of 53% stay as frozen.

The groups are placed after global placement and before detailed placement, which makes them legal where they stand.
The gates and tie cells are marked do-not-touch, so repair and the ECO stage leave them alone. The flops are left
unmarked, because the tree builder stops on a do-not-touch flop, and with their clocks tied they are no sink of any tree.
They are created after the scan chains are stitched, so no chain passes through them.

Scan exit revision
==================

In releases 1.0 and 1.1 the clear of every reset synchronizer is ``rst_n & ~scan_mode``. When ``scan_mode`` falls with
clk_eq high, the clk_eq bypass mux gives clk_eq_core a rising edge on the same event that releases the clear of the
clk_eq synchronizer, so the synchronizer's first stage sees a clock edge and a clear release together. The RTL resolves
it one edge early, and silicon may go either way or clock the stage with a partial pulse.

The scan exit revision releases the synchronizers on a clk_eq event instead. A scan exit register, ``scan_exit_done``,
is cleared while ``scan_mode`` is high and is clocked by the falling edge of the clk_eq pin, ahead of the bypass mux,
with its D input high. It therefore rises on the first falling clk_eq edge after ``scan_mode`` falls. The clear of the
three synchronizers becomes ``rst_n & scan_exit_done`` in place of ``rst_n & ~scan_mode``, which holds them through a
scan session as before, because the register is low whenever ``scan_mode`` is high.

* The release comes half a clk_eq period before the next rising edge, whichever level clk_eq had when the mux switched,
  so no clear release meets a clk_eq_core edge. Counting from the first rising edge after that falling edge, the exit
  runs the same sequence as an ``rst_n`` release, at both levels of clk_eq.
* The register never sees scan_clk, so the level of scan_clk at the exit does not matter for the release.
* The clk_h and clk_q synchronizers share the clear. Their clocks come from the dividers, which change only on rising
  edges of the clk_eq pin. If clk_eq was stopped with a divider output high for a whole scan session, the mux switch
  gives clk_h or clk_q an edge at the exit as well, and the held clear keeps their release away from it.
* ``rst_n`` still clears every synchronizer at once through the same gate, and its release keeps its timed path, with no
  cell added on it. In func mode ``scan_mode`` is held low, so the register only adds a recovery path of about half a
  period from a falling clk_eq edge to the clears. In shift mode the clear is constant.
* With ``rst_n`` low across the exit, the first row of the interface specification's table applies only when ``rst_n``
  stays low for a clk_eq cycle after the fall, so that the register is set inside the pulse. The integration notes ask
  for that, and for a running clk_eq in any reset pulse, which also covers power-up, where the register starts in
  either state.

In the RTL the register goes into the reset unit, which takes the clk_eq pin as a new input. In the layout the change
is metal only and uses two spare cells from the group beside the clock root: a DFFASRHQNx1 for the register and an INVx2
that clocks it from the clk_eq pin's net behind the port buffer. The register's reset input takes the inverted
``scan_mode`` that the clk_eq bypass mux already has, and its D input moves to the group's tie-high net. In the base
layout the clear gate is an AND2 of the buffered ``rst_n`` and an inverter of a buffer of ``scan_mode``. The ECO moves
that buffer's input from ``scan_mode`` to the register's QN, so the inverter gives ``scan_exit_done`` to the gate, and the
hold buffers after the gate stay as they are. The register holds ``scan_exit_done`` itself, as the RTL does, so the
layout's registers match the RTL's one for one. The register stands beside the dividers and outside every tree's skew
group, like them, because its only paths are the half-period recovery paths to the clears.

Compact derivative
==================

The compact derivative is the function of release 1.2 on a smaller die. It takes the patched RTL of the scan exit
revision through synthesis and a full layout as a new mask set, at 1.125 GHz. The scan exit register is therefore an
ordinary register of the netlist rather than a wired spare. It is clocked by the falling edge of the clk_eq pin ahead of
the bypass mux, as in the revision, and is placed with the clock root cells so that its clock wire stays short.

The die is at most 45,200 um2, just under 80% of the 56,589 um2 of release 1.2, and its aspect lies between 1:1 and 2:1
wide. All other targets of the specification stay as they are, and so do the pin sides: samples on the west, equalized
output on the east, PES, wedge index and packets on the north, and the clock and scan pins at the south centre. The
1.25 GHz grade is not built on this outline. Two floorplans are derived for it below, A and B (derivatives ``compact-a``
and ``compact-b``). Their figures come from the floorplans, the macro abstracts, the timing tables of the kit and the
runs of release 1.2, and none of them is measured on the derivative.

Sizes
-----

Synthesis of the patched RTL gives 37,113 cells of 5,428 um2, a little less than the 5,476 um2 from which release 1.2
started. The ten macros take 23,365 um2 by their outlines, so the starting utilization is

    utilization = (cells + macros) / core = (5,428 + 23,365) / core

which is 66.7% on the core of A and 66.4% on that of B, against 53% in release 1.2. The floorplan check holds each
floorplan within one point of its figure.

Layout adds cells for repair, the clock trees, hold buffers and the spares. In release 1.2 the cell area grew by 23.5%,
from 5,476 um2 at synthesis to 6,763 um2 routed (run S1). We plan with 25%, which gives about 6,790 um2 of placed cells.

Floorplan A
-----------

A keeps the arrangement of release 1.2 (section Floorplan) and closes it up. The die is 300.24 x 150.12 um, 2:1 and
45,072 um2, around a core of 295.92 x 145.80 um, which is 5,480 sites of 0.054 um and 540 rows of 0.27 um inside the
2.16 um margin. In the tables below a place is the macro's lower left corner in um from the core's, and bank n is
``u_sample_buffer.g_bank[n]``.

==========  ===========  ======  =====  ==================================================================
Macro       Orientation  x       y      Pin edge faces
==========  ===========  ======  =====  ==================================================================
bank 0      MX           12.0    0      the west channel, 12.0 um wide, open to the core edge
bank 1      R180         45.25   0      a channel of 13.0 um, shared with bank 2
bank 2      MX           91.5    0      the same channel
bank 3      R180         124.75  0      the clock gap of 22.0 um (x 158.0 to 180.0), shared with bank 4
bank 4      MX           180.0   0      the same gap
bank 5      R180         213.25  0      a channel of 12.5 um, shared with bank 6
bank 6      MX           259.0   0      the same channel
tap, even   MY           102.71  99.0   the interpolator channel of 24.0 um, shared with the odd bank
tap, odd    R0           159.96  99.0   the same channel
runout      MX           213.21  103.8  20.0 um of logic up to the back of the odd bank
==========  ===========  ======  =====  ==================================================================

The sample macros stand flush with the south core edge with their read data at the top. Banks 0 and 1, 2 and 3, and 4
and 5 stand back to back, and a strip of 3.67 um is left behind the back of bank 6. The tap banks stand flush with the
north edge with their read data at the bottom, and the runout macro beside them is turned, as in release 1.2, to bring
its clock pin to its south corner. The logic band above the row is 61.8 um tall, and 15.0 um under the tap banks.

=====  ===============================================  ================  ====
Side   Ports                                            Region (um)       Pins
=====  ===============================================  ================  ====
west   ``smp_data``, ``smp_valid``                      84.0 to 145.8     49
east   ``out_data``, ``out_valid``, ``out_ready``       84.0 to 145.8     34
north  ``pes_*``, ``cmd_*``, ``sts_*``                  159.96 to 249.93  94
south  clock, reset, ``div_phase`` and scan pins        158.0 to 180.0    23
=====  ===============================================  ================  ====

Regions are measured along the edge from the core's corner. The south region is the clock gap, and the north region runs
from the odd tap bank over the runout macro to 20 um east of it.

Capture sits by the west pins at the west end of the band and in the west channel beside bank 0. Word i goes to bank i
mod 7, and the 256-bit write bus with its addresses and enables runs east along the row and drops into all four pin
channels, where the write data pins lie 7.5 to 44.3 um above the south edge. The read data of each sample macro lie at
its top (47.2 to 84.0 um), and the window sits in the strip under the tap banks, above the middle of the row, where the
seven words meet. The tap banks face each other across the interpolator. The 240-bit tap bus and the 12-bit gain come down into
the strip and spread east and west along the band to the equalizer's lanes. The runout macro stands under the north
pins, with the position model and the packet logic beside it. Output sits by the east pins at the east end of the band.

Floorplan B
-----------

B folds the row in two. The die is 212.49 x 212.49 um, 1:1 and 45,152 um2, around a core of 208.17 x 208.17 um (3,855
sites and 771 rows).

==========  ===========  ======  ======  ================================================================
Macro       Orientation  x       y       Pin edge faces
==========  ===========  ======  ======  ================================================================
bank 0      R180         0.0     0       a channel of 14.0 um, shared with bank 1
bank 1      MX           47.25   0       the same channel
bank 2      R180         104.5   0       a channel of 14.0 um, shared with bank 3
bank 3      MX           151.75  0       the same channel
runout      R180         185.0   0       the east strip of 6.45 um, open to the core edge
tap, even   MY           0.0     161.37  the interpolator channel of 18.0 um, shared with the odd bank
tap, odd    R0           51.25   161.37  the same channel
bank 4      MY           84.5    124.17  a channel of 12.0 um, shared with bank 5
bank 5      R0           129.75  124.17  the same channel
bank 6      MY           163.0   124.17  the east channel of 11.92 um, open to the core edge
==========  ===========  ======  ======  ================================================================

The south row stands flush with the south core edge with its read data at the top, and the north row flush with the
north edge with its read data at the bottom. Both rows thus turn their words toward the middle band. The band is 40.17
um tall (y 84.0 to 124.17) and widens to 77.4 um under the tap banks. The clock gap of 24.0 um (x 80.5 to 104.5) lies
between the backs of banks 1 and 2. Bank 3 and the runout macro, the odd tap bank and bank 4, and banks 5 and 6 stand
back to back.

=====  ===============================================  ================  ====
Side   Ports                                            Region (um)       Pins
=====  ===============================================  ================  ====
west   ``smp_data``, ``smp_valid``                      84.0 to 161.3     49
east   ``out_data``, ``out_valid``, ``out_ready``       84.0 to 200.0     34
north  ``pes_*``, ``cmd_*``, ``sts_*``                  84.5 to 208.1     94
south  clock, reset, ``div_phase`` and scan pins        80.5 to 104.5     23
=====  ===============================================  ================  ====

The north region lies above banks 4 to 6. The PES and packet wires cross the north row on M5 and M7, about 84 um, which
the 1.5 to 2 ns that the clk_q ports leave inside the block pay for.

Capture sits by the west pins under the even tap bank. Its write bus reaches four pin channels: banks 0 and 1 and banks
2 and 3 in the south, banks 4 and 5 in the north, and bank 6 in the east channel. The write data pins lie 7.5 to 44.3 um
above the south edge in the south row and at 163.9 to 200.7 um in the north row. The read data lie at 47.2 to 84.0 um in
the south row and at 124.2 to 161.0 um in the north row, both at the edges of the band, and the window sits in the
middle of the band near x 115, where the words meet. The tap banks stand in the north-west corner and face each other
across the interpolator. Their read data (161.4 to 173.7 um) drop into the interpolator and the equalizer in the zone
under them, which opens onto the band as the region under the tap banks does in release 1.2. The runout macro stands in
the south-east corner with its pins east, and the position model sits in its strip and in the 919 um2 between the macro
and the band. The packet and register logic sit in the east part of the band, under the north pins, and reach them
across the north row. Output sits by the east pins in the east channel and at the east end of the band.

Hold buffers at the pin edges
-----------------------------

The SRAM inputs of the kit need about 50 ps of hold, which takes about five buffers of the smallest allowed size (BUFx2,
0.073 um2) at the fast corner. From the macro abstracts a 256x256 macro has 266 inputs (256 write data, 8 address, chip
enable and write enable), a 64x256 macro 264 and the 256x64 macro 74. Five buffers on each input then take 97 um2 beside
a 256x256 macro. That is a bound. Release 1.2 shares the write data buffers ahead of the fan-out and leads the SRAM
clocks by 30 ps (section Units), and its routed layout held 3,125 hold buffers in all (run R7). The free area of a
channel below is its width less the halos over the height of its macros, and the last column adds the read registers of
the bank wrappers, which are scan flops of 0.36 um2 a bit.

=========  ==============================  ======  =======  ==========  ======  ==============
Floorplan  Channel                         Inputs  Buffers  Free area   Share   With registers
=========  ==============================  ======  =======  ==========  ======  ==============
A          west, 12.0 um (bank 0)          266     97 um2   917 um2     11%     21%
A          13.0 um (banks 1, 2)            532     194      911         21%     41%
A          clock gap, 22.0 um (3, 4)       532     194      1,667       12%     23%
A          12.5 um (banks 5, 6)            532     194      869         22%     43%
A          interpolator, 24.0 um           528     192      1,022       19%     37%
A          runout, 20.0 um                 74      27       749         4%      6%
B          14.0 um (banks 0, 1)            532     194      995         19%     38%
B          14.0 um (banks 2, 3)            532     194      995         19%     38%
B          runout strip, 6.45 um           74      27       226         12%     22%
B          interpolator, 18.0 um           528     192      741         26%     51%
B          12.0 um (banks 4, 5)            532     194      827         23%     46%
B          east, 11.92 um (bank 6)         266     97       911         11%     21%
=========  ==============================  ======  =======  ==========  ======  ==============

Even at the bound each channel stays below the placement density of 65%, and none is too narrow for its hold buffers.
The fullest is the interpolator channel of B.

Density of the logic region
---------------------------

Each macro keeps a halo of 1.08 x 0.54 um. The cells fill the core outside the macros and their halos.

===============================================  ===========  ===========  ====================
Figure                                           A            B            Release 1.2
===============================================  ===========  ===========  ====================
Core                                             43,145 um2   43,335 um2   54,428 um2
Macros and halos inside the core                 24,563       24,592       24,563
Free for cells                                   18,582       18,743       29,865
Placed cell area                                 6,790        6,790        6,763 (run S1)
Local density                                    36.5%        36.2%        22.6%
Free area under and between the tap banks        2,335        3,808        3,942
===============================================  ===========  ===========  ====================

Both floorplans leave the cells plenty of room against the placement density of 65%. They differ in where the room lies.
In A it is the band above the row (14,002 um2) and the channels of the row (4,581 um2), and under the tap banks, where
the tap bus lands, only a strip of 15 um. In B it is the band with the zone under the tap banks (11,297 um2) and the
channels and strips between the macros (7,446 um2). The window, the interpolator and the equalizer hold about 63% of the
cells (23k of 36.6k in section Units), which is about 4,300 um2 placed and 6,600 um2 at the placement density. B holds
more than half of that in the zone under and between its tap banks, as release 1.2 does. A holds about a third of it
there, and the lanes of the equalizer spread along the band on both sides of the strip, over about 160 um.

Word routes and the long paths
------------------------------

A sample word leaves its macro 240 ps after the clock (the typical view with the derate), is registered in its bank
wrapper and is then selected into the window. The read stage leaves

    (889 - 26.7 - 30 - 1.05 x 240) / 1.05 = 553 ps

for wire and buffers, and the select stage has the 718 ps of any stage (section Equalizer pipeline) less about 100 ps
for the one-hot select. A buffered route on M4 and M5 costs about 0.75 ps per um at SS, read from the kit's tables for a
BUFx4 every 100 um. The longest route runs from the far end of the read data of an outer macro to the window.

===============================  ===========================  ===========================  ===========================
Figure                           A                            B                            Release 1.2
===============================  ===========================  ===========================  ===========================
Window (core um)                 about (135, 92), strip       about (115, 104), band       (127, 103), run S1 placed
                                 under the tap banks          middle
Longest word route               168 um (bank 0 or bank 6)    138 um (bank 0 or bank 6)    194 um (bank 6)
Its wire delay                   about 125 ps                 about 105 ps                 about 145 ps
Offset path to the interpolator  about 80 um                  about 230 um                 about 100 um
===============================  ===========================  ===========================  ===========================

The longest word route fits in either stage with more than 400 ps to spare in both floorplans. Release 1.2 has a 194 um
route (run S1), and on the same floorplan run R5 measured +510.7 ps from the read to its register and +213.1 ps from the
bank register to the window at placement. The word routes do not limit either floorplan.

The limits stay the two known long paths. The window feeds the products of both equalizer lanes and must lie close to
both. In B the lanes sit under the interpolator and along the band beside the window. In A they sit on both sides of the
strip, up to about 100 um from the window, and the tap bus fans out over the same length. The offset into new taps has
12 clk_eq cycles, of which the schedule uses 8 (section Block schedule), and its first step is the crossing from clk_q
with 641 ps of logic and wire (section Crossings). In B that crossing spans about 230 um from the runout macro in the
south-east to the interpolator in the north-west, about 175 ps of wire, where release 1.2 measured +302.7 ps on a route
of about 100 um (run R5). A keeps the route near 80 um.

Routing tracks
--------------

The macro abstracts block M1 to M4 over the whole macro, so M5 to M7 cross the macros freely and M2 to M4 run only
between them. The track pitches are 0.036 um on M2 and M3, 0.048 um on M4 and M5 and 0.064 um on M6 and M7. Less the
power grid's share and the 10% that global routing holds back, that gives about 25 tracks per um on M3, 19 on M4, 17 on
M5, 12 on M6 and 13 on M7, and we count half of the 21 on M2, since the cells use the rest. The demand is 7 x 256 read
bits, 256 write bits and 252 tap and gain bits (2,300 signals), with about 10 address and control bits per sample
macro. We count
it at two cuts: the edge of a macro row, crossed by M3 between the macros and by M5 and M7, and the band at its
narrowest, crossed by M2 and M4 between the macros and by M6.

=======================  ===============================  ===============================  ==========================
Cut                      A                                B                                Release 1.2
=======================  ===============================  ===============================  ==========================
Row edge into the band   10,580 tracks for about 2,120    south 8,210 for about 1,320      12,580 for about 2,120
                         signals (5.0 times)              (6.2 times), north 9,040 for     (5.9 times)
                                                          about 1,050 (8.6 times)
Band at its narrowest    under the even tap bank, 2,180   between banks 2 and 4, 3,670     under the even tap bank,
                         (1,750 on M6) for about 1,460    (2,490 on M6) for about 1,540    2,930 for about 1,460
                         (1.5 times)                      (2.4 times)                      (2.0 times)
=======================  ===============================  ===============================  ==========================

At the band the demand is the words from the macros on the far side of the window, the write bus and, in A, the tap bus
and the window's copy for the lane beyond the cut (13 positions of two 6-bit samples, 156 bits).
Each cut has more tracks than signals, and global routing in release 1.2 ended with 1 track of overflow (run S1). The
narrowest point is the strip under the tap banks of A, where M2 and M4 give only about 430 tracks and most of the
traffic must climb to M6 over the macros.

Power grid
----------

The power grid is that of release 1.2 without change. Its M5 and M6 mesh runs at 5.4 um pitch over the whole core, so a
macro strikes the mesh with its M4 stripes wherever it stands and whichever way it is turned (six VDD and six VSS
strikes across a 256x256 macro). The M7 to M9 straps keep their 21.6 um pitch, about 14 by 7 of them over A and 10 by 10
over B, against 16 by 8 in release 1.2.

The supply enters at the M9 straps over the whole die, and the drop follows the current drawn per unit area. The SRAMs
draw the specification's 9, 5 and 2 mW at the same sizes under the same mesh, and the drop across their stripes does not
change. The cells draw the rest of the 122.1 mW of run S1 at 1.6 times the local density of release 1.2. Release 1.2
measured 1.39% on VDD and 1.06% on VSS at 56,589 um2 (run S1). If its worst drop scaled with the mean power per area, it
would grow by 56,589 / 45,072 = 1.26 to about 1.75% on VDD and 1.33% on VSS, and if it scaled with the local density of
the cells it would reach about 2.2%. Both estimates stay below the specification's 3%. The worst drop of release 1.2 sat
at the south-west corner of the core beside bank 0 (run S1), where the mesh is fed from fewer sides. B puts bank 0 and
the even tap bank into core corners and bank 6 and the runout macro within 12 um of the east edge, so its worst spot is
expected to lie higher than that of A. In A, bank 6 stands 3.67 um from the east core edge, in the south-east corner,
which is where we expect A's worst drop.

Clock reach
-----------

The clock root stands in the clock gap at the south centre, at x 169.0 in A (21 um east of the middle of the core) and
at x 92.5 in B (12 um west of it). A cannot centre its gap: four macros with the west channel and a pair channel stand
west of it (158 um), and three with their channels east of it, so the gap and the south pins sit 7% of the core's width
east of the middle. The floorplan check allows 10%. Release 1.2 reached sinks up to 277 um (Manhattan) from the clock pins with at most
359 ps of insertion at SS when the tree was built (runs R5 and S1), because a buffered tree on M5 and M6 changes little
with distance at this size. Beyond that reach we allow about 0.4 ps per um of trunk, read from the timing tables for
SLVT clock buffers (BUFx12f) every 100 um on M5.

=========================================  ====================  ====================  ====================
Figure                                     A                     B                     Release 1.2
=========================================  ====================  ====================  ====================
Root, x in the core                        169.0                 92.5                  about 179
Farthest corner of the logic region        315 um (north-west,   324 um (north-east,   343 um
                                           capture)              output)
Farthest SRAM clock pin                    179 um (even tap)     312 um (bank 6)       189 um
Farthest sink                              up to 315 um          about 320 um          277 um (run R5)
Insertion at SS when the tree is built     about 375 ps          about 380 ps          359 ps (run S1)
=========================================  ====================  ====================  ====================

A stays about 40 ps inside the 420 ps limit. In B the clock pins of the five north macros lie at the north edge, 233
to 312 um from the root, because their read data face the band and the clock pin sits at the other end of the pin edge.
These SRAM clock pins must still lead their registers by 30 ps. Bank 6 is then reached at about 373 ps at the earliest
and its registers at about 403 ps, 17 ps inside the limit, or its 266 inputs need about 30 ps more hold delay each. In A
no SRAM clock pin lies further than 179 um from the root.

Settings of both floorplans
---------------------------

Repair after the clock tree and after global routing aims at 25 ps of setup slack rather than zero (``setup_margin``
25), so that the result does not rest on the draw of one tree. In release 1.2 the 1.125 GHz base lost 44.5 ps when the
spares moved cells and the tree was built anew around them, because repair stopped as soon as the worst path passed (run
S1).

The spare set of section Spare cells is kept with its count: 40 groups of 14 cells, which are 480 spares and 80 ties.
The 11 groups by function stand as before. The 29 grid groups no longer stand on a 30 um grid over the core, much of
which is macro on this die. The logic cells after global placement are divided into 29 shares of equal count, by cuts
across the longer side of each share's extent, and a group stands at the centre of each share. The groups thus lie only
where the logic is. A centre that falls in the keep-out of a macro (the macro and 3 um around it) moves to the nearest
cell of its share outside it, and a group by function whose unit's centre falls there moves to the unit's nearest cell
in the same way. With about 6,790 um2 of cells in 18,600 um2 of free core, a share covers about 640 um2,
roughly 25 um square, so a cell in the band lies within about 18 um of a grid group. A share that runs along a narrow
channel is longer, and a cell at its end lies further away (about 42 um in the 13 um channel of A).

The floorplan check holds each floorplan to the outline of its rows and sites, a die of at most 45,200 um2 between 1:1
and 2:1 wide, the starting utilization above, the macro places and orientations of its table, pin edges that face at
least the least channel of the floorplan (12.0 um in A, 6.4 um in B) with the read data toward the band, a clock gap
clear of macros with the south pins in it, the halos, the pin sides, the scan chains and the routing layers.

Choosing the floorplan
----------------------

Both floorplans are laid out from the same netlist and compared at placement and global route, on clk_eq slack before
and after repair, wire length, overflow and the insertion of the tree. The run record of the derivative gives the
comparison and the choice. Floorplan A was kept, because B's north SRAM clocks came out 40 to 88 ps after their targets
and its global route started from negative slack, while A's tree met every SRAM target. ``compact-a`` is A as signed
off in release 1.3, and ``compact`` is A with the clock gates of section Power.

We expect B to give the better clk_eq timing. Its window, interpolator and equalizer share one region of about 3,800 um2
under and beside the tap banks, as in release 1.2, its longest word route is 138 um against 168 um, and at its narrowest
its band has 2.4 times as many tracks as signals, against 1.5 in A. A is expected to do better on the clock, with no
SRAM clock pin beyond 179 um of the root, on the offset path and on the drop at the die's corners, and it stays closest
to the arrangement that release 1.2 signed off.

If the target outline does not close after three different, well-founded floorplans, each is recorded with its cause,
the smallest outline that closes is signed off, and the 45,200 um2 target stays open.

Power
=====

Release 1.4 cuts the power of the compact derivative to at most 100 mW on the bench's workload at TT, against 122.0 mW
in release 1.3 (run C3). The function, the outline and every other target stay. The table below is C3's power by kind,
summed from the sign-off command's instance report by ``scripts/power_table.py``. An SRAM's clock pin is charged with
the energy of its Liberty view's clock pin on each toggle of the workload's activity, and the rest of its row counts as
data pins.

=========================================================  =======
Kind (run C3)                                              mW
=========================================================  =======
SRAM figure of the specification (macro_mw, ten SRAMs)     75.00
SRAM clock pins                                            27.99
registers                                                  9.95
clock tree buffers, bypass muxes                           4.02
combinational cells                                        2.65
SRAM data pins and leakage                                 1.37
repair and port buffers                                    0.82
hold buffers                                               0.17
total                                                      121.98
=========================================================  =======

The 75 mW is the per-instance figure that the specification gives for the drop analysis, and no design change moves it.
Everything we can recover lies in the other 47 mW, and more than half of that is the SRAMs' clock pins. The kit's views
charge 1.345 pJ on every edge whether ``ce_in`` is high or not, which is 3.03 mW per macro on clk_eq and 0.76 mW for the
runout macro on clk_q. Leakage is 1.35 mW, of which the macros' views give 1.29 mW, so the SLVT share is not a power
lever at TT and stays a timing choice. By unit, the sample buffer takes 25.9 mW, the interpolator 9.1, the equalizer
6.8 and every other unit less than 1.4.

We take three measures, in this order, and measure each on a routed layout with the sign-off command's power check.
They are selected by the top's parameter ``POWER_GATES``, whose default comes from the define ``RRE_POWER_GATES``.
Without the define it is 0 and the RTL is release 1.2's, so the configurations of release 1.2 build the same netlists.
The derivative ``compact-sram`` sets 1 and ``compact`` sets 2.

SRAM clock gates
----------------

At level 1 a clock gate (``rre_clock_gate``, the kit's latch-based cell) stands before each SRAM's clock pin, and its
enable is the macro's ``ce`` (for the runout macro, its requests before the reset hold). The macro then sees a clock
edge only in the cycles that access it. A sample bank is written or read about once in 37 clk_eq cycles during a sector
(a word each way every 10.5 cycles, round robin over seven banks), and the sector is 18,432 of the workload's 32,101
cycles, which leaves about 0.05 mW per sample bank. A tap bank is read once per block of 16 cycles, about 0.11 mW, and
the runout macro works only on offsets and PES. We therefore expect about 0.7 mW for the ten, a saving of about 27.3 mW.
The gate's own clock pin costs about 1 uW, so the derivative should reach about 94.7 mW with this measure alone.

The gate is placed beside the macro's clock pin, where it drives a short wire, and it hangs on the register tree in the
macro's place. The clock tree stage takes the gate's clock pin off the tree while the tree is built, and then feeds it
from a tree net as it fed the macro's pin before. The target at the macro's pin stays 30 ps ahead of the mean
register arrival of its tree, now measured through the gate, so the SRAM inputs need no more hold buffers than before.
The ICGx3 in SLVT adds about 53 ps at SS with the pin's 25 fF and its wire (46 to 54 ps in the kit's view), so the feed
is taken from tree nets that lead the target by 53 ps more. The runout macro on clk_q cannot lead its registers by the
full 30 ps through a gate, even fed from the root net of clk_q, so it takes the earliest feed and leads them by less.
Its inputs then need a few more hold buffers.

The feed must come from a net that no other gate stands ahead of. A gated branch is also a net of the tree, and a
macro fed from it would be clocked only when that gate opens. The first layout of ``compact`` did exactly that for
banks 3 and 4, and the workload failed on its routed netlist. The clock tree stage now takes feeds only from the free
tree and stops if an SRAM is clocked through any gate but its own. The bench on the routed netlist, in the sign-off
command's netlist runs and power workload, is the test of the gate wiring.

The enable closes on the gate's clock pin, which comes about 53 ps before the macro's pin, and the gate's setup is
about 36 ps at SS, so the ``ce`` paths lose about 90 ps against their timing to ``ce_in``. In release 1.3 the worst
``ce_in`` path had 256 ps of setup slack at SS (run C3). The timer checks each gate in func as a clock-gating check of
its enable against the rising edge of its clock pin, setup at SS and hold at FF. The tap banks' enables come through
logic from the grid write of the packet unit on clk_q, as their ``ce_in`` and ``we_in`` did before, so these checks
cross from clk_q to clk_eq. In shift the test enable holds every gate open, and the macros and registers behind it are
timed on the shift clock as before.

In shift mode the gate's test enable is ``scan_en``, as for the block's other gates, so the macros see every shift edge
as in release 1.3, and their pins keep the shift timing that was signed off. Their contents are not kept through a scan
session, also as before.

Register clock gates
--------------------

A register with an enable takes a multiplexer before its D pin and a clock edge in every cycle. In C3 a held SDFHx1 on
clk_eq costs 1.42 uW, almost all of it clock pin power (the bits of ``u_regs.sectors``), and a gated one that loads
rarely costs about 0.05 uW. An ICGx3 in SLVT costs about 1 uW on clk_eq. A gate therefore pays for itself from two
held bits, but the gated bank needs a tree of its own behind the gate, at least one leaf buffer of its own, and an
enable that meets the gate's setup at the root. We gate banks of at least 12 bits that load in fewer than one cycle in
two while the block works, and the window, which loads in every cycle of a running sector but holds between sectors.

===========================================  =====  =======================  =========================================
Bank                                         Bits   Enable                   Loads
===========================================  =====  =======================  =========================================
SRAM read registers, nine banks              2,268  ``read_done``            once per read of the bank
equalizer lane taps, two lanes               480    ``lane_load``            once per block
equalizer lane gains, two lanes              24     ``gain_delay[3]``        once per block
next-taps register                           252    ``stage[6]``             once per block
window's current word                        252    ``consume``              once per word, every 10.5 cycles
window                                       156    sector start, advance    every cycle of a running sector
sector fields                                92     ``desc_accept``          once per sector
===========================================  =====  =======================  =========================================

These are 3,524 bits, which drew 4.8 mW in C3. We expect about 4.6 mW back from the registers, and some from the leaf
buffers that clock them. The window saves only the 43% of the workload between sectors, about 0.1 mW. The
multiplexers that leave take about 510 um2 out of synthesis.

Unlike the SRAM gates, a register gate is the only enable of its bank: the gated register has no hold multiplexer, so
an enable stuck open is a fault of function and the bench sees it, while a macro gate stuck open only costs power. An
enable stuck closed, late or early must be caught in both cases (``make gate-mutants``).

The gates stand with the root cells in the clock gap, as the block's other register gates do, and the tree builder feeds
them from the upper levels of the clk_eq tree. A gated branch thus starts near the root, is built and balanced like a
free one, and its trunk is idle with it. A gate's clock arrives at 183
to 212 ps at SS, against about 350 ps at the registers, so an enable has about 889 - 350 + 200 = 740 ps, less the
clock-to-output, the gate's setup and the wire from the unit to the gate. Each enable above is one register or a small
function of a few, so it fits.

Flops behind different gates share only the root, so a shift path from one gated branch to another sees the skew and
derate of some 300 ps of clock path that it does not share, and needs hold buffers. The chains are stitched by location
as before, but the flops behind one gate now follow each other on their chain (``scan_gate_groups``), which leaves few
such paths.

Registers that load in most cycles keep their clock: the equalizer's pipeline (about 1,300 bits, 2.3 mW), which runs
free by design, the interpolator's difference and step registers, which load every cycle, and the capture unit's
registers, gated already. Gating the equalizer pipeline by its valid bits would save about 1.2 mW more. It is left for
a later release, because its enables must follow the pipeline's stages exactly.

The clock tree
--------------

The tree took 4.02 mW in C3, mostly the switching of the clk_eq leaf nets and the internal power of the 261 leaf
buffers, which the tree builder sized BUFx12f and BUFx16f. Gating takes about 3,500 sinks out of the free clk_eq tree,
so its leaf buffers fall in number and the gated branches are idle most of the time. We expect about 1 mW of the tree
to go with the register gates. Hold buffers take 0.17 mW and leakage is 1.35 mW, so neither repays a change. A tree of
smaller buffers would save a little more of its switching, but costs insertion and skew, which are 344 ps and 60 ps
against 420 and 80. It is tried only if the first two measures miss the goal.

The SRAM gates alone meet the goal (about 94.7 mW). The register gates go further, for more hold and tree buffers and a
later clk_eq tree, and the derivative keeps them if they save their expected 5 mW or so with every target met. The run
record compares both layouts from one flow.

With the gates, the layout must still meet insertion of at most 420 ps and skew of at most 80 ps to every flop and SRAM
pin, now through the gates, and repair keeps its aim of 25 ps past zero. The netlist gains 27 gates (30 with the three
of release 1.2), and the floorplan check's starting utilization of ``compact`` is 65.5% (``core_utilization`` 0.655),
since the register gates take the multiplexers out of the netlist.

Every register stays on a scan chain, the gated ones included. The chains are stitched by clock domain, and a gated
register shifts because every gate opens with ``scan_en``.

Measured on routed layouts with the sign-off command's power check, the SRAM gates gave 94.8 mW (run P1) and all the
gates 88.8 mW (run P2), and the signed-off layout draws 88.9 mW (run P5, runs/power.rst). The register gates were kept,
since they saved 6.1 mW with every target met.

Memory derivative
=================

Release 1.5 builds the compact derivative of release 1.4 for a memory list whose widest 256-word macro is 128 bits
wide. Each of the seven sample banks becomes two ``fakeram_256x128`` macros, so the block holds 17 SRAMs: 14 sample
halves, the two 64x256 tap banks and the 256x64 runout macro. The function, the clock gates of release 1.4 and every
target stay. The derivative is ``m128`` (``make signoff DERIVATIVE=m128``), and the RTL define ``RRE_SAMPLE_M128``
selects its banks.

The bank
--------

A half is 16.72 x 84.0 um (1,404.5 um2, 1,376 um2 in its timing view) with all its pins on one long edge on M4. Seen in R0 with the pins to the west, the
read data take the lower 36.6 um of the edge, the write data the next 36.6 um, and the address, ``we_in``, ``ce_in`` and
the clock pin the top 5.6 um, with the clock pin last, 0.43 um from the top corner. A 256x256 macro has the same height,
twice the width and twice the pins on its edge. The kit's timing view gives both the same clock-to-output, setup and clock
pin energy, so a half reads and writes in the same time and each access of a bank now clocks two macros.

The two halves of a bank share the address, ``ce`` and ``we`` of the bank, and the 256-bit word is split at bit 128. A
capture word holds 21 positions of 12 bits (two readers of 6 bits) from bit 0, so half 0 holds positions 0 to 9 and the
low 8 bits of position 10, and half 1 holds the high 4 bits of position 10, positions 11 to 20 and the four spare bits.
Each half has its own read register of 128 bits, loaded by its own ``read_done`` through its own gate, and the bank's
``rdata`` is the two registers side by side. The capture word, the window's read of 252 bits per bank and the read
timing are unchanged, as the bank wrapper ``rre_sram_256x256_m128`` keeps the ports of ``rre_sram_256x256``. The
register of bits 252 to 255 is never read and is removed in synthesis, as before. The kit's simulation model of the
256x128 ORs a write into the stored word, so the project simulates the macro with its own model of the same behaviour as
the bench's models of the other macros.

The clock gates
---------------

Each half gets its own gate, beside its clock pin, with the bank's ``ce`` as its enable, and its read register gets its
own gate with ``read_done``, as in release 1.4. One gate for both halves of a bank was the other choice. It saves seven
gates, which draw about 1 uW each (44 gates draw 0.040 mW in the trial layout of m128), so power does not decide it. In
floorplan B below the two pins of a bank stand 33 um apart on the two sides of the pair, and a shared gate there would
add about 10 ps into two pins and up to 40 um of wire, and a skew between the halves that the tree cannot balance,
since the tree stops at the gate. In floorplan A, which was kept, the pins stand 6.96 um apart across their channel,
and a shared gate would cost only a few ps. What decides it is the clock tree stage. With one gate per macro each SRAM
clock pin is again a gate beside a pin, fed from the free tree at its target less 53 ps, and the stage and its check
that each SRAM is clocked through its own gate alone serve as they are. The netlist has 44 gates against release 1.4's
30.

Each SRAM clock is still gated by its bank's ``ce``. The pins stay within the insertion limit as in release 1.4, where
the gated SRAM clocks arrived at 304 to 345 ps at SS (run P5), and hold at the SRAM inputs is met by the lead and hold
buffers as before. Not every pin gets its lead of 30 ps. The tap banks are fed from the clk_eq root net and still come
about 28 ps after their target, and the runout macro, whose clock pin now lies about 166 um from the root, ends a few ps
after its clk_q registers rather than ahead of them. Their inputs take more hold buffers (the runout's worst SRAM hold
slack at FF was +26.8 ps in the trial layout).

Tap bank gate enables
---------------------

In release 1.4 the tap banks' gates took ``ce`` as their enable, and a grid write's bank select in ``ce`` comes from the
packet unit's ``grid_wr_point``, a clk_q register. A gate latches its enable, so that was a crossing from clk_q with the
gate's clock pin as its capture point, and the launch clock arrived about 83 ps after the gate's clock pin at SS, over
the 80 ps limit (design review, finding 41). The gates now open on ``grid_read | grid_wr_valid``, both clk_eq
registers, so no gate captures across clocks. A grid write opens both banks' clocks for a cycle, while ``ce_in`` and
``we_in`` keep the bank select and write only the bank that is addressed. The unaddressed bank sees a clock edge with
``ce_in`` low, after which its read data are undefined (the models drive them unknown), as after every cycle of
release 1.3. The read register loads only at the edge after a read, from the data before that edge, so the blend is
unchanged even when a grid write falls in that cycle. The grid blend test writes exactly there (below). The cost is one
extra SRAM clock edge per grid word, 128 for a full grid load. The change is in the gated RTL only and also changes the
compact derivative's netlist, which is therefore laid out and signed off again.

The project's clock report now takes every clock gate as a capture point of the crossings that reach its enable, each
launch register of the enable's cone against the gate's clock pin, and it fails on release 1.4's layout.

Crossing skew at the tree
-------------------------

The worst crossing skew of release 1.4 at the tree stage was 77.9 ps, between a clk_h capture register and a sample
macro's clock pin (run P5), because the SRAM pins lead their clk_eq registers by 30 ps while the clk_h registers arrive
late. To keep the 80 ps limit off the draw of one tree, the clock report holds crossings at the tree stage to 70 ps, on
this derivative and on ``compact`` when it is laid out again, and the routed layout to the specification's 80 ps.

With 14 halves as capture points the worst pair can be any half that ends early. In the trial layout of m128 two halves
were hung within their tolerance but ended 48 ps ahead of their registers once the clk_eq tree had been delayed to
balance the divided trees, and they set both the clk_eq skew at the tree (71.0 ps) and the worst crossing (67.4 ps, 2.6
ps under the aim). The clock tree stage therefore holds each SRAM pin to its lead again after that balancing
(``sram_retarget``, on ``m128`` and ``compact``), adding delay buffers to a pin that ended early, and reports one that
ended late.

Timing-driven global placement can take out a buffer that ``buffer_ports`` put on a port, and a port must meet a
buffer. The derivatives note their 180 port buffers before placement and put back any that are gone
(``port_buffers_kept``), since run C6 of compact lost the one on ``smp_valid``.

Floorplans
----------

Both floorplans keep the compact outline, a die of 300.24 x 150.12 um (45,072 um2, 2:1) around a core of 295.92 x 145.80
um, the north macros at compact's places (the even tap bank MY at x 102.71, the odd R0 at 159.96, the runout macro MX at
213.21, all flush with the north edge), the pin regions of the west, east and north sides, and a single south row of the
14 halves, flush with the south edge, with their clock pins at the south end and their read data at the top. The halves
take 234.08 um of the core's width, which leaves 61.84 um for channels.

In floorplan A the two halves of each bank face each other across a channel of their own. Half 0 is turned R180 (pins
east) and half 1 MX (pins west), and half 1 of one bank stands back to back with half 0 of the next. The seven channels
are 6.96 um wide, except bank 3's in the middle, which is the clock gap of 20.08 um (x 137.92 to 158.00). Its middle
lies on the core's middle, and the south pins stand in it.

In floorplan B each bank's halves stand back to back, half 0 MX (pins west) and half 1 R180 (pins east), as pairs of
256x256 macros stood in compact. Channels lie between the banks, each facing half 1 of one bank and half 0 of the next,
with 5.0 um at each core edge, 6.75 um between banks and the clock gap of 18.09 um between banks 3 and 4 (x 158.98 to
177.07), 7% east of the middle, as in compact.

==============================  ==================================  ==================================
Figure                          A (``m128-a``)                      B (``m128-b``)
==============================  ==================================  ==================================
Halves                          x 0.00, 23.68, 40.40 ... 279.20     x 5.00, 21.72, 45.19 ... 274.20
Channels                        six of 6.96 um, clock gap 20.08     two of 5.0 at the edges, five of
                                                                    6.75 between banks, gap 18.09
Pin edges a channel faces       two, both halves of one bank        two, half 1 of bank n and half 0
                                                                    of bank n+1 (one at the edges)
Inputs into a channel           276 (256 write bits, one address    276 (256 write bits, two
                                and control set)                    addresses and control sets)
Hold buffers at the bound       101 um2 in 403 um2 free (25%),      101 um2 in 386 um2 (26%), 50 in
                                with the read registers 47%         329 at the edges
Gap, south pins                 137.92 to 158.00, on the middle     158.98 to 177.07, 7% east
Bank clock pins                 6.96 um apart, at the south end     33.4 um apart, at the south end
Farthest SRAM clock pin         about 166 um (runout)               about 180 um (even tap)
Farthest logic corner           about 295 um                        about 315 um
Starting utilization            65.5% (65.8% measured)              65.5% (65.8% measured)
==============================  ==================================  ==================================

The free area of a channel is its width less the two halos of 1.08 um over the 84 um height, 403 um2 in A. At the
bound of five BUFx2 (0.073 um2) on each of its 276 input pins (266 nets) it takes 101 um2, and with the bank's read
registers of 252 used bits (scan flops of 0.36 um2) about 190 um2, 47% of the channel, below the placement density of
65%. Placed, the channels of banks 0 and 1 came out fuller, at 55% and 56%, because the capture unit's registers, with
their hold buffers and repair buffers, settle beside the write pins of banks 0 to 2. The clock gap holds the clock
root, the reset unit and a bank's hold buffers in 1,505 um2.

The row's edge is crossed by M3 in the channels and by M5 and M7 along the whole width, about 10,400 tracks (8,600 if
M5 and M7 are counted over the macros only). The demand across it is 7 x 256 read bits, the write bus, which now enters
seven channels in A and eight in B (1,792 signals in both), and 70 address and control nets in A, about 3,650 signals,
so the edge has 2.8 times as many tracks as signals. Counted the same way, with the write bus into each of its four
channels, compact had 3.7 times, so the edge loses about a quarter of its headroom. Global routing's first pass shows
it, with 34,887 tracks of overflow in A against 19,250 in compact, though both end at 1. Inside a 6.96 um channel M3
gives about 174 tracks for the 522 signals of its two pin edges, so most of the channel's wires climb to M5 and M7 over
the halves beside it. The band at its narrowest is as in compact, since the north macros and the window stay where they
were.

The power grid is compact's. The M5 and M6 mesh at 5.4 um pitch reaches each half's M4 stripes wherever it stands, and
the M7 to M9 straps keep their 21.6 um pitch. The 14 halves draw the specification's 4.5 mW each, 63 mW over the same
row as compact's seven banks at 9 mW, so the SRAMs' current per area and the drop under them stay as in release 1.4
(1.11% on VDD, run P5). The kit's view of a 256x128 leaks as much as a 256x256 (128.9 uW) and has the same clock pin
energy, so the 14 halves add about 0.9 mW of leakage and, since each access clocks two macros, about 0.3 mW on their
clock pins. The trial layout of m128 drew about 90.1 mW against P5's 88.9 mW, 1.2 mW more in the macros' own views and
0.1 mW less in the cells, within the goal of 100 mW.

We expect A to route better. It has one address and control set per channel, central clock pins, and channels of 6.96
um against B's 6.75 and 5.0. B puts each bank's word into two channels 33 um apart and has its clock gap off the
middle, as compact has.

Comparing the floorplans
------------------------

Both were laid out from the same netlist to global route (runs M1 and M2, runs/m128.rst).

===================================  ============  ============  ====================
Figure at global route               A (M1)        B (M2)        compact (run P5)
===================================  ============  ============  ====================
clk_eq worst setup before repair     -17.1 ps      +17.5 ps      +14.9 ps
clk_eq worst setup after repair      +33.9 ps      +37.7 ps      +57.0 ps
Overflow                             1             4             1
Wire length                          593 mm        617 mm        551 mm
Cells                                38,737        39,285        38,733
Hold buffers                         3,394         3,669         3,215
SLVT                                 8.4%          11.6%         13.4%
clk_eq SRAM clock pins at the tree   304 to 327    308 to 331    (release 1.4)
===================================  ============  ============  ====================

Floorplan A was kept. It routes with 4% less wire, 275 fewer hold buffers, 548 fewer cells, less SLVT and less
overflow, and its clock gap is on the middle. The SRAM clock pins do not tell the two apart: the halves of A arrive
within 13 ps of each other, but in both the tap banks arrive about 10 ps after the halves, fed late from the root net,
so both spread over about 23 ps. B's window paths start better before repair (its halves send a bank's word from two
channels), but after repair both are above the aim of 25 ps, and the difference of 4 ps does not pay for B's longer
wires.

Memory derivative at 1.25 GHz
=============================

Release 1.6 builds ``m128`` at the faster grade, with clk_eq at 800 ps, clk_h at 1,600 ps and clk_q at 3,200 ps, on the
same RTL, outline and floorplan (``make signoff DERIVATIVE=m128-1g25``). The settings in which it differs from m128
stand in one entry of flow/derivatives.tcl. Synthesis reads the grade, so the netlist is the grade's own.

Budgets at 800 ps
-----------------

The constraints keep their setup uncertainties in ps (26.7 ps on clk_eq, stricter than the 24 ps of 3% of the
period), and the 5% derate stays on every cell and net. A clk_eq path between registers on one branch of the tree
then has about 750 ps from the launch clock pin, 800 ps less the uncertainty and a register's setup of about 23 ps.
That is 89 ps less than at
1.125 GHz, where m128's worst path had 56 ps to spare (run M7), so the design's tightest paths must lose about 35 ps
to repair at the grade.

========================================  ==========  ==============================================
Path, SS                                  Budget ps   Slack at sign-off (run F3), ps
========================================  ==========  ==============================================
window to a lane product                  about 725   +45.9, with the data path at 677 ps: clock to
                                                      output 74 ps, a sign XNOR and the partial
                                                      product's AND, then thirteen carry-save stages
lane product to the sums                  about 750   +53.4
within the interpolator (tap steps)       about 750   +59.3
tap bank read to its read register        about 750   +487.1
interpolator to the lanes (tap bus)       about 750   +260.4
capture write data to the sample banks    about 720   +103.8 (clk_h into the next clk_eq edge, one
                                                      register bit across the seven banks)
========================================  ==========  ==============================================

The window's registers sit behind their gate, deeper in the tree than the lanes' product registers, which costs the
first row about 27 ps of its budget after common-path credit.

The write data of the sample banks need a separate rule. One capture register bit drives the same write data pin of
all seven banks, and the nearest bank needs hold delay while the farthest needs speed: the SRAM's hold time is 50 ps
and in shift its gated clock arrives after the capture register's. Hold delay is therefore put at each SRAM input pin that needs
it, never on the shared trunk (``sram_hold_at_pins``), and the port buffers are held so that repair cannot take one out
again (``port_buffers_held``). runs/m128_1g25.rst shows both causes in the first layout.

Power
-----

Every SRAM reads on each cycle of its clock, so the locked SRAM power table of the grade scales the 1.125 GHz figures
by 1.25 / 1.125: a 256x128 half draws 5.0 mW, a 64x256 tap bank 5.556 mW and the 256x64 runout macro 2.222 mW, 83.33 mW
for the 17 macros. The goal is the derivative's 100 mW at 1.125 GHz at the same energy per position, 100 x 1.25 /
1.125 = 111 mW. The logic's own 15.3 mW of release 1.5 (run M7) grows with the clock to about 17 mW, which leaves about
10 mW of the goal in hand.

Rail count revision
===================

The redetection firmware picks the output shift s of each retry from how many equalized positions of the last one
landed on the 8-bit rails, -128 and 127. Release 1.7 gives it that count as one register, RAILS at 0x07, on both
grades of the memory derivative. The RTL change is a patch in ``eco/rails`` on the derivative's RTL, and the layout
change is a functional ECO on the signed-off routed layouts.

=================  ==============  =======  =====  ============================================================
Register           Unit            Clock    Bits   Job
=================  ==============  =======  =====  ============================================================
``beat_rails``     ``rre_output``  clk_h    3      rail positions of the beat that transferred at this edge
``rails_beat``     ``rre_regs``    clk_eq   3      ``beat_rails`` taken over to clk_eq, cleared by ``rst_main``
``write_rails``    ``rre_regs``    clk_eq   1      registered write strobe, as ``write_drops``
``rails``          ``rre_regs``    clk_eq   16     the count, read through the register read mux
=================  ==============  =======  =====  ============================================================

At every clk_h edge ``beat_rails`` takes the number of positions of ``out_data`` equal to 0x80 or 0x7f if the beat
transfers at that edge (``out_valid_q`` and ``out_ready``), and 0 otherwise. ``rst_h`` clears it, as it clears
``sent_h``, and ``out_valid`` is low while ``rst_h`` is high, so a beat that the port did not transfer is never counted.
A beat held under backpressure counts once, at the edge that transfers it. ``rails_beat`` samples ``beat_rails`` at
every clk_eq edge, and ``rails`` adds it in the cycles with ``h_phase`` low. That is the sample of the edge in the
middle of the clk_h cycle, the cycle in which the output unit counts the same beat for the sector end (``beat_sent``),
so every beat is added exactly once. The sum is 17 bits wide, and a carry leaves 0xffff.

The count runs on clk_eq beside the other counters and reaches the read through the register read mux into
``rsp_data``, which the packet unit takes to clk_q as it does for every register. We make no crossing between clk_h
and clk_q. The block's clocks exchange data only between clk_eq and each divided clock (section Crossings), the clock
report measures just those four pairs, and a 16-bit count read across from clk_h would need a scheme of its own to
hold it steady. The one new crossing path is ``beat_rails`` to ``rails_beat``, clk_h to clk_eq, three bits register to
register with no logic between, which is the scheme of ``sent_h`` to ``sent_eq``. ``beat_rails`` holds its value for
the whole clk_h cycle and only the sample at the middle edge is added, so the three bits always come from one beat.
The path is timed in one clk_eq period under the crossing table's clk_h to clk_eq row (641 ps of logic and wire at
1.125 GHz, and 557 ps by the same arithmetic at 800 ps). The ECO has no clock tree stage, because its new sinks join
leaves of the routed trees, so the 70 ps crossing aim that the base judges at the tree stage is judged here on the
routed ECO layout. The clock report of the revision holds the pair to 70 ps at SS and FF on both grades, and sign-off
holds it to the 80 ps limit, as every clk_h and clk_eq register pair.

A REG_WRITE reaches ``rre_regs`` in the clk_eq cycle after a clk_q edge, and ``write_rails`` is high in the cycle after
that. Counting clk_eq edges from the clk_q edge Q that transfers the data word, ``req_valid`` is high from Q+1,
``write_rails`` from Q+2, and ``rails`` takes the written value at Q+3. A beat that transferred at the clk_h edge Q is
added at Q+2 and replaced at Q+3, and a beat at Q+2 is added at Q+4, on top of the written value. A write therefore
replaces the count of every beat up to Q and keeps every later one. ``write_rails`` wins over an addition in its own
cycle, and that beat's positions would be lost, as a PES drop meeting a PES_DROPS write is. They never meet, though,
because the strobe always falls in a cycle with ``h_phase`` high (the request cycle has ``h_phase`` low, which the
request assertion in ``rre_regs`` checks), while additions fall only in cycles with ``h_phase`` low. At the ports the
rule shows only as its outcome, the beat at Q replaced and the beat at Q+2 counted on top (interface specification,
section Rail count revision), and no port test can tell which clk_eq edge adds a beat. An immediate assertion in
``rre_regs`` checks the rule itself in every simulation of the revision: the add's operand ``rails_add`` is 0 whenever
``write_rails`` is high. A count added one cycle late, in the ``h_phase`` cycle, trips it.

``rsp_data`` takes ``rails`` at the single edge that ends the request cycle, all 16 bits together, and the packet unit
holds the answer until clk_q takes it, so a read never returns a mix of two counts. With room in the status queue, a
REG_READ whose header transfers at the clk_q edge H leaves as a request at H+4 and samples at H+6, so the value holds
the beats up to the clk_h edge H+2 and none after.

Only ``rst_main`` clears ``rails_beat`` and ``rails``, so CONTROL's soft resets keep the count. A soft reset of the
equalize path never drops a beat that transferred, because ``rst_h`` changes on clk_h edges and a beat's count has
reached ``rails_beat`` at the middle edge before the next clk_h edge can clear ``beat_rails``. Beats that the reset
flushes from the output queue never transfer and never count. In an aborted sector the beats that transferred before the reset took
hold are counted, including those after the CONTROL write that the testbench does not compare, so the testbench counts
the rail positions of the beats that it sees transfer. Replay sectors count as capture sectors do.

``rst_n`` clears ``rails`` and ``rails_beat`` through ``rst_main`` from the first clk_eq edges of the pulse. The divided
clocks stop in reset, so ``beat_rails`` may hold a count until the first clk_h edge after the dividers start (E4), where
``rst_h`` clears it, twelve clk_eq edges before ``rst_main`` releases at E16. All 23 new flops are scan flops on chains
of their own clock domain, so a scan session overwrites the count. The exit asserts ``rst_main`` again while the clk_eq
synchronizer restarts, and the ``rst_n`` pulse that the chip gives after every session clears the count once more.

The synthesis of the patched RTL keeps the 23 registers of the table under their names. Their fan-in cones are the four 8-bit rail
compares and a 3-bit sum on ``out_data``, gated by ``out_valid_q``, ``out_ready`` and ``rst_h``, and the 17-bit
saturating adder with the write select. Two existing register groups change their cones: ``rsp_data[15:0]``, whose read
mux takes ``rails`` at 0x07, and ``rsp_code``, whose mapped-address decode now runs to 0x07 (only bit 2, the unmapped
code, depends on it). The ECO copies the fan-in cones of the new and changed registers into the routed database and
sweeps the gates that are left dead, so the read data path's cone is removed and copied anew. ``out_data``,
``out_valid_q`` and the ``out_ready`` port gain loads, and ``out_ready``'s new path to ``beat_rails`` lies inside the
port's clk_h budget (section Ports). Every other cell stays where it is.

========================================================  ==============  ================
Netlist change (from the two syntheses)                   m128            m128 at 1.25 GHz
========================================================  ==============  ================
New registers, changed registers                          23, 17          23, 17
Gates in the new and changed registers' cones             265             273
of which inverters (``out_data`` and other QN loads)      111             114
Gates of the changed registers' old cones                 119             121
of which used by nothing else in the synthesis            58              59
Nets into the copied cones from old cells and ports       138             138
========================================================  ==============  ================

Half of the old cones stays, because the address decode and the register outputs that the read mux takes also feed
the write strobes and the sector fields. The copy duplicates that shared logic rather than reusing it, so the revision
carries about 60 gates that a full synthesis would share. The ECO's run record (runs/eco_rails.rst) gives what the
layouts gained and lost, and the goals that bound them.

Revision B
==========

Revision B is the all-layer spin of the memory derivative. The rail count register of release 1.7 goes into the
netlist from synthesis on, both grades are laid out afresh on m128's outline, floorplan A, macro list, clock gates,
spare set and scan architecture, and the findings that the first layouts left open are fixed where they arise. The
release is 1.8.

==============  =======  ===========================  ==========================  ==========
Derivative      Grade    Configuration                Build folder                Power goal
==============  =======  ===========================  ==========================  ==========
``m128b``       1g125    signoff/rre-m128b.toml       build/rre-m128b             100 mW
``m128b-1g25``  1g25     signoff/rre-m128b-1g25.toml  build/rre-m128b-1g25        111 mW
==============  =======  ===========================  ==========================  ==========

Both are entries of flow/derivatives.tcl on top of ``m128``. The entry names the rail count patches
(``eco/rails/rtl.patch`` and ``tb.patch``), which derivative.mk applies to the patched copy after the scan exit
revision's, so synthesis, the equivalence check and every simulation read the revision's RTL and bench. The design
description takes the rail count revision's bench runs and cases (``eco/rails/bench.json``) and the grade's period,
0.8 ns at 1.25 GHz. The make targets of the rail count bench (``rails-bench``, ``rails-bench-base``,
``rails-mutants``, ``rails-reset-sim-netlist``) run on the derivative's own folder and join ``make signoff``.
Release 1.7 and earlier are untouched. Every setting below defaults to the old behaviour, and only the revision B
entries set them, so ``m128``, ``m128-1g25`` and their rail count ECOs must still give the final DEFs of runs M7, F3
and X2.

The netlist
-----------

Synthesis of the patched RTL shares what the ECO had to copy. The ECO copied the fan-in cones of the 23 new and 17
changed registers into the routed layout and kept the old ones wherever another register still used them, so the
read data path carried two copies of the address decode and of the register outputs that the read mux takes, about
60 gates (section Rail count revision). In revision B the read mux is mapped once. The run record counts the gates
of the read path's cone (the fan-in of ``rsp_data`` and ``rsp_code``) in X2's netlist and in revision B's, and how
many of them serve more than one bit. The 23 new registers are ordinary scan flops of their domains, so scan
stitching puts them on the chains by location with the rest, and the chains' lengths come out of the same
balancing as m128's (runs/m128.rst). ``beat_rails`` to ``rails_beat`` is a register-to-register path of the clk_h to
clk_eq row of the crossing table, as in X2, and the tree stage now holds it to the 70 ps aim with every other pair.

Hold at the SRAM inputs
-----------------------

One capture register bit drives the same write data pin of all seven sample banks. Hold repair after the tree puts
its delay where one buffer serves every failing load, which for the near bank is the shared trunk, and the far banks
then carry that delay in their setup path. At 1.25 GHz that was the worst path of run F1 (+9.1 ps at sign-off), and
``sram_hold_at_pins`` took it to +45.9 ps (F2) by giving each SRAM input its own delay cells in front of its pin,
held dont_touch, before the general hold repair. At 1.125 GHz m128 kept the old repair (runs M7, X2), where the far
banks' setup has about 90 ps more room and nothing failed. Revision B sets ``sram_hold_at_pins`` and
``port_buffers_held`` on both grades, so that the write data trunk stays fast on both and no port buffer can be taken
out by repair. The figure that shows it is the capture-to-SRAM write class (capture registers into the sample banks'
write data pins): its worst setup at SS and worst hold at FF on both grades, beside M7's and F3's.

The stages that repair hold on placement estimates (the tree stage and global route) do this, and the ECO on the
routed layout does too (``eco_sram_hold_at_pins``, set by revision B alone, so that F3's ECO stays as it was). Before
its general hold repair, the ECO gives each SRAM input under its guard and margin, 10 ps, its own delay cells at the
pin. Without that, the ECO of the first ``m128b-1g25`` layout found 7 hold endpoints under its guard, the first a
sample half's ``wd_in[40]`` at +0.5 ps, and its general repair inserted 551 hold buffers, among them two of 82 ps on
the net of ``word_slots[55]``, which took the class to +84.1 ps against F3's +98.2 (design review, finding 64). The
placement stage's setup repair still adds a few hold cells on ideal clocks, 87 and 36 on the two grades, which no
setting here reaches. The cost is area: the layouts with these settings end with about 2,800 delay cells at SRAM pins and 2,500 to
3,200 other hold cells, against M7's 3,355 and F3's 4,981 hold cells in all (design review, finding 65). The run
record gives the final counts.

SRAM clock leads
----------------

Each SRAM clock pin is hung on its register tree 30 ps ahead of the tree's mean register arrival at SS, within 8 ps
(``sram_lead``, ``sram_tolerance``), so that its inputs need little hold delay. Three pins missed that in m128
(design review, finding 47). The runout macro, on clk_q and about 170 um north of the root, arrived after its
registers, and the tap banks came late at the first hang. The cause is the branch itself. A timing session of the tree
stage's DEF in the open timer, with the stage's wire estimate (SS, late arrivals of the capture clock), shows where the
runout's time goes, on revision B's first layout with m128's branch and on the layout with revision B's. The layout
tool's own estimate in the stage log puts the pin at 363.6 and 336.5 ps.

==========================================================  ============  =============================
Stage of the runout macro's clock branch                    m128 setting  revision B setting
==========================================================  ============  =============================
clk_q mux output                                            191.5 ps      200.7 ps
feed buffer beside the root, into about 28 fF of wire       BUFx4, 47.5   BUFx16f, 28.3
pin buffer beside the gate, with the wire's slew            79.6          72.2
the macro's clock gate, into the pin's 25 fF                ICGx3, 54.4   ICGx5, 43.4
arrival at the pin                                          375.0         346.9
clk_q registers' mean late arrival                          about 361     about 362
==========================================================  ============  =============================

In that session the branch took 183.5 ps from its mux, where the clk_q tree reaches its registers in about 170, so even the root net
could not feed it early. Revision B feeds every SRAM branch from a BUFx16f (``sram_clock_buffers``), sizes the
SRAMs' own clock gates to ICGx5 (``sram_gate_size``, with ``sram_gate_delay`` at 43 ps, the new gate's delay into
the pin), and the branch then takes about 146 ps. Repeaters every 60 um on the branch were tried as well and made
the runout 17 ps later, since each buffer costs more than the wire it saves at this length, so the branches have none.

The balancing of the trees can leave a pin late that was hung in time: the clk_eq mux takes delay buffers to meet
the divided trees, and the targets move with the registers' new mean. ``sram_retarget`` only adds delay to an early
pin. Revision B's ``sram_rehang`` takes the delay buffers out of a late pin's branch and, if it is still late,
tries its feed buffer on the tree nets ahead of the old feed, nearest first, and keeps the one that comes nearest
without being late. A feed buffer loads the net that it hangs on, so a pin fed again can make another pin on that net
late, and the stage goes through all 17 pins again, up to four times, while any is out of its tolerance.
``sram_lead_check`` then stops the stage if any pin still ends more than 8 ps from its target, so a layout that misses
a lead does not reach routing. On ``m128b-1g25`` the first pass fed four halves of banks 2 and 5 again, which made
bank 1's half 0 late, and the second pass fed that one again too, from clk_eq register leaf nets. Every pin then lies
within its tolerance. The targets are not computed again after that load.

The tolerance lets a pin end up to 8 ps early, and the halves of banks 3 and 4, nearest the root, end 6 to 7 ps early
at 1.125 GHz. With the clk_h registers later than the clk_eq mean, that sets the clk_h to clk_eq crossing at 67.1 ps at
the tree, against the aim of 70 (design review, finding 67). A tighter early side cannot be had from the retarget,
whose smallest delay cell adds 10 to 20 ps, more than the 6 ps it would correct. The clock report fails a layout over
the aim, so a draw that misses it stops before sign-off, and the small margin is listed as open.

The lead is set at the tree stage on the stage's placement estimate. Routed and extracted, the mean register arrival
of clk_eq falls by 20 to 30 ps and a sample half's branch by less, so the halves' routed leads come out 5 to 15 ps
under the stage's figure, the far banks (0, 1 and 6) most. Aiming the stage at a 40 ps lead to make up for that was
tried and broke the 70 ps crossing aim at the tree (77.6 ps between a capture register and bank 3), so the stage
keeps the 30 ps of the plan. The run record gives each SRAM's lead at SS at the tree and routed, against its
clock's register mean and against the registers that drive and read it, and each SRAM's worst input hold at FF.

Hold aims
---------

The flow repairs hold to +10 ps at its own estimate after the tree and after global routing (``hold_margin``), the
SRAM inputs to +20 ps at their pins (``sram_hold_margin``), and the ECO on the routed layout repairs what the flow's
extraction reads under +5 ps (``eco_hold_guard`` and ``eco_hold_margin``). The sign-off command's extraction reads a
few ps less than the flow's, so the signed-off figures sit between 5 and 10 ps (X2: +8.1 and +8.5 ps). The run
record gives the worst hold at FF of each mode by path class on both grades beside X2's.

Committed hand-off views
------------------------

The LEF abstract and the four Liberty models (func and shift, SS and FF) of each grade are committed under
views/rre-m128b and views/rre-m128b-1g25. A generator writes them from the hand-off views of the build with a header
of its own that names it and the configuration, and holds nothing that changes from build to build. Each
configuration lists them under ``[[rebuilt]]``, so that sign-off compares the committed views with those that
``make signoff`` has just built, Liberty figures within 1% or 0.5 ps. The layout of ``m128b``
came out byte-identical at 4, 7 and 8 threads, and its views at 2, 4 and 8 (design review, finding 70), so on this
machine and with the tool versions of tools/README.rst the views do not depend on the thread count. Any change of the
layout changes the Liberty tables' templates as well as their figures, so the run record gives the final DEF checksum
that the views come from.
GDS, DEF, SPEF, the netlist and the database stay build outputs, and the run record gives their checksums.

Stuck-at test
=============

Release 1.9 adds the stuck-at test of revision B on both grades: a third mode, ``capture``, timed at sign-off, stuck-at
patterns from a generator of the project's own with their coverage, and a simulation of those patterns through the
ports of the routed netlist. The RTL, the chains and the layouts of release 1.8 stay as they are unless the capture
timing needs a fix.

Capture protocol
----------------

A scan session holds ``scan_mode`` at 1, ``rst_n`` at 1 and the clk_eq pin at 0 throughout. Each pattern is loaded
into the eight chains by scan_clk with ``scan_en`` at 1, the tester applies the functional inputs and strobes the
outputs, ``scan_en`` falls, one scan_clk pulse captures, and ``scan_en`` rises again for the unload, which overlaps the
next pattern's load. The chains are 939 to 1,002 cells long on ``m128b``, so a pattern takes L + 1 = 1,003 scan_clk
cycles, 10.03 us at 100 MHz. ``scan_en`` changes only while scan_clk is low: it falls at the falling edge before the
capture edge and rises at the falling edge after it, which leaves it 5 ns either way, against the 1.2 ns (1.4 ns at
1.25 GHz) that it takes to reach the last scan enable at SS on run B3's layouts (``make scan-en-report``). Every
pattern file starts with a chain test, a flush of 0011 through every
chain with no capture, which the tester runs first and which the chain-test class of faults rests on.

In capture every register but the dividers and the synchronizers is clocked from scan_clk through the three bypass
muxes, so the crossings between clk_eq, clk_h and clk_q become paths on one clock. The clock gates take ``scan_en`` as
their test enable, so in capture each follows its functional enable and a closed gate leaves its registers holding
the loaded value. The synchronizers are cleared by ``scan_mode``, so ``rst_main`` and the clk_eq unit resets are scan
registers that the pattern sets, but the clk_h and clk_q domain resets (``rst_h``, ``rst_cap_h``, ``rst_main_q``,
``rst_learn_q``, ``rst_offset_q``) are held asserted by the cleared ``h_running`` and ``q_running``. Every clk_h and
clk_q register with a synchronous reset therefore captures its reset value, and the logic that only feeds such
registers is observed nowhere else than at the crossings. The same resets hold ``cmd_ready``, ``sts_valid`` and
``out_valid`` at 0, so no command word or PES beat is taken in capture, and the 60 input bits of the north port
(``cmd_data``, ``cmd_valid``, ``pes_*``, ``sts_ready``) reach no observation point. On ``m128b`` that holds 98 clk_h
and clk_q registers, and the cleared clk_eq synchronizer 16 clk_eq registers of the reset sequencer, at constants. A
structural estimate puts the loss at about 4,000 uncollapsed faults, 1.8% of those outside the SRAM shadow (design
review, finding 74). The cure, for a later RTL revision, is a test term that keeps the domain resets released while
``scan_mode`` is high, which shift does not notice because it ignores synchronous resets.

Capture clocking
----------------

In func the divided clocks pass the divider register (about 75 ps at SS) ahead of their muxes, and the tree stage
balances that with delay buffers on the functional input of the clk_eq mux. In capture neither is in the path: the
three muxes take scan_clk from one point, and the trees differ by their own latencies, as in shift. The crossings are
now timed as hold on one clock, so the skew between the clk_h or clk_q registers and the clk_eq registers that they
feed, and between the registers and the SRAM clock pins, decides the margin. On run B3's layouts the clk_h and clk_q
registers arrive about 22 ps before the clk_eq registers at FF in capture, 21 ps (1.125 GHz) and 9 ps (1.25 GHz)
earlier than in func, since the clk_eq tree loses its three or four delay buffers and the divided trees the divider.
Every capture path still holds:

=========================================  ================  ================
Worst hold at FF in capture, B3 layouts    ``m128b``         ``m128b-1g25``
=========================================  ================  ================
scan inputs (every path)                   +9.1 ps           +9.5 ps
capture registers to sample bank wd_in     +11.1 ps          +19.6 ps
clk_q registers to the tap banks' wd_in    +17.2 ps          +21.8 ps
clk_h to clk_eq registers                  +27.9 ps          +37.1 ps
clk_q to clk_eq registers                  +23.2 ps          +36.6 ps
=========================================  ================  ================

The second and third rows are the crossings into clk_eq's SRAMs, which the crossing table counts with the crossings.
Each capture figure equals the shift figure of the same class, because shift already times the D pins on the same
clocks. So release 1.9 keeps B3's layouts and final DEFs, and its func and shift views. Had a grade missed hold in
capture, the fix would have gone into the clock network, as a setting of the revision B derivatives with new layouts
and a new run record: delay cells on the scan inputs of the clk_h and clk_q muxes, about 21 ps at 1.125 GHz, which
move only the scan-clocked arrivals and leave func alone, rather than hold buffers on every crossing path.

Constraints
-----------

``constraints/rre_capture.sdc`` follows the shift constraints: scan_clk at 10 ns with 10 ps of hold and 300 ps of setup
uncertainty, clk_eq defined for the dividers and their arming registers, which alone run on the clk_eq pin, with their
crossings bounded to one clk_eq period as in shift (the synchronizers and the scan exit register hang on the mux
trees and are held by their clears), ``scan_mode`` held at 1 and ``scan_en`` at 0, and the tester's 3 ns budgets on every port against the mean
scan_clk arrival. The clock gates then time their enables against scan_clk.

Pattern generation
------------------

The generator is the project's own (``atpg/``): a Python front end that reads the routed netlist, the kit's Liberty
and the chains, and a C++ engine. The front end builds the capture frame as one combinational model. Held inputs and
loaded scan cells are its inputs, the strobed outputs and the captured values are its observe points, a scan cell
behind a gate captures its D input only when the gate's enable is 1, SRAM read data and the non-scan registers are
unknown (X), and a register with an asynchronous clear is its clear value while the clear, computed from the netlist,
is active, and X otherwise. The fault list holds stuck-at-0 and stuck-at-1
on every pin of every logic cell of the routed netlist, collapsed by equivalence. Tap, fill, decap and spare cells are
left out and counted. The SRAMs are black boxes.

The engine runs random patterns with 64-bit parallel-pattern fault simulation and fault dropping, then PODEM on every
fault left, with a backtrack limit, compacts the test cubes and fills them from a fixed seed. A fault whose search is
exhausted is untestable. The search runs once under the test constraints and once without them, with the X sources
(SRAM read data and the non-scan registers) freed as well, so that a redundant fault can be told from one that only
the test mode or an unknown blocks. Only cells tied in the netlist make a fault tied or blocked. Faults on the clock network and the scan path are counted as
detected by the chain test only where a simulation of the flush pattern shows that they change what leaves
``scan_out``. A scan enable stuck at its inactive value is counted only where a simulation of every shift edge of
the chain test, from unknown states and with the start values of the cells that the fault stops enumerated, shows it
at a strobed ``scan_out`` bit for every start value. The front end recomputes every expected value with a simulator of its own, and the pattern
file is written only if the two agree. The generator runs at a fixed seed and four threads whatever the flow's thread
count, and its file names the configuration and the SHA-256 of the routed netlist (8_final.v) that it was made from.

Coverage aim and limits
-----------------------

The aim is a test coverage of at least 95% of the faults outside the SRAM shadow, the faults that are observable only
through an SRAM input or controllable only from SRAM read data. Overall test coverage and fault coverage are given
beside it. The SRAM write data, address and enable logic and the read data registers' inputs form most of the shadow.
The second limit is the reset held in the clk_h and clk_q domains, whose faults behind a synchronous reset are ATPG
untestable in this release. Observe and bypass logic at the SRAM ports (a compressor of the inputs into a scan cell
and a mux from the write data to the read data) would move most of the shadow into the detectable classes. The RTL
stays as it is in this release, so the run record gives that as an estimate only.

Pattern simulation
------------------

A testbench applies the pattern file to the routed netlist through the ports, with the kit's cell models and the
project's SRAM models, and compares every unload and strobe that is not X. It stops if the file's configuration or
netlist checksum is not that of the netlist it reads. At least 100 faults drawn across classes and units are each
switched at their own pin in a copy of the netlist (a branch, not the whole net), and the simulation's verdict is held
against the generator's class for each.

Hand-off
--------

The committed views of each grade gain the Liberty of capture at SS and FF and the pattern file. The LEF abstract marks
``clk_eq`` and ``scan_clk`` as clock pins, which changes only those two pins' USE lines, and the func and shift Liberty
stay byte-identical to release 1.8's, since the layout is B3's. The integration notes give the test pins, the protocol, the chain lengths,
the pattern file's format, the coverage and the tester time.

Sign-off
========

The sign-off command judges the level ``rre`` against the specification's limits. Project scripts measure what it does
not: insertion per sink and skew per domain and per crossing, the crossing slack table at both corners, the SLVT share,
utilization, a scan shift simulation through every chain, a divider alignment simulation after reset and after scan, and
a four-state reset simulation in which no control output is unknown after reset.
