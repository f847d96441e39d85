============================
rre interface specification
============================

The block takes one sector of samples from two readers on its west port, equalizes it with taps that follow the
reader's offset along the track, and sends the result east, four positions per clk_h beat. It is configured, and reports
back, through in-band packets on a 32-bit command stream and a 32-bit status stream. This document gives everything
that is seen at the ports and in the registers, which is what the reference model and the testbench are written from.
Numbers are decimal unless written 0x.

Ports
=====

The module is ``rre`` with two parameters, ``TAPS`` (taps per reader, 8 to 12, default 12) and ``POWER_GATES`` (the
derivatives' clock gates, default 0, set by the define ``RRE_POWER_GATES``). ``POWER_GATES`` changes nothing seen at the
ports. The ports are listed in the order of the module header.

=============  ====  =====  ========  =====================================================================================
Port           Dir   Width  Clock     Meaning
=============  ====  =====  ========  =====================================================================================
clk_eq         in    1                block clock, 1.125 GHz (0.889 ns)
rst_n          in    1      clk_eq    reset, asserted low asynchronously, released synchronously to clk_eq
scan_clk       in    1                shift clock, 100 MHz, asynchronous to clk_eq
scan_mode      in    1                1 puts every flop but the dividers and synchronizers on scan_clk, static
scan_en        in    1      scan_clk  shift enable, 0 in functional operation
scan_in        in    8      scan_clk  scan chain inputs (unused in RTL)
scan_out       out   8      scan_clk  scan chain outputs (0 in RTL)
div_phase      out   2      clk_eq    divider phase
smp_data       in    48     clk_h     four positions of both readers' samples
smp_valid      in    1      clk_h     sample beat, no ready
out_data       out   32     clk_h     four equalized positions
out_valid      out   1      clk_h     output beat valid
out_ready      in    1      clk_h     output beat ready
pes_value      in    16     clk_q     PES, two's complement
pes_wedge      in    9      clk_q     servo wedge index, 0 to 511
pes_valid      in    1      clk_q     PES beat, no ready
cmd_data       in    32     clk_q     command stream
cmd_valid      in    1      clk_q
cmd_ready      out   1      clk_q
sts_data       out   32     clk_q     status stream
sts_valid      out   1      clk_q
sts_ready      in    1      clk_q
=============  ====  =====  ========  =====================================================================================

A transfer happens on a rising edge of the port's clock at which valid and ready are both 1. The sample and PES ports
have no ready, so a beat transfers on every edge at which its valid is 1.

Clocks and div_phase
====================

clk_h is clk_eq divided by 2 and clk_q is clk_eq divided by 4. Both are made inside the block and both rise on a clk_eq
rising edge. ``div_phase[1:0]`` is registered on clk_eq and holds, during each clk_eq cycle, the number of clk_eq cycles
since the last common rising edge of clk_h and clk_q.

==================  ===========  =======================  =======================
clk_eq cycle        div_phase    clk_h rises at start     clk_q rises at start
==================  ===========  =======================  =======================
first               0            yes                      yes
second              1            no                       no
third               2            yes                      no
fourth              3            no                       no
==================  ===========  =======================  =======================

A neighbour that samples ``div_phase`` at a clk_eq rising edge E sees the value of the cycle that ends at E. If it sees 3,
E is a rising edge of both clk_q and clk_h. If it sees 1, E is a rising edge of clk_h only. The testbench drives and
samples the clk_h and clk_q ports on those edges.

Reset
=====

While ``rst_n`` is low the whole block is in reset. The handshakes go idle at once, without waiting for a clock:
``cmd_ready``, ``sts_valid`` and ``out_valid`` are 0, and sample, PES and command beats are ignored. ``div_phase`` reads
0. SRAM contents are kept through a reset, and are undefined after power-up. A fall of ``rst_n`` leaves every SRAM word
with its old value or its new one, whole. A PES beat is written on the fourth clk_q edge after the one that accepts it.
If ``rst_n`` falls before that edge, the beat is still written when that edge is one of the first two clk_eq rising
edges after the fall, and is lost when it comes later, its wedge keeping its earlier value. A beat accepted earlier has
been written. A GRID_WRITE or RUNOUT_WRITE is written by the first clk_q edge after its last data word at which
``cmd_ready`` is 1. If ``rst_n`` falls before that edge, the write may be lost.

Let E0 be the first clk_eq rising edge at which ``rst_n`` is sampled 1. The block takes transfers on every port from the
64th clk_eq rising edge after E0 on, and never before it. By that edge ``div_phase`` is counting, and from then on
``cmd_ready`` is 1 whenever the parser can take a word. The dividers leave reset on a fixed clk_eq edge after E0, so
``div_phase`` follows the same sequence after every release. The testbench sends its first command word on the first
clk_q edge at which ``cmd_ready`` is 1.

Leaving scan mode
-----------------

While ``scan_mode`` is 1 the dividers and the clk_eq reset synchronizer are held in reset and ``div_phase`` reads 0.
When ``scan_mode`` falls with ``rst_n`` high, the block leaves reset by itself and does not wait for ``rst_n``. How it
does so differs between the base (releases 1.0 and 1.1) and the scan exit revision of release 1.2.

In the base, let E0 be the first clk_eq rising edge after the fall. What follows depends on the level of clk_eq at the
fall, because the clk_eq bypass mux then switches from the stopped scan_clk to clk_eq. With clk_eq low the switch makes
no edge, and the block runs the same sequence as after an ``rst_n`` release. With clk_eq high the switch gives the clk_eq
logic a rising edge at the fall, which the synchronizer takes as its first, so the whole sequence runs one clk_eq edge
early. The synchronizer's release also meets that extra clock edge untimed, so a chip may show the middle row where the
RTL shows the last.

In the scan exit revision the synchronizers are released on the first falling edge of the clk_eq pin after the fall
(F0), and E0 is the first rising edge after F0. The sequence is then the same at both levels of clk_eq, and also when
clk_eq is stopped across the fall (F0 is then the first falling edge after it restarts). The level of scan_clk at the
fall does not matter.

=====================================  =========  ==========================  =======================  ======================
Start                                  E0         clk_h and clk_q first rise  ``div_phase`` first      first clk_q edge with
                                                  together                    seen as 3                ``cmd_ready`` 1
=====================================  =========  ==========================  =======================  ======================
``rst_n`` release, every revision      see Reset  E4                          E8                       E64
Base: ``scan_mode`` falls, clk_eq low  after the  E4                          E8                       E64
                                       fall
Base: ``scan_mode`` falls, clk_eq      after the  E3                          E7                       E63
high                                   fall
Revision: ``scan_mode`` falls, clk_eq  after F0   E4                          E8                       E64
low, high or stopped
=====================================  =========  ==========================  =======================  ======================

The table gives the edges that the divider simulation (``make divider-sim``, and for the revision the patched one)
measures and checks. The fall of ``scan_mode`` is not timed against clk_eq, so a neighbour cannot tell which clk_eq cycle
holds F0, and the divided clocks may be off the neighbours'. In the revision a fall close to a falling clk_eq edge can
also make F0 that edge or the next one.

Alignment with the neighbours is therefore guaranteed only after the ``rst_n`` pulse that the chip gives after every
scan session. From that pulse's E0 the block follows the first row, whatever happened at the exit. Transfers between
the fall of ``scan_mode`` and the end of that pulse are not defined. If ``rst_n`` is already low when ``scan_mode``
falls, the dividers stay in reset until ``rst_n`` is released, at either level of clk_eq. In the base the first row
applies from that release. In the revision it applies when ``rst_n`` stays low for at least one clk_eq cycle after the
fall, with clk_eq running, so that F0 falls inside the pulse. Released sooner, the sequence starts from the later of the
two E0s, the release's and the exit's. The same holds at power-up, where the revision's scan exit register starts in
either state: ``rst_n`` must stay low for one running clk_eq cycle, as the integration notes (section Reset) ask of any
reset pulse.

Scan test
=========

The block has eight scan chains from ``scan_in[k]`` to ``scan_out[k]``. Every register is on a chain except the four
divider registers, the three reset synchronizers (two stages each) and the scan exit register of the revisions. The
chain lengths and the order of the cells are those of each layout and are given with its patterns. A scan cell's output
is inverted, so a chain inverts its data at every cell, and the pattern files give the values at the pins, with that
taken into account.

Test session
------------

The tester holds these pins for the whole session:

=============  =====  ===========================================================================================
Pin            Value  Why
=============  =====  ===========================================================================================
``scan_mode``  1      the bypass muxes take scan_clk, the dividers and synchronizers stay in reset
``clk_eq``     0      it clocks only the dividers and synchronizers, which must not move
``rst_n``      1      it reaches only the synchronizers' clear in scan mode, and stays out of the patterns
=============  =====  ===========================================================================================

A pattern runs in three phases on scan_clk at up to 100 MHz:

1. Load. ``scan_en`` is 1 and scan_clk gives L rising edges, where L is the longest chain. Each ``scan_in[k]`` is set
   up before each edge. A chain of length n takes its data on the last n edges; what it takes before that falls out
   of its end.
2. Capture. The tester applies the held inputs (every input port but the four above and ``scan_en``), strobes the
   outputs, sets ``scan_en`` to 0 and gives one scan_clk rising edge. ``scan_en`` returns to 1 before the next edge.
3. Unload. With ``scan_en`` at 1 the tester strobes every ``scan_out[k]`` before each of the next L edges, which are
   also the next pattern's load. After the last pattern one more window of L edges unloads it.

The inputs do not move between the start of the load and the capture edge, and ``scan_en`` changes only while scan_clk
is low.

What the block does in capture
------------------------------

Every scan cell is clocked from scan_clk through the bypass muxes, so the capture edge reaches all three domains at
once and each register takes what its logic computes from the loaded state and the held inputs. A clock gate takes
``scan_en`` as its test enable, so in capture it follows its functional enable: its registers take their D input if
the enable computed from the loaded state is 1, and keep their loaded value otherwise. During load and unload every
gate is open.

The clk_eq reset synchronizer and the scan exit register are cleared by ``scan_mode``, so ``rst_n`` has no effect, the
dividers stay stopped and ``div_phase`` reads 0. The clk_eq resets (``rst_main`` and the unit resets) are scan cells
and take the loaded values. The clk_h and clk_q synchronizers are cleared too, so the clk_h and clk_q domain resets
stay asserted, and every clk_h and clk_q register with a synchronous reset captures its reset value.

The SRAMs are clocked through their gates like the registers. Their read data is not defined for a pattern (their
contents are whatever the last write left), so every register that captures SRAM read data, and every output that
depends on it, is unknown and masked in the pattern file. A capture edge with a write enable set writes the SRAM, and
the test leaves the SRAM contents undefined after a session. The SRAMs are not tested by these patterns.

After a session the chip pulses ``rst_n``, as the section Leaving scan mode asks, and reloads the registers.

Faults and patterns
-------------------

The patterns target single stuck-at-0 and stuck-at-1 faults on every pin of every logic cell of the routed netlist.
Tap, fill, decap and spare cells are left out, and the SRAMs are black boxes. Equivalent faults are counted once
(collapsed) and the figures give both counts. Each fault falls into one class:

=====  ===========================  ===================================================================================
Class  Name                         Meaning
=====  ===========================  ===================================================================================
DT     detected                     a pattern shows it at a strobed output or in an unloaded cell
DI     detected by the chain test   a fault on the scan path, a scan enable or a clock that the chain test shows
UT     tied                         the pin is tied to the stuck value
UU     unused                       no path from the pin to an output, a scan cell or an SRAM input
UB     blocked                      every path is blocked by tied logic
UR     redundant                    the generator proves that no test exists, with the test pins left free
AU     ATPG untestable              a test exists only with the test pins free, or only through unknown values
AU-S   SRAM shadow                  AU because the pin is observed only at an SRAM input or set only by SRAM data
AB     aborted                      the generator stopped at its backtrack limit
ND     not detected                 none of the above
=====  ===========================  ===================================================================================

UT, UU, UB and UR are undetectable. Fault coverage is (DT + DI) over all faults, test coverage (DT + DI) over all faults
but the undetectable ones.

Pattern file
------------

The patterns of a layout are one text file, compressed with gzip, with one record a line:

=================================  ====================================================================================
Record                             Meaning
=================================  ====================================================================================
``generator NAME VERSION``         the generator that wrote the file
``configuration NAME``             the sign-off configuration of the layout
``netlist FILE sha256 HASH``       the routed netlist's file name and the first 16 hex digits of its SHA-256
``chains COUNT shift L``           the number of chains and the load and unload window in edges
``chain K length N in P out Q``    one chain, its scan-in and scan-out ports
``inputs COUNT NAME ...``          the held inputs, bit by bit, in the order of ``force``
``outputs COUNT NAME ...``         the strobed outputs, bit by bit, in the order of ``expect``
``constant PIN VALUE``             a pin held for the whole session
``chaintest``                      starts the chain test, which comes before pattern 0
``shift K BITS``                   L characters, ``scan_in[K]`` on the second window of the chain test
``pattern P``                      starts pattern P, from 0
``load K BITS``                    L characters, ``scan_in[K]`` before load edge t for character t
``force BITS``                     the held inputs
``expect BITS``                    the outputs strobed before the capture edge, ``X`` not compared
``unload K BITS``                  L characters, ``scan_out[K]`` before unload edge t, ``X`` not compared
``end``                            ends the pattern
=================================  ====================================================================================

Lines that start with ``#`` are comments. A shorter chain's load starts with L - N zeros and its unload ends with
L - N ``X``.

The chain test comes first. Its ``force`` holds every input at 0, and ``scan_en`` stays at 1 for 2L edges with no
capture: the ``load`` lines give ``scan_in`` on the first L edges (the flush 0011 repeated), the ``shift`` lines on the
next L, and the ``unload`` lines the ``scan_out`` values strobed before each of those next L edges. Pattern 0's load
starts after them. A chain test fails on a broken chain, a stuck clock or scan enable, and on every fault that the
class DI counts.

Samples
=======

Every position n of a sector has two samples, x0[n] from reader 0 and x1[n] from reader 1, each a 6-bit two's complement
number. A sample beat carries four consecutive positions. Reader r, position p of the beat is at
``smp_data[6*(4*r+p) +: 6]``, with p = 0 the earliest.

For example, the beat with x0 = 10, -5, 31, -32 and x1 = 4, 4, -8, 0 is ``smp_data`` = 0x03810481feca.

Inside the block capture packs the samples into 256-bit words, and the reference model does the same. Word i holds
positions 21i to 21i+20. Position j of the word is at bits [12j +: 12], with reader 0 in bits [12j +: 6] and reader 1 in
bits [12j+6 +: 6]. Bits 252 to 255 are 0, and the last part-word of a sector is padded with zeros. Word i goes to bank
i mod 7 at address i div 7. The beat above, as positions 0 to 3 of word 0, gives bits [47:0] = 0x020e1f13b10a.

The sector length L is a multiple of 32 between 32 and 37,632. Block b is positions 32b to 32b+31.

Command packets
===============

A packet is a header word followed by its data words, sent as consecutive transfers on the command stream. Gaps between
the transfers are allowed. The opcode is in header bits [31:28]. Bits outside the listed fields, in the header and in
the data words, are ignored.

======  ============  ========================================  ==========  ============================================
Opcode  Name          Header fields                             Data words  Response
======  ============  ========================================  ==========  ============================================
0x1     DESCRIPTOR    [24] mode (0 capture, 1 replay),          4           none, or ERROR 2 or 3
                      [15:0] tag
0x2     GRID_WRITE    [6:0] grid point                          8           none
0x3     RUNOUT_WRITE  [7:0] runout SRAM word j                  2           none
0x4     RUNOUT_READ   [7:0] runout SRAM word j                  0           READ_DATA with R[2j], R[2j+1]
0x5     REG_WRITE     [7:0] register address                    1           none, or ERROR 4
0x6     REG_READ      [7:0] register address                    0           READ_DATA with 1 word, or ERROR 4
other                                                           0           ERROR 1
======  ============  ========================================  ==========  ============================================

The data words of each packet:

* DESCRIPTOR: word 1 [15:0] length L. Word 2 [16:0] start angle. Word 3 [16:0] angle step per block. Word 4 [15:0] grid
  origin (signed), [19:16] grid shift, [28:24] output shift s.
* GRID_WRITE: word i (0 to 7) is bits [32i +: 32] of the point's grid word.
* RUNOUT_WRITE: R[2j], then R[2j+1].
* REG_WRITE: the value.

An angle is 17 bits, with the wedge index in [16:8] and a fraction of a wedge in [7:0].

As an example, a capture sector with tag 0x0042 and length 36,864 that starts halfway into wedge 100, steps 1/256 wedge
per block, maps offsets with origin -3,000 and grid shift 4, and shifts outputs by 11, is sent as five words:

    0x10000042, 0x00009000, 0x00006480, 0x00000001, 0x0b04f448

The same sector in replay starts with 0x11000042.

A GRID_WRITE is written into the grid before the parser takes the next header. With the next header waiting,
``cmd_ready`` is 0 on the three clk_q edges after the edge that transfers the last data word and 1 on the fourth, so the
header transfers 16 clk_eq cycles after that word.

Status words
------------

==========  ===========  ==================================================================  ========================
Kind        Name         Fields                                                              Followed by
==========  ===========  ==================================================================  ========================
0x1         SECTOR_END   [24] aborted, [15:0] tag                                            nothing
0x2         READ_DATA    [27:24] opcode answered, [7:0] address or word index                1 or 2 data words
0x3         ERROR        [27:24] error code, [23:20] opcode, [15:0] header bits [15:0]       nothing
==========  ===========  ==================================================================  ========================

The kind is in bits [31:28], and other bits are 0.

=====  ======================================================================================================
Code   Error
=====  ======================================================================================================
1      unknown opcode (the header alone is consumed)
2      descriptor length zero, not a multiple of 32, or over 37,632, checked first, so also while a sector runs (the
       descriptor is dropped, all 5 words consumed)
3      descriptor while a sector runs or any unit is not idle, judged at its word 4 (section Sector operation; dropped,
       all 5 words consumed)
4      REG_WRITE or REG_READ of an unmapped address (a REG_WRITE's data word is consumed)
=====  ======================================================================================================

Responses leave in command order. A SECTOR_END is queued when its sector ends and is never lost. While the status queue
cannot take a response, the parser holds ``cmd_ready`` low. The queue holds at least two words.

Examples: the completed sector above ends with 0x10000042, and an aborted one with 0x11000042. REG_READ of address 0x00
(0x60000000) is answered with 0x26000000, 0x5252450a at ``TAPS`` = 10. A header 0x70001234 is answered with 0x31701234,
and REG_READ of address 0x20 with 0x34600020. RUNOUT_READ of word 5 (0x40000005) is answered with 0x24000005, R[10],
R[11].

Registers
=========

Registers are read and written with REG_READ and REG_WRITE. Bits outside the listed fields read 0 and ignore writes.
Writes to read-only registers are ignored without an error. A REG_READ returns one value, all bits from one instant
after the edge that transfers its header. The value includes every earlier command and every PES beat, output beat and
sector end up to that edge, and may include later ones.

=======  ===========  ======  ==========  =====================================================================
Address  Name         Access  Reset       Fields
=======  ===========  ======  ==========  =====================================================================
0x00     ID           RO      0x52524500  0x52524500 + ``TAPS``
                              + TAPS
0x01     CONTROL      WO      0           [0] capture reset, [1] equalize path reset, [2] position model reset.
                                          Writing 1 starts that soft reset. Reads 0.
0x02     STATUS       RO      0           [0] sector running, [1] capture armed or taking beats, [2] replay
                                          sector running
0x03     LEARN        RW      0x00000104  [3:0] learning shift k, [8] enable
0x04     PES_DROPS    RW      0           [15:0] dropped PES beats, saturating at 0xffff. A write sets it.
0x05     SECTORS      RW      0           [15:0] sectors ended, completed or aborted, wrapping. A write sets it.
0x06     LAST_LENGTH  RO      0           [15:0] length of the last sector that finished capture
=======  ===========  ======  ==========  =====================================================================

Rail count revision
-------------------

The rail count revision of release 1.7, built on the memory derivative at both grades, adds one register, RAILS at
0x07. In the base 0x07 is unmapped and answers ERROR 4. In the revision it is mapped, and 0x08 and up stay unmapped.
The rest of this document holds for both.

=======  ===========  ======  ==========  =====================================================================
Address  Name         Access  Reset       Fields
=======  ===========  ======  ==========  =====================================================================
0x07     RAILS        RW      0           [15:0] output positions on the rails, saturating at 0xffff. A write
                                          sets it. Revision only.
=======  ===========  ======  ==========  =====================================================================

A position is on the rails when its 8-bit value is -128 (0x80) or 127 (0x7f). RAILS counts them in every output beat
that transfers, that is at a clk_h edge with ``out_valid`` and ``out_ready`` both 1, so a beat adds 0 to 4. Capture and
replay sectors count alike, and the count runs on over all sectors. A beat held under backpressure counts once, at the
edge that transfers it, and a beat that never transfers, such as one flushed by an abort, never counts. A beat that
would carry the count past 0xffff leaves it at 0xffff, so a beat with four rail positions takes 0xfffe to 0xffff, and
0xffff stays 0xffff.

Let Q be the clk_q edge that transfers a REG_WRITE's data word to RAILS. Q is also a clk_h edge. The written value
replaces the count of every beat that transferred at Q or earlier, including a beat that transfers at Q itself, and
every beat from the next clk_h edge on (two clk_eq cycles after Q) counts on top of it. For example, with RAILS at 100,
a write of 0 whose data word transfers on the same edge as a beat with four rail positions, followed by a beat with one
rail position on the next clk_h edge and no others, reads 1 afterwards. The rule holds with ``sts_ready`` held 1 and
also when the status stream stalls, because a full status queue holds back the data word itself (``cmd_ready`` stays
0) and so only moves Q.

A REG_READ returns the count at a single instant, all 16 bits together, never a mix of two counts. Let H be the clk_q
edge that transfers the REG_READ header. If ``sts_ready`` has been held 1 since the status stream was last empty
(``sts_valid`` 0), the value holds every beat that transferred up to the clk_h edge after H (two clk_eq cycles after H),
and none after it. Otherwise the answer may have to wait for room in the status queue, which also keeps a word for the
SECTOR_END of a running sector. The instant then moves by whole clk_q cycles, so the value holds the beats up to the
clk_h edge 2 + 4k clk_eq cycles after H, for some k of 0 or more, and never a value between two such edges.

``rst_n`` clears RAILS, and so does leaving scan mode. The soft resets of CONTROL keep it, and every beat that
transferred before a soft reset took hold is counted, including the beats after the CONTROL write that the testbench
does not compare. A scan session shifts through the register. When ``scan_mode`` falls, the block runs the release
sequence of section Leaving scan mode, which holds RAILS at 0 up to edge E16 of that sequence, and no beat transfers
before the ports open at E64. Transfers between the fall and the end of the ``rst_n`` pulse that the chip gives after
every session are not defined, so the specification fixes the count only after that pulse, when RAILS reads 0.

Sector operation
================

A DESCRIPTOR is accepted only when no sector runs and every unit is idle. A DESCRIPTOR is checked on the clk_q edge that
transfers its word 4. It is refused with ERROR 3 if a sector still runs then, that is, if the previous sector's last
output beat has not transferred before that edge. From then on STATUS[0] is 1 until the sector ends.

In capture mode the sector's position 0 is position p = 0 of the first sample beat sampled at the 8th or a later rising
clk_h edge after the clk_q edge that transfers the descriptor's word 4. Earlier beats are ignored. Capture takes exactly
L/4 beats, and later beats are ignored until the next capture descriptor arms. If word 4 transfers at clk_eq edge E
(a clk_q edge), the clk_h edges after it are E+2, E+4 and so on, so the 8th is E+16. A beat at E+14 is ignored and a
beat at E+16 is positions 0 to 3.

In replay mode sample beats are ignored, and the equalizer reads the L positions already in the buffer from word 0.

The equalizer never passes the capture write pointer. Block 0 starts, and every tap switch happens, only when the next
taps are valid. In capture mode, with ``smp_valid`` high on every clk_h edge from the arming edge and ``out_ready`` held
1, ``out_valid`` does not drop from the sector's first output beat to its last. If, in addition, the sector has 64
positions or more and no PES beat or runout command transfers from the descriptor's header to the first output beat,
that beat transfers on the 31st clk_h edge after the clk_q edge that transfers word 4 (E+62 in the example above).

Output beat m carries y[4m] to y[4m+3], with y[4m+p] at ``out_data[8*p +: 8]``, and a sector has L/4 beats.
Backpressure (``out_ready`` = 0) stalls the equalizer, the window, the interpolator and offset generation. Capture and
PES learning never stall.

The sector ends when its last output beat transfers. A SECTOR_END with aborted 0 and the sector's tag is queued, SECTORS
increments, and STATUS[0] returns to 0. LAST_LENGTH takes L when capture has written a capture sector's last word.

Equalizer arithmetic
====================

For output position n (0 <= n < L), with b = n div 32 and the taps and gain of block b::

    acc[n]  = sum over r in {0, 1}, k in 0 .. TAPS-1 of c_r[k] * x_r[n-k]
    prod[n] = acc[n] * g
    y[n]    = sat8((prod[n] + (s > 0 ? 2^(s-1) : 0)) >>> s)

The taps c_r[k] are signed 10-bit, the gain g is unsigned 12-bit, and s is the descriptor's output shift (0 to 31). The
shift >>> is arithmetic, and sat8 clamps to [-128, 127]. x_r[m] is 0 for m < 0. The sample history runs across block
boundaries within a sector, but never from one sector into the next. acc fits 21 signed bits and prod 34 signed bits at
``TAPS`` = 12.

A small case, with c0[0] = 64, c0[1] = -16, c1[0] = 32, all other taps 0, g = 150 and s = 11, on the beat of the Samples
section at the start of a sector:

=====  =====  =====  ======  ========  ========================  =======
n      x0     x1     acc     prod      (prod + 1024) >>> 11      y
=====  =====  =====  ======  ========  ========================  =======
0      10     4      768     115200    56                        56
1      -5     4      -352    -52800    -26                       -26
2      31     -8     1808    271200    132                       127
3      -32    0      -2544   -381600   -186                      -128
=====  =====  =====  ======  ========  ========================  =======

The first output beat is ``out_data`` = 0x807fe638.

Grid and taps
=============

The grid holds 128 points. Point p is stored in the even bank (p even) or the odd bank (p odd) at address p div 2. In a
point's 256-bit word, tap k of reader r is at bits [10*(r*TAPS+k) +: 10] (signed), and the gain at bits [244 +: 12]
(unsigned). Other bits are stored but unused. The taps of the example above, at ``TAPS`` = 10, are written to point 2
by the header 0x20000002 and data words 0x000fc040, 0, 0, 0x00000200, 0, 0, 0, 0x09600000. If points 2 and 3 hold the
same word, the blend gives that word back for any fraction.

Each block's offset is turned into a grid point and a fraction:

* t = off - origin, 17-bit signed (off and origin are 16-bit signed)
* v = t >>> shift (grid shift 0 to 15), clamped to [0, 127 * 64]
* point p = v div 64 (0 to 127), fraction f = v mod 64

The 2 x ``TAPS`` taps and the gain are each blended from lo, the value at point p, and hi, the value at point p+1:

    blended = lo + (((hi - lo) * f + 32) >>> 6)

For p = 127 the fraction is 0 and hi is not read. Blended taps stay in the signed 10-bit range, and the blended gain in 0
to 4,095.

Worked case, with the descriptor above (origin -3,000, grid shift 4) and an offset of 44: t = 44 + 3,000 = 3,044,
v = 3,044 >>> 4 = 190, p = 2 and f = 62. Points 2 and 3 are read from address 1 of the even and the odd bank. A tap with
lo = -100 and hi = 60 blends to -100 + ((160 * 62 + 32) >>> 6) = -100 + 155 = 55. With lo = 60 and hi = -100 it blends to
60 + ((-9,888) >>> 6) = 60 - 155 = -95. A gain with lo = 1,024 and hi = 1,100 blends to 1,098. An offset of -3,200 gives
t = -200, v = -13, clamped to 0, so p = 0 and f = 0.

Position model
==============

The runout table holds 512 wedges. R[w] is 32-bit signed, in units of 2^-16 PES LSB. Word j of the runout SRAM (64 bits)
holds R[2j] in bits [31:0] and R[2j+1] in bits [63:32].

When LEARN.enable is 1, every accepted PES beat (value P, wedge w) updates its wedge:

    R[w] <= R[w] + ((P * 65536 - R[w]) >>> k)

with a 33-bit intermediate and k = LEARN.shift. The result always lies between the old R[w] and P * 65536, so it fits 32
bits. A beat is accepted only if at least 16 clk_q cycles have passed since the last accepted beat, so after an accepted
beat at clk_q cycle t the next one is accepted at t+16 or later. A closer beat is dropped and counts in PES_DROPS. A
dropped beat does not restart the spacing. With LEARN.enable at 0, beats are ignored and not counted. A PES beat accepted
within three clk_q cycles of the edge that transfers a LEARN write's data word may use the old or the new setting;
others use the setting in force. At the reset value
of LEARN (k = 4, enabled), R[w] = 0 and two beats of P = 100 give R[w] = 409,600 and then 793,600.

Block b of a sector has the angle a_b = (start + b * step) mod 2^17. With w = a_b[16:8], w1 = (w + 1) mod 512,
f = a_b[7:0] and Q(w) = R[w] >>> 16 (that is, R[w][31:16] as a 16-bit signed number), the block's offset is:

    off_b = Q(w) + (((Q(w1) - Q(w)) * f + 128) >>> 8)

The result is 16-bit signed. With the descriptor above, block 0 has w = 100 and f = 128. If runout word 50 holds R[100] =
0x00280000 and R[101] = 0x00300000 (written by 0x30000032, 0x00280000, 0x00300000), then Q = 40 and 48, and
off_0 = 40 + ((8 * 128 + 128) >>> 8) = 44, which is the offset of the worked case in the previous section. Wedge 511 is
followed by wedge 0.

Soft resets
===========

Writing CONTROL with bit 0, 1 or 2 set resets that unit: capture, the equalize path (sample buffer, window, tap
interpolator, equalizer and output) or the position model. Several bits may be set at once, and a write of 0 does
nothing. The contents of every SRAM (samples, grid and learned runout) and the registers are kept.

Any soft reset aborts a running sector in every unit. All units and every queue and crossing between them are cleared,
``out_valid`` drops, one SECTOR_END with aborted 1 and the sector's tag is queued, and SECTORS increments. With no
sector running nothing is sent and SECTORS does not change. A capture or equalize path reset leaves learning as it is.
Only a position model reset clears the PES spacing, and an update already in flight is still written.

While a unit is in reset its port takes no transfer. The equalize path holds ``out_valid`` at 0, capture ignores sample
beats and the position model ignores PES beats. The reset ends, and every port takes transfers again, from the 8th clk_q
rising edge after the clk_q edge that transfers the CONTROL data word, which is 32 clk_eq cycles later. The command and
status ports are not reset by CONTROL, but ``cmd_ready`` may be 0 until that edge. The testbench sends its next access on
that edge.

If the CONTROL data word transfers at clk_eq edge W, the reset takes hold after the clk_q edge W+4. A beat up to W+4 is
still taken or sent, and from the next edge of its port's clock the unit takes none and ``out_valid`` is 0. The testbench therefore sends no beats to a unit from the
CONTROL write to the end of its reset, and ignores output beats after the CONTROL write. After the reset the first PES beat is accepted whatever
the spacing, and the same holds after ``rst_n``.

Requests that meet
==================

Where two requests meet on one address or resource, the outcome is as follows.

==========================================  ===========================================================================
Requests                                    Outcome
==========================================  ===========================================================================
capture write and window read in one        The write wins and the read waits one clk_eq cycle. The output is
sample bank, same cycle                     unchanged, because the window's read-ahead hides the wait.
grid write and interpolator read            The interpolator's read wins and the write waits. Each block's taps come
                                            from the old or the new contents of each point, and the order is free.
PES update and RUNOUT_WRITE of the same     The PES read-modify-write goes first and the RUNOUT_WRITE is written after
word, same cycle                            it, so the written value remains.
PES update and RUNOUT_READ of the same      The PES read-modify-write goes first and the read returns the updated
word, same cycle                            word.
PES update and a block offset read of the   The offset uses the old or the new value, and the order is free.
same wedge
RUNOUT_WRITE or RUNOUT_READ and a block     Either may go first and neither is lost. The offset uses the old or the
offset read                                 new value.
REG_WRITE of PES_DROPS or SECTORS and a     The write wins, and the increment of that cycle is lost.
hardware increment, same cycle
REG_WRITE of RAILS and an output beat       Beats up to the edge that transfers the write's data word are
(rail count revision)                       replaced, and later beats count on top (section Rail count revision).
DESCRIPTOR while a sector runs or a unit    ERROR 3, the descriptor is dropped with its 5 words, and the running
is not idle                                 sector goes on.
PES beat closer than 16 clk_q cycles to     The beat is dropped and PES_DROPS increments (saturating), if
the last accepted beat                      LEARN.enable is 1.
sample beat before the arming edge or       The beat is ignored.
after the sector's L/4 beats
soft reset during a sector                  The sector is aborted in every unit (Soft resets).
==========================================  ===========================================================================

The testbench writes the grid and the runout table only between sectors, so it checks none of the outcomes marked free.
