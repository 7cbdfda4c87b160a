===============================
Stub Compressor (stubcomp)
===============================

1 Design
========

The stub compressor takes up to eight stubs per 120 MHz cycle from the
module's eight readout chips, corrects and re-quantizes each one through its
lane's window table, codes it as a variable-length word and packs the words of
eight bunch crossings into one 384-bit frame. A frame leaves as 24 words of
16 bits to the link serializer. When a frame has no room for a word, the stub
is dropped and counted, and among the words that compete for the last room the
largest bends are dropped first.

The block is one flat level, ``stubcomp``, in IHP SG13G2 with eight
RM_IHPSG13_1P_512x16_c2_bm_bist SRAMs. The ports and registers are specified
in the interface document (``doc/interface.rst``). This document gives the
plan: clocking, the pipeline and its loops, the formats, the floorplan and the
sizing.

The units are listed below with their instance names.

=====================  =========  ==================================================
Unit                   Instances  Contents
=====================  =========  ==================================================
u_lane[0..7]           8          input register, SRAM wrapper, SRAM output
                                  register, re-quantizer, clock gate
u_encoder[0..7]        8          table lookup, escape with adaptive suffix,
                                  word assembly
u_code_tables          1          NUM_TABLES x 33 entries of 16 bits in flops,
                                  one clock gate per entry, write decode,
                                  table select
u_budget               1          length sums, frame fill, table choice
u_sequencer            1          crossing phase, strobe check, frame count
u_compactor            1          bend ranking, drop decision, merge tree
u_frame_store          1          two banks of 384 bits with a clock gate per
                                  word or header field, aligned write, drain
u_reg_port             1          reg_clk registers, handshake, synchronizers
u_reg_file             1          configuration, status, counters, table
                                  access, clock gates of the written
                                  registers
=====================  =========  ==================================================

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The core clock ``clk`` runs at 120 MHz (8.333 ns). A bunch crossing is three
``clk`` cycles and is marked by ``stub_strobe`` in its first cycle. The
40 MHz crossing clock itself never enters the block. ``reg_clk`` runs at
10 MHz and is asynchronous to ``clk``. All logic is clocked on the rising
edge.

Registers that load only on some cycles take ``clk`` through a clock gate
(section 2.5): the lanes, the code tables, the frame store's banks and the
register file's written registers. Every other ``clk`` register takes the
clock every cycle.

2.2 Resets
----------

``rst_n`` resets the core and ``reg_rst_n`` the register port. Each is
synchronized in its own domain by two flops. The table below gives where each
synchronized reset acts and how its assertion is timed.

======================  ==========  ==========================  ===================================
Reset                   Domain      Assertion                   Resets
======================  ==========  ==========================  ===================================
rst_n, core             clk         at the third clk edge       configuration, code tables,
                                    after rst_n falls, or       counters, sequencer, lanes,
                                    after an access under way   pipeline, frame store, outputs
reg_rst_n, port         reg_clk     at once (asynchronous)      request, acknowledge and read
                                                                data output registers
reg_rst_n, core side    clk         at the second clk edge      request synchronizer, access
                                    after reg_rst_n falls       state, acknowledge level, read
                                                                data held for the port
======================  ==========  ==========================  ===================================

Every release is synchronous, at the second rising edge of the domain's clock
after the reset input rises, and at the third for the core reset. A reset pulse must last at least three cycles of
the clock of each domain that it resets (three ``clk`` cycles for ``rst_n``,
three ``reg_clk`` cycles for ``reg_rst_n``), and ``clk`` must run while
``rst_n`` or ``reg_rst_n`` is low.

The core resets are asserted synchronously to ``clk`` so that no register of
the core changes between clock edges. The core reset passes a third register
after its synchronizer and waits for a register access that has started in
the core. It then asserts at the edge after the access completes, at most six
``clk`` cycles late (a window table access). If ``rst_n`` rises again before
that edge, the core is still reset for one cycle. No access starts once the
synchronizer has asserted, so the reset net changes with one input at a time
and cannot glitch. A configuration write, a lane enable, a
clock gate enable or an SRAM input therefore changes only at a ``clk`` edge,
and a write is done to all bits of a register or to none. The registers that
drive the SRAM's A_MEN, A_WEN, A_REN, A_ADDR and A_DIN pins have no reset at
all; their enables are cleared synchronously by the core reset.

In ``test_mode`` every synchronizer is bypassed and the reset inputs act
directly, so that the tester controls reset.

2.3 A reset of one domain alone
-------------------------------

Either reset can be asserted at any time while the other domain runs.

While the core is in reset, stubs are ignored, ``frame_valid`` and
``frame_start`` are low, and the core starts no register access. A request
that waits for the core is served once after the release. The handshake
state belongs to the port reset, so a request already acknowledged in the
core is not served again. An access that has started in the core when the
core reset asserts is completed at its own register or table entry and
acknowledged before the core enters reset. A read returns the value sampled
at its access cycle, and a register that the reset clears holds its reset
value afterwards. The SRAMs are not reset,
so the window tables survive a core reset.

While the port is in reset, ``reg_ack`` is low, no request reaches the core
and nothing in the core changes because of the port. A request that is still
held when the port reset ends is served after it. The core's configuration,
tables, counters and frames are not touched by ``reg_rst_n``.

2.4 Modes
---------

=======  ==========================  =========================  ===========================
Mode     Clocks                      Static inputs              Port timing
=======  ==========================  =========================  ===========================
func     clk 8.333 ns,               scan_en = 0,               stubs 3.75 ns, frames 2.9 ns,
         reg_clk 100 ns              test_mode = 0              register port 50 ns
shift    clk and reg_clk 40 ns       scan_en = 1,               tester's own delays on the
                                     test_mode = 1              data ports, scan ports timed
=======  ==========================  =========================  ===========================

Setup uncertainty is 250 ps and hold uncertainty 50 ps in both modes. In
``shift`` the register port is idle and the tester does not sample it, so the
50 ns budgets bind ``func`` only.

2.5 Clock gates
---------------

Every gate is the kit's latch-based gate ``sg13g2_slgcp_1`` behind the
wrapper ``stubcomp_clock_gate``. Its latch is open while ``clk`` is low, so
the enable is taken at the rising edge that the gated registers use and the
gated clock has no glitch. The gates are listed below; an enable is decoded in
the cycle before the edge that it opens, from registers of the same clock.

================  ===========  ======  ========================================  ==========================
Gated registers   Gates        Flops   Enable: open at the next edge when        Decoded from
                               each
================  ===========  ======  ========================================  ==========================
lane              8            120     the lane is enabled and the block is      lane enable, CONTROL and
                                       enabled or still running a frame, a stub  sequencer registers, the
                                       is in flight in the lane, or a window     lane's valid bits and
                                       table access to the lane is under way     access state
code table entry  33 per       16      a write of CODE_DATA to this table and    the access registers and
                  table                entry, accepted while the block is idle   CODE_ADDR
payload word      19 per bank  16      the word's bank is the cycle's bank, and  the last stage of the
                                       the cycle is the frame's first or its     compaction network: bits,
                                       aligned bits are not all zero in the      free count, tag
                                       word
crossing byte     8 per bank   8       the word's bank is the cycle's bank and   the tag of that stage
                                       the cycle is the last of that crossing
header word 0     1 per bank   16      the word's bank is the cycle's bank and   the tag of that stage
                                       the cycle is the frame's last
CONTROL           1            13      a write to CONTROL                        the access registers
THRESHOLD         1 per table  16      a write to that threshold                 the access registers
                  past the
                  first
event counter     5            16      the counter's event count of the cycle    the pipeline's event
                                       is not zero, or a write clears the        counts, the access
                                       counter                                   registers
read data         1            16      an access starts, or the pending window   the access registers, the
                                       table access completes                    SRAM done bits
================  ===========  ======  ========================================  ==========================

With two tables there are 8 + 66 + 56 + 8 = 138 gates. Under a gate, a
register loads its next value whenever the gate opens and holds otherwise, so
a code table entry, header word 0, a crossing byte, ``CONTROL`` and a threshold
take the write data directly, with no hold path: a gate that opened when it
should not would change the stored value. The read data takes the read
multiplexer on a start and the SRAM's word otherwise. A payload word
loads ``(first ? 0 : word) | aligned bits``, so it is opened for every write
that the bank gets in the frame's first cycle (which clears it) and for every
cycle whose aligned bits are not all zero in it. A counter loads its sum (or
its increment when cleared), which equals its value when the event count is
zero.

The registers that still take ``clk`` in every cycle are the sequencer, the
budget controller, the encoders, the compaction network, the frame store's
header sums and drain, the register file's status, address and access
state, the register port's ``clk`` side and the output registers. Under the
sustained full load every stage of the encoders and of the compaction
network loads new words in every cycle, so a gate there would be open in
nearly every cycle and save nothing.

**Timing of the enables.** A gate sits in the clock tree above the
registers it drives, so its clock pin sees the edge earlier than they do by
the tree below it, and its enable has that much less of the period. The
enables are one to a few gates of decode, except the payload word's, which
is the OR of the word's sixteen aligned bits after the frame store's shifter.
Hold on an enable path is checked at the gate's latch: the enable is launched
by a register at the leaves of the same tree, which the edge reaches later
than the gate. The margin that this adds is partly taken by the derate of the
clock paths that the two do not share, so hold is checked on every gate
enable at the fast corner like any other path. The tree builder balances
through the gates, so gated and ungated registers see the edge together.

**Scan.** Every gate's test enable is ``scan_en``. In ``shift`` every gate is
open whatever its enable, so every gated register shifts at every edge and
full scan stays. In a capture cycle ``scan_en`` is low and each gate opens on
its functional enable.

**Reset.** The gates have no reset. A core reset clears the registers that
decode the enables (the access registers, the compaction network's tag and
the sequencer's state) at its assertion edge, so from the next edge on every
code table, ``CONTROL``, threshold and read data gate is closed, and the
payload, crossing byte and word 0 gates follow the reset tag (bank 0, no first or
last cycle) with the payload words written only where the unreset aligned
bits are not zero, as the ungated bank did. A frame's first cycle clears its
bank whatever came before. Registers that have a reset value (code table
entries, ``CONTROL``, thresholds, counters) are cleared by the reset itself,
which needs no clock edge. The core reset waits for an access that has
started (section 2.2), so the access completes at its own register with its
gate open in its cycle. A port reset clears only the port's handshake. It
starts no access and so opens no gate, and a window table access that the
core has started runs to its end on the core's own registers (the lane's
access state, the pending bit and the SRAM done bits), with the lane gate
open. The first access after either reset opens its gate in the access cycle,
as any other.

The SRAM clock comes from the lane gate, so an SRAM whose lane gate is closed
sees no edge, whatever its enable pins hold.

**A closed bank.** While a bank drains it is not the cycle's bank, so all its
gates stay closed and its words stand still under the drain (section 3.10).
Outside RUN the tag's first, last and crossing-end flags are 0 and no word
is kept, so no bank gate opens there.

3 Data path
===========

3.1 Stub word and window table
------------------------------

A stub channel word holds the fields below.

======  =====================================================
Bits    Field
======  =====================================================
15      valid
14:7    half-strip position, unsigned
6:3     raw bend in half-strips, two's complement (-8 to 7)
2:0     cluster width
======  =====================================================

Each lane's SRAM holds 512 window entries, addressed by position zone
(position bits 7:2) and cluster width as ``{zone, width}``. An entry holds
the fields below. Each byte has even parity, so bits 15:8 and bits 7:0 each
contain an even number of ones.

======  ===================================================================
Bits    Field
======  ===================================================================
15      parity of byte 1
14:10   bend offset, two's complement (-16 to 15)
9:8     position step (0 to 2; 3 acts as 2)
7       parity of byte 0
6:2     bend window (0 to 31)
1:0     bend step (0 to 3)
======  ===================================================================

3.2 Re-quantization
-------------------

The re-quantizer computes, for a stub with position ``p``, raw bend ``b``
and an entry with offset ``o``, window ``w``, bend step ``sb`` and position
step ``sp``:

* the corrected bend ``d = b - o`` (-23 to 23),
* the magnitude ``m = |d| >> sb`` (0 to 23) and the sign ``s``, which is 1
  when ``d`` is negative and ``m`` is not 0,
* the quantized position ``p >> sp`` sent in ``8 - sp`` bits,
* the symbol, which is the re-quantized bend ``q = s ? -m : m`` taken as a
  5-bit two's-complement table index,
* in-window, true when ``m <= w`` and ``m <= 15``.

A stub whose entry fails either parity check is dropped at this stage. It
counts as taken and as dropped, and in the parity error counter. It is not
encoded, so it adds nothing to the encoded fill (section 3.6).

3.3 Code tables
---------------

There are NUM_TABLES code tables (2 to 8, set to 2, section 8).
Each holds 32 symbol entries, indexed by the symbol, and one escape
codeword. An entry holds a code value in bits 11:0, right-aligned, and its
length in bits 15:12. Lengths 1 to 12 are valid. Value bits above the
length are ignored. A symbol entry of length 0 (or a reserved length of 13
to 15) marks a symbol that is always escaped.
The escape codeword has the same format; a reserved length is sent as 12
bits. The codes of a table together with its escape codeword must form a
prefix-free set; a table whose escape codeword has length 0 must have every
symbol entry at length 0. After a core reset every entry is 0, so every
symbol is escaped with an empty escape codeword.

3.4 Word format
---------------

A word is sent most significant bit first and consists of the fields below,
in this order.

===============  ==============  ==============================================
Field            Bits            Content
===============  ==============  ==============================================
lane             3               lane number
width            3               cluster width
position         8 - sp          quantized position, most significant bit first,
                                 so the zone (6 bits) always comes first
bend code        1 to 12         the symbol's code, when the stub is in-window
                                 and its entry has a valid length
or escape        0 to 12         the table's escape codeword
                 1               sign ``s`` (1 is negative)
                 1 to 13         magnitude ``m`` in level code
===============  ==============  ==============================================

A stub is escaped when it is not in-window or its symbol entry marks it as
always escaped. The escape carries the full magnitude ``m`` of the
re-quantized bend, whether the window or the entry caused it, so the decoder
needs no window to read it.

The level code is modelled on the level coding of the H.264 CAVLC encoder
(ITU-T H.264, section 9.2.2): a bounded unary prefix and a suffix of the
lane's current suffix length ``sl`` (0 to 3). Unlike the standard's, it
carries no sign, since the sign is sent apart, its prefix stops at eight
zeros, and the suffix length changes only by section 3.5. With
``k = m >> sl``:

* for ``k < 8`` it is ``k`` zeros, a one, and the ``sl`` low bits of ``m``
  (``k + 1 + sl`` bits, at most 11);
* for ``k >= 8`` it is eight zeros followed by ``m`` in 5 bits (13 bits).

Any magnitude therefore fits at any suffix length.

The shortest word has 3 + 3 + 6 + 1 = 13 bits. The longest has
3 + 3 + 8 + 12 + 1 + 13 = 40 bits, an escape with a 12-bit escape codeword
and a bounded prefix. The encoder output, the merge tree and the drop check
are sized for 40 bits. Each word travels as a right-aligned 40-bit value and
a 6-bit length.

3.5 Suffix length
-----------------

Each lane keeps its own suffix length. It is 0 in the first two crossings of
every frame and changes only by the rule below, so a crossing without a kept
escape word leaves it as it is. For crossing ``x`` of a frame (``x`` = 0 to
7) and ``x >= 1``, the suffix length of crossing ``x + 1`` is

* ``min(sl(x) + 1, 3)`` when the lane has a kept escape word in crossing
  ``x - 1`` whose magnitude exceeds ``3 << sl(x)``,
* ``sl(x)`` otherwise.

Only kept words count, so the decoder, which sees only kept words, follows
the same sequence. The kept flags of crossing ``x - 1`` are final one cycle
before crossing ``x + 1`` starts encoding (section 4.3).

3.6 Table choice
----------------

The budget controller chooses the table of each crossing from the fill of
the open frame. The encoded fill ``F(x)`` for crossing ``x`` of a frame is
the sum of the lengths of every word encoded in crossings 0 to ``x - 2`` of
the same frame, kept or dropped (``F(0) = F(1) = 0``). The table of crossing
``x`` is the number of thresholds ``THRESHOLD1`` to
``THRESHOLD(NUM_TABLES-1)`` that ``F(x)`` reaches or exceeds (unsigned
16-bit comparison, ``F(x) >= THRESHOLDi``). When ``CONTROL.override`` is set,
every crossing uses ``CONTROL.table`` instead (a value of NUM_TABLES or more
selects table NUM_TABLES - 1).

Thus the table for crossing ``n + 1`` accounts for the length of every word
encoded in the frame up to crossing ``n - 1``. The choice is registered in
one of two slots, selected by the crossing's parity, so a gap between frames
(section 3.9) never shifts the choice by a crossing. While the block waits
for the strobe, both slots are loaded in every cycle from the third cycle
after its last cycle in RUN, so crossings 0 and 1 of the next frame use
the thresholds and override as they stand when the strobe arrives. The
thresholds are sampled
at budget stage 2 and the override at stage 3, one crossing ahead of the
choice's use (section 4.3).

3.7 Drop rule
-------------

Each cycle the compaction network decides which of the cycle's words the
open frame keeps. The frame has 304 payload bits; ``R`` is the number still
free before the cycle. The cycle's words are ranked by the key
``{m, lane}``, smallest first. A word is kept when the sum of its own length
and the lengths of all words ranked before it is at most ``R``. Every other
word is dropped. Thus a word is dropped only when the frame cannot hold it,
and within the cycle the largest bends go first.

Words of earlier cycles are already packed and are never evicted. A frame
that fills early therefore keeps the stubs that arrived first, whatever their
bend. The plan's bend ceiling, which predicted overflow from the encoded fill
and dropped large bends ahead of it, is not used, because it dropped stubs
while the frame still had room for them (section 9, R7 and case C1).

Every dropped stub is counted, in the frame header and in ``DROP_COUNT``.
The header's kept counts and the suffix lengths follow the kept words only.

3.8 Frame format
----------------

A frame has 384 bits, numbered from 0 in the order sent. Frame bit ``i`` is
bit ``15 - (i mod 16)`` of word ``i / 16``. Words 0 to 4 form the header and
bits 80 to 383 the payload.

=====  ==========  ======================================================
Word   Bits        Content
=====  ==========  ======================================================
0      15:8        frame number (0 for the first frame after enabling,
                   modulo 256)
0      7:0         stubs dropped in this frame (0 to 192)
1      15:8, 7:0   crossing 0, crossing 1
2      15:8, 7:0   crossing 2, crossing 3
3      15:8, 7:0   crossing 4, crossing 5
4      15:8, 7:0   crossing 6, crossing 7
=====  ==========  ======================================================

A crossing's byte holds its table in bits 7:5 and its number of kept words
(0 to 24) in bits 4:0. The payload holds the kept words in crossing, cycle
and lane order, packed without gaps from bit 80. The unused tail is zero.

A frame is decodable from its bits, its header and the configuration alone:
the lane and width fields select the window entry after the zone has been
read, the entry gives the position step, the header gives the table of each
crossing, and the decoder tracks each lane's suffix length from the kept
escapes.

3.9 Crossing phase and strobe errors
------------------------------------

The sequencer runs in three states.

=======  ==============================================================
State    Behaviour
=======  ==============================================================
IDLE     ``CONTROL.enable`` is 0 and no frame is open. Stubs are ignored.
WAIT     enabled, waiting for the strobe. The first cycle with
         ``stub_strobe`` high starts a frame; that cycle is cycle 0 of
         its crossing 0. Stubs of other cycles are ignored.
RUN      a frame is open. Its 24 cycles follow without gaps.
=======  ==============================================================

Leaving IDLE sets the frame number to 0. In RUN the strobe is checked in
every cycle against the block's own phase: it must be high in the first
cycle of each crossing and low in the other two. Each mismatch increments
``STROBE_COUNT``, sets ``STATUS.strobe_error`` and marks the phase for
realignment. At the end of the frame's last cycle the sequencer goes to

* IDLE when ``CONTROL.enable`` is 0,
* WAIT when a mismatch was seen in the frame, so the next frame starts on
  the next strobe,
* otherwise it stays in RUN and the next frame starts in the next cycle.

A strobe that stops altogether therefore raises an error in every crossing
and stops the frames at the end of the open frame. Stubs in a RUN cycle are
taken from each enabled lane whose valid bit is set, while
``CONTROL.enable`` is 1. Clearing ``CONTROL.enable`` in a frame stops taking
stubs; the frame runs to its 24th cycle and is sent, and the strobe is still
checked in its remaining cycles.

3.10 Frame store and output
---------------------------

The frame store has two banks of 384 bits. Frames alternate between them,
and the alternation is not restarted when the block leaves IDLE, so a frame
started soon after a disable never writes the bank still being drained.
Each cycle's words carry the frame's parity bit, which selects the bank at
the aligned write. The last words of frame ``k``, its last crossing byte and
its header word 0 are written at one edge, and the first words of frame
``k + 1`` reach the other bank at the next. The
write of a frame's first cycle clears the bank, so the unused tail is zero.

A closed bank is drained one word per cycle for 24 cycles with
``frame_valid`` high and ``frame_start`` high on word 0. Frames follow each
other without a gap while the sequencer stays in RUN. ``frame_data`` is 0
while ``frame_valid`` is low. The last word of a
bank leaves one edge before the same bank's next frame is first written, so
the path after the aligned write has exactly one stage.

4 Pipeline
==========

4.1 Lane and encoder pipeline
-----------------------------

The table counts clock edges after a stub is on the pins in cycle ``c``.

======  =====  =============================================================
Edge    Stage  Work
======  =====  =============================================================
c+1     IN     stub and strobe registered next to the west edge
c+2     SRAM   take decision; window entry address registered in the SRAM
c+3     SO     SRAM output registered at the SRAM pins; stub fields delayed
c+4     RQ     parity, offset, window and quantization
c+5     EN     table lookup, escape and level code, word value and length
c+6     CP1    rank keys and length sums in rank order
c+7     CP2    drop decision against the free bits, fill update, counts
c+8     CP3    merge tree, first two levels
c+9     CP4    merge tree, last level
c+10    FS     aligned write into the open bank; header at frame close
c+11    OUT    word 0 in the output register
======  =====  =============================================================

Word 0 of a frame leaves in cycle ``c + 11``, where ``c`` is the last cycle
of the frame's crossing 7. The limit is 14 cycles.

The SRAM's clock to output is 6.25 to 6.5 ns at the slow corner, so DOUT
goes straight into a register placed at the pin edge (SO). With the 5% derate
and 250 ps uncertainty about 1.2 ns remain for wire and setup.

4.2 Merge loop
--------------

The free-bit count ``R`` closes in one cycle at CP2. In the cycle, the
comparisons of the eight rank-order sums against ``R`` give the kept flags,
the kept lengths are summed, and ``R`` is reduced by that sum. The first
cycle of a frame compares against 304.

4.3 Budget and suffix loops
---------------------------

The table for crossing ``n + 1`` must account for crossing ``n - 1``. Counting
edges from the start of crossing ``n - 1`` in cycle ``3n - 3``:

======  =============================================================
Edge    Step
======  =============================================================
3n+4    EN of crossing ``n - 1``'s last cycle: last length known
3n+5    budget stage 1: sum of the cycle's eight lengths into the
        crossing's length
3n+6    budget stage 2: frame fill accumulated and compared with the
        thresholds; CP2 of crossing ``n - 1``'s last cycle: last kept
        flags registered
3n+7    budget stage 3: table registered in the slot of crossing
        ``n + 1``; each lane's suffix length for crossing ``n + 1``
        registered
3n+8    EN of crossing ``n + 1``'s first cycle uses both
======  =============================================================

Both loops have no slack stage: the three stages are fixed by the rule and
the pipeline depth.

5 Register port
===============

The port is a four-phase handshake on ``reg_clk``. Every port input is
registered on ``reg_clk`` next to the pins, and ``reg_ack`` and
``reg_rdata`` leave from ``reg_clk`` registers. The request register is
cleared by the port reset. The direction, address and data registers load
only as the request rises and have no reset, so a port reset never changes
them while the core may still be copying them. The registered request level
is synchronized into ``clk``. When the core sees a new request, with no
acknowledge pending and the core out of reset, it copies address, direction
and write data into ``clk`` registers (they have been stable since the
request was registered), performs the access, holds any read data and raises
its acknowledge level. The level is synchronized back into ``reg_clk``,
where ``reg_rdata`` is loaded from the held data in the same edge that raises
``reg_ack``. When the master lowers ``reg_req``, the core lowers its level and
``reg_ack`` falls.

Window table and code table accesses use an address register and a data
register with auto-increment. An access to the window table of a lane that is
enabled while the block is enabled or running, or to a code table while the
block is enabled or running, is completed without effect and sets
``STATUS.access_error``, because the single port of the SRAM or the table is
busy with stubs. An SRAM access is issued only while its lane takes no
stubs, and it reaches the SRAM three cycles later, after any stub still in
flight has read its entry.
The registers are listed in the interface document.

6 Floorplan
===========

The outline is an L made from a 1.7:1 rectangle, wider than tall, whose
northeast corner, a fifth of its area with the same aspect, is cut out for
the link serializer and its clock multiplier. The core is sized from the
synthesized cell area, with an allowance for scan, the clock tree and repair,
plus the SRAMs, at 50% utilization of the L-shaped core. The figures at RTL
freeze are recorded in the run records. Release 1.1 keeps release 1.0's
outline (``flow/outline.mk``), pins and SRAM placement, so that it replaces
release 1.0 in the chip unchanged; its smaller cell area fills less of the
core.

The SRAMs stand in two rows of four along the north and south edges of the
west part, flush with the core edge. The north row is in R0 with its pins
facing south and the south row is mirrored (MX) with its pins facing north,
so every pin edge faces the band between the rows. The stub pins enter on
the west edge of that band, next to the input registers. Each lane's SRAM
interface and re-quantizer sit in front of its SRAM's pin edge. The encoders,
the code tables and the budget controller are grouped west of the notch's
inner corner, where the lanes converge, and the compaction network sits at
the inner corner. The frame store lies in the south band below the notch,
and the output registers at the frame pins on the notch's two inner edges.
The register port, clocks, resets and scan pins are on the south edge east
of the south SRAM row.

Signals route on Metal1 to Metal5. The grid has Metal1 rails, Metal5
horizontal straps and TopMetal1 vertical straps, with Metal5 straps over each
SRAM crossing its Metal4 VDD!, VDDARRAY! and VSS! pins. The block's supply
pins are its TopMetal1 straps. TopMetal2 belongs to the chip.

The clock root is the ``clk`` pin on the south edge. Port registers are
balanced to within 300 ps of the mean arrival, since the port budgets count
from it.

The compact derivative keeps this arrangement on a smaller outline, with
its own SRAM pitch, pin places, grid offsets and clock tree settings
(section 10). The fine-zone derivative keeps the outline and pins with
taller SRAMs (section 11).

7 Test
======

Every functional flop is a scan flop, gated registers included: every clock
gate is open in ``shift`` (section 2.5). The unused spare flops of section 9.1
are scan flops too, but join no chain until an ECO uses them. Nine chains are stitched by location after a first
global placement: eight balanced chains on ``clk`` and one holding the
``reg_clk`` flops, so no chain crosses a clock domain, and no chain ends on a
synchronizer's first stage. ``scan_en`` is buffered as a tree. The ports
``scan_in`` and ``scan_out`` stand in the RTL, with ``scan_out`` tied low
until stitching.

8 Sizing and budgets
====================

NUM_TABLES is a parameter from 2 to 8. Each table adds 528 flops and its
share of the table select. It is set to the value whose synthesized cell
count comes nearest 33,000, and the counts that decided it are in the run
records. Every allowed count lies above that estimate (40,107 cells at two
tables and 57,779 at eight, run record 01), so NUM_TABLES = 2.

8.1 Planned and synthesized size
--------------------------------

The plan's unit sizes are estimates at four tables, before scan and repair;
at two tables the code tables' estimate is 3,800 less two tables of about
950 cells. The synthesized counts below are those of the frozen RTL at
NUM_TABLES = 2 (``build/flow/synth/units.rpt`` of ``make synth``, the
synthesis at the slow corner before scan). They include buffers and
inverters, which are listed apart, and leave out the eight SRAMs.

====================  ========  ===========  ======  ===============  ==========
Unit                  Plan      Synthesized  Flops   Buffers and      Difference
                      (2 tbl.)                       inverters
====================  ========  ===========  ======  ===============  ==========
lane (8)              2,800     2,787        960     614              -13
encoder (8)           7,200     8,133        456     1,391            +933
code tables           1,900     3,724        1,056   1,452            +1,824
budget controller     400       461          56      22               +61
compaction network    7,000     12,499       1,705   2,222            +5,499
frame store           8,000     8,305        806     1,895            +305
register port, file   1,500     2,225        254     396              +725
sequencer, resets     (none)    135          72      7                +135
top level             (none)    1,753        10      946              +1,753
total                 28,800    40,022       5,375   8,945            +11,222
====================  ========  ===========  ======  ===============  ==========

The causes of the large differences:

- Compaction network, +5,499. The plan priced the words as shifted to their
  final alignment at once. The frozen network carries each lane's word
  unshifted, as a right-aligned value and a length, through CP1 and CP2
  until the kept flags of the drop decision are known, and aligns it only
  then. The network holds 1,705 flops, and its merge tree of wide
  multiplexers 3,972 AND-OR-invert and OR-AND-invert cells.
- Code tables, +1,824. The broadcast table (528 bits, an AND-OR of the two
  tables under the table select) drives the lookups of all eight encoders,
  which takes 1,452 buffers and inverters of fanout, and the register port
  reads every entry back through an AND-OR of the 1,056 entry bits to 16,
  which the plan did not price.
- Top level, +1,753. Cells whose names carry no unit after flattening: the
  buffers of the stub inputs, the resets and the frame outputs (946 of
  them), the reset control and the event count adders.
- Encoders, +933, and register port and file, +725, with the buffering of
  the table data and of the register read multiplexer.
- Buffers and inverters make up 8,945 cells, 22% of the count; the plan's
  estimates named no buffering.

The planned size at NUM_TABLES = 2 is therefore about 40,000 cells: the
plan's 28,800 at two tables plus the network's unshifted stages (about
5,500), the table fanout and read-back (about 1,800), the top-level buffers
and control (about 1,750) and the rest (about 2,100). No unit was cut or
padded to move the count. Scan, the clock tree and repair add to it in the
layout: the final layout holds 45,326 standard cells, without fill cells and
antenna diodes (the final DEF of make gds at the RTL freeze).

In release 1.1 the gated registers load whenever their gate opens, so their
write multiplexers are gone, and the synthesized count falls to 37,149 cells
(``make synth`` of the release 1.1 RTL). The counts by unit of both releases
are listed below. More tables would only add to the count, so NUM_TABLES
stays 2.

====================  ==========  ==========  ======  ===========
Unit                  1.0 cells   1.1 cells   Flops   Clock gates
====================  ==========  ==========  ======  ===========
lane (8)              2,787       2,794       960     8
encoder (8)           8,133       8,154       456     0
code tables           3,724       1,390       1,056   66
budget controller     461         457         56      0
compaction network    12,499      12,613      1,705   0
frame store           8,305       7,794       806     56
register port, file   2,225       2,147       254     8
sequencer, resets     135         137         72      0
top level             1,753       1,663       10      0
total                 40,022      37,149      5,375   138
====================  ==========  ==========  ======  ===========

The budgets that decide the design are listed below. A register-to-register
path of delay ``d`` needs ``1.05 d + 0.25 ns`` within the period.

=========================================  ====================================
Budget                                     Value
=========================================  ====================================
register to register, slow corner          (8.333 - 0.25) / 1.05 = 7.70 ns
stub input to first register               (8.333 - 3.75 - 0.25) / 1.05 = 4.13 ns
last register to frame output              (8.333 - 2.9 - 0.25) / 1.05 = 4.94 ns
register port input or output, func        (100 - 50 - 0.25) / 1.05 = 47.4 ns
SRAM DOUT to output register               about 1.2 ns after the clock to output
first frame word after last stub           11 cycles, limit 14
table and suffix update after crossing     3 cycles, exactly
utilization at RTL freeze                  50% of the L-shaped core
static IR drop                             3% per rail
hold buffers                               under 8% of cell area
=========================================  ====================================

8.2 Power
---------

Power is the sign-off's figure ``power_mw``: the final netlist with its
extracted parasitics at the typical corner, in ``func``, on the activity of
the bench's ``workload`` run (sustained full load), over the whole run. The
target of release 1.1 is at most 25.5 mW, 25% below release 1.0's 34.0 mW,
at the block and at its kit-update ECO.

In release 1.0 the flip-flops took 24.3 mW and the clock tree 8.8 mW, most
of it on clock pins: a flop whose data stands still costs about 4.7 uW on its
clock pin alone, and the tree's leaf buffers (one per eight flops, the
fanout limit) about 1.6 uW more per flop. The code tables change only
through the register port and a frame store word is written in one or two
cycles of a frame's 24, yet both were clocked in every cycle. The budget
below gives release 1.0's power by unit, summed from the sign-off's
per-instance table of run 14, and the plan for release 1.1: a register
behind a closed gate, and the leaf buffers behind it, take no clock power.
The 1.1 column is an estimate from those per-flop figures; the measured
figures are in the run records.

==================  =======  ===========  ======================================  ============
Unit                1.0 mW   Flops        Gating in 1.1                           1.1 mW, plan
==================  =======  ===========  ======================================  ============
compaction network  9.1      1,705        none                                    9.1
clock tree          8.8      905 buffers  leaves behind closed gates stop         6.0
code tables         5.0      1,056        66 entry gates, closed but for writes   0.2
frame store         3.9      806          56 word and field gates                 0.7
encoders            2.6      456          none                                    2.6
lanes               2.5      960          8 lane gates, as in 1.0                 2.5
register file       0.8      159          8 register gates                        0.3
everything else     1.3                   138 gates' own clock pins added         1.7
total               34.0     5,375                                                23.1
==================  =======  ===========  ======================================  ============

The plan's payload figure counts about two words written per cycle and the
whole bank in a frame's first cycle, about 45 of the 768 bank flops clocked
in an average cycle.

9 Spare cells and revision B
============================

9.1 Spare cells
---------------

From release 1.2 the base layers carry spare cells, so that a late fix of
the function changes metal and via masks only. They stand in clusters on a
regular grid over the L-shaped core. Each cluster holds the cells listed
below, with every input tied low.

================  =====  =======  ==================================================
Cell              Count  um2      Use
================  =====  =======  ==================================================
sg13g2_inv_1      2      10.89    inversion, a constant one from a tied input
sg13g2_nand2_1    1      7.26     two-input logic
sg13g2_nor2_1     1      7.26     two-input logic
sg13g2_a21oi_1    1      9.07     an added term in a sum of products
sg13g2_o21ai_1    1      9.07     an added term in a product of sums
sg13g2_mux2_1     1      18.14    a select, a held value
sg13g2_buf_1      1      7.26     a repeater on a long ECO wire
sg13g2_sdfrbp_1   1      68.95    a register, the flop with reset that the design
                                  uses throughout
sg13g2_tielo      3      21.77    the low level of the 21 inputs above
sg13g2_tiehi      1      7.26     a constant one for an ECO, unloaded
total             13     166.92
================  =====  =======  ==================================================

The cells' fanout limit is eight, so the 21 inputs take three low tie cells.
None of these cells is banned by the kit update, so the kit-update ECO keeps
every cluster as it is.

The cluster count and pitch follow from three figures of release 1.1 (run
record 18): the standard-cell area of 713,900 um2, the free part of the core
(the L less the SRAM rows and the channels between them, about 1.78 mm2) and
the setup margin of +0.943 ns at the slow corner, of which at least 0.60 ns
is left with every wire's capacitance raised by 10%. A cluster per 200 um
of core in each direction gives 11 columns of 196.9 um and 7 rows of
182.0 um. Grid points inside an SRAM, a channel or the notch are left out,
which leaves 50 clusters: 8,346 um2, 1.17% of the standard-cell area. About
1% is the usual provision for a block that is taped out with its function
signed off. No point of the logic is then more than 190 um (Manhattan) from
a cluster, and an ECO wire of 200 um carries 42.6 fF at the slow corner
(0.173 fF/um, times 1.10 for the kit update and 1.12 for the corner). A
spare gate in a path needs a wire to it and one back, so at worst two such
wires: with ``sg13g2_inv_1`` at about 4.3 ns/pF they add about 0.36 ns,
plus the gate's own 0.1 to 0.2 ns, against the 0.60 ns. The margin that
counts is that of the release's own kit-update ECO, which the run record
gives, and every path through a ``spare_*`` cell is reported at the slow
corner after the ECO.

The clusters are created right after global placement, before the cells are
legalized, by ``flow/spare_cells.tcl``. It reads the core, the SRAMs and the
placement blockages from the database, drops the grid points that fall on
them, and places each cluster's cells in a row around its point. Their names
are ``spare_<cluster>_<cell>`` (``spare_07_nand2``, ``spare_07_tielo_1``).
Every spare gate and tie cell is marked dont_touch, so repair and the
kit-update ECO leave them alone. The flop is not, because the clock tree
builder stops on a dont_touch register (ODB-0370).
Dead logic is removed only at the floorplan, before the spares exist. Like
any cell, a spare can be moved by a later legalization, so the run record
gives their count and places in the final layout of each level.

The spare flop's clock, data, scan data, scan enable and reset inputs are
all tied low. It is therefore held in reset: its output is 0 from the start
of every simulation, four-state included, whatever the clocks do. Its clock
input is on a tie net, so it is no clock-tree sink. In timing analysis its
clock pin is an unclocked register pin (50 of them, all ``spare_*/CLK``),
and its data pin is a constant, so it is no endpoint. It joins no scan
chain: the chains are stitched after the first global placement, before the
spares exist. The scan trace leaves out a flop named ``spare_*`` only while
its clock pin is still on a low tie net. A spare flop taken into use by an
ECO must join a chain by metal (its scan data from a chain's flop and its
output to the next one's), take its clock from a leaf with a free fanout
slot or through the cluster's buffer, and is then traced and shifted like
any other flop.

Spare outputs are left unconnected. LVS sees the tied inputs as ordinary
connections, and the four-state simulation sees only constants. With no
switching, the clusters cost leakage alone.

9.2 Metal-only ECO
------------------

Production wafers carry the kit update, so a revision starts from the final
database of the kit-update ECO (``stubcomp_eco``) of the release. A
functional fix is applied in these steps.

1. The fix is written as a patch of the RTL, the reference model and the
   testbench, applied to copies of them. The copy of the RTL is synthesized
   at the same settings as the base, and this netlist is the reference of
   the equivalence check.
2. A script maps the difference onto the database. It finds the changed
   logic by the names of the registers it feeds, and reconnects existing
   pins to spare gates or to a spare's constant output. An input pin that
   loses its driver is tied to the constant that keeps the rest of its
   function, never left open, and no tie cell drives more than eight pins.
   No cell is added, removed, moved or resized. The script
   (``eco/metal_map.py``) simulates each register's next state in both
   netlists from the same register values. It first ties input pins where
   that alone gives the new function and moves no other register away
   from its own, and otherwise feeds the register from a spare gate (NAND2,
   NOR2, AOI21, OAI21 or multiplexer, with inverters) whose inputs are nets
   of the register's own cone. The equivalence check then proves the
   result.
3. Only the nets whose pins changed lose their wires and are routed again,
   and the router may move a few neighbours. Filler cells stay where they
   are. Metal fill shapes within 1 um of a changed wire are removed, and no
   other fill changes, so the masks that change are those of the new
   wiring.
4. The result is signed off at its own level with the same limits, the
   power goal, and a frozen comparison with the kit-update ECO's final
   layout of the same build, which keeps the ports, pins, pin order,
   outline and base layers (the same cells in the same places, fillers
   included). The netlist is proved equal to the patched RTL's synthesis
   and to the patched RTL itself, with scan enable low.

A pin tied to a constant opens no timing path. A spare gate placed in a
data path adds its delay and two wires of up to 200 um each (section 9.1),
counted against the setup margin of the kit-update ECO at the slow corner.
Hold is not assured by the change: a driver that loses loads gets faster,
and a new path through a spare gate has its own delay. Both are timed at
the fast corner with the revision's own parasitics. A metal-only change has
no delay cells to add, so a hold miss is repaired by a detour or through a
spare buffer. A long new ECO wire on the lowest layers can break the
antenna rule, and diodes cannot be added, so it is repaired by moving the
wire up a layer near the gate.

9.3 Revision B
--------------

Revision B changes two things, with the outcome listed in the interface
description (section 4 there).

==================  ==========================  ==============================
Register            Release 1.2 base            Revision B
==================  ==========================  ==============================
ID                  0x5C21                      0x5C22
five counters       saturate at 0xFFFF          wrap modulo 2^16
==================  ==========================  ==============================

At eight stubs per cycle a saturating STUB_COUNT stops after 8,192 cycles
(68 us), so it cannot measure a rate. A wrapping counter can, from the
difference of two reads taken less than one wrap apart. A counter adds its
cycle's increment (0 to 8) modulo 2^16: an increment of 8 at 0xFFF9 gives
0x0001. The collision rules stay. A clear loads the cycle's increment, so a
clear in the cycle of a wrap gives that increment, and a read in that cycle
returns the value before it.

Revision B is laid out from its patched RTL in the block's floorplan, with
the kit update from synthesis on (``flow/revision.mk``), because the table
choice fix of section 3.6 changes the base layers of every level. The
outline, pins, pin order, SRAM placement, grid and spare clusters are the
block's, so it is a drop-in replacement for the block and for the kit-update
ECO. The metal-only procedure of section 9.2 built revision B on the
kit-update ECO's layout up to release 1.4 (commit 0c57bcb), where its
scripts run.

10 Compact derivative
=====================

10.1 Targets
------------

``stubcomp_compact`` is a layout of revision B (section 9.3) for a chip that
gives the compressor a smaller slot. Production wafers carry the kit update,
so it is built with the update from synthesis on, and every mission limit
of the block holds. It adds two targets of its own, from the slot and the
chip's supply budget:

=====================  ===============  ===============================================
Target                 Value            Origin
=====================  ===============  ===============================================
die_area_um2           <= 2,300,000     bounding box of the slot, 19% below the
                                        block's 2,834,133 um2
power_mw               <= 25.5          the power target of release 1.1 (section 8.2)
utilization            about 65%        a production block of this size, measured
                                        like the block's 49.3% (L-shaped core)
aspect                 1.5:1 to 2.0:1   the slot
notch                  968.64 x 570.78  the same link serializer and clock multiplier
=====================  ===============  ===============================================

Function, registers and ports are those of revision B. The ID stays 0x5C22:
it identifies the register map and the behaviour at the ports, which are
those of revision B, and software that reads it needs nothing else. The
layout is told apart by the chip that carries it.

The derivative is built from the patched copies of the RTL, model and
benches (``eco/revision_b.patch``). Synthesis, repair, the clock tree, fill
and the spare clusters never use the three banned cells, and routing,
extraction and sign-off use the updated capacitance of Metal2 to Metal5, all
from the same files that the kit-update ECO uses.

10.2 Outline and aspect
-----------------------

The notch keeps its size, so the L-shaped core loses the whole reduction in
area. The die is 2,101.44 x 1,092.42 um (2,295,655 um2, aspect 1.92:1) with
the core 10.08 um and 11.34 um inside it, as in the block. The core is then
an L of 1,673,548 um2. The synthesized cells of the derivative take
549,124 um2 (36,959 cells), 0.6% less than revision B's at the block's
settings. With the growth that the block saw from synthesis to its final
layout (scan, tree, repair, spares and diodes, 31%) and the SRAMs, about
1,085,000 um2 are used, 65% of the L.

The aspect is set by the SRAMs. The west part, between the core's west edge
and the notch, must hold four SRAMs of 236.8 um side by side, three channels
of at least 40 um and 20 um before the east part: 1,087 um. The die is then
at least 2,076 um wide, which at 2,300,000 um2 leaves at most 1,108 um of
height, an aspect of at least 1.87:1. At 1.7:1 the west part is only 988 um
wide. The chosen width leaves channels of 48.32 um and 20.48 um before the
east part, and the height 1,069.74 um of core. The two SRAM rows take
382.68 um of it, which leaves a band of 687.06 um between them for the
lanes, and the south part below the notch is 498.96 um tall for the
encoders, the compaction network and the frame store.

10.3 SRAMs and data flow
------------------------

The arrangement is that of the block (section 6): two rows of four across
the west part, flush with the core edge, the north row in R0 with its pins
facing south and the south row mirrored with its pins facing north, lanes
2k and 2k+1 sharing column k from the west. The column pitch is the widest
whole number of sites that fits, 285.12 um (594 sites). The block's pitch
of 302.4 um, two steps of 151.2 um, placed every SRAM edge at one of two
places in the strap period. At 285.12 um the edges fall at eight places, and
the power grid's strap offset is chosen clear of them (section 10.5).

A stub enters on the west edge of the band, goes to its lane's input
register and SRAM interface in front of its SRAM's pin edge, and the lanes'
results flow east along the band to the encoders, which lie west of the
notch's inner corner (1,132.80, 521.64). The compaction network lies at the
inner corner, the frame store in the south part below the notch, and the
output registers at the frame pins on the notch's inner edges, so only the
encoders' words cross the 308 um cut between the band and the south part.
The longest of these paths, from the northmost stub pin through a lane in
front of the north row to the inner corner, is about 1,520 um of wire over
the pipeline of section 4.1. Its stages each carry a part: the pin to the
input register and on to the SRAM address (up to about 1,000 um for
column 3), the SRAM output into the register at its pin edge (SO), and the
re-quantized result to the encoders (up to about 1,370 um for column 0).

The register file's code-table read address reaches all 66 entries across
the band, so its read path is set by the wire load of its cells. Sign-off
times the slow corner with a 5% derate and 1.12 times the extracted
capacitance, which take about 0.9 ns from that path against the flow's own
view, so the derivative's repair aims at 1.2 ns of setup slack in that view
(run record 23).

10.4 Pins
---------

Every pin keeps its edge and its order along the edge (``doc/pin_order.rst``),
placed by the same rules as in the block: the 129 stub and strobe pins
centred on the band between the SRAM rows at 5.04 um, the 18 frame pins on
the notch's two inner edges from 5 um of the inner corner, and the 67 pins
of the south edge spread east of the south SRAM row. The positions are
listed in ``doc/pin_order_compact.rst``, and the layout is compared with
both tables.

10.5 Power grid
---------------

The grid is that of section 6, on the new outline: Metal1 rails, Metal5
horizontal and TopMetal1 vertical straps at 75.6 um, with the SRAM grids.
The strap offsets are found again, the TopMetal1 offset keeping at least
2.1 um from every rail end, SRAM edge and notch edge. The straps are shorter
and the block's power is about the same in a smaller area, so the drop per
strap falls and the current per feed point rises. The static IR drop is
expected near the block's 0.06% and is measured at sign-off, against 3% per
rail.

10.6 Clock tree
---------------

The tree is planned for this placement. Each of the 138 clock gates is
placed at the median of its registers' places after global placement, just
before the tree is built (``flow/clock_gates.tcl``), so that its gated
branch starts where its registers are and not where its enable logic pulls
it. A lane's registers stand in two groups, at the west edge and at the
SRAM, and its gate goes to the larger.

The gated groups below decide the tree builder's sink clusters. Their
spread is the larger side of the box around a group's registers after
global placement (run record 23).

=============================  ======  ========  ===============  ============
Group                          Gates   Flops     Median spread    Largest
=============================  ======  ========  ===============  ============
16-bit word or register        113     16        106 um           238 um
frame header field             16      8         70 um            135 um
register file control          1       13        84 um            84 um
lane                           8       91 or 92  659 um           1,039 um
=============================  ======  ========  ===============  ============

A cluster holds at most 8 sinks, the cells' fanout limit, and is at most
100 um across (``CTS_CLUSTER_DIAMETER``). A group of 8 is then one cluster
with one leaf buffer, and a group of 16 two, where the tree builder's
default of 50 um split them into clusters of four or five. The lanes and
the ungated registers form clusters of 8 among themselves. The run record
gives the buffers, the clock power and the port registers' arrival against
the mean, which must stay within 300 ps.

10.7 Spare cells
----------------

The clusters are those of section 9.1 on a grid of the same pitch, 200 um,
so that no point of the logic is farther from a cluster than in the block
and the ECO wire bound of section 9.1 stands. On the derivative's core that
is 11 columns of 189.2 um and 6 rows of 178.3 um. Points in an SRAM, a
channel or the notch are left out, which leaves 39 clusters (6,510 um2,
1.2% of the synthesized cell area).

11 Fine-zone derivative
=======================

11.1 Targets
------------

``stubcomp_fine`` is revision B (section 9.3) with twice the window entries
per lane, for the modules of the inner barrel ring. Their strips tilt more
steeply, and one entry per four half-strips no longer follows their bend
offsets. Its chip keeps the slot of release 1.2, so the derivative takes the
block's outline, notch and pin positions, and the chip's floorplan takes it
unchanged. Like the compact derivative it is built with the kit update from
synthesis on, and every mission limit of the block holds.

=====================  ====================  ==========================================
Target                 Value                 Origin
=====================  ====================  ==========================================
die_area_um2           <= 2,834,200          the block's outline, a limit of the
                                             specification
outline and pins       release 1.0's         the chip's floorplan of release 1.2
power_mw               <= 25.5               the power target of release 1.1 (section 8.2)
utilization            about 62%             the block's core with 1,024-entry SRAMs,
                                             measured like the block's 49.3%
window entries         1,024 per lane        zones of two half-strips
=====================  ====================  ==========================================

The sources are the patched copies of revision B (``eco/revision_b.patch``)
with the derivative's own patch on top (``eco/fine.patch``), so that no other
level's RTL, model or bench changes.

11.2 Window table and registers
-------------------------------

Each lane's SRAM holds 1,024 window entries addressed by ``{zone, width}``,
where the zone is position bits 7:1 (128 zones of two half-strips). The
entry format, the re-quantization (section 3.2), the coder, the compaction
network and the budget controller are those of revision B.

Two registers change, as listed below (interface description, section 4).

=========  =====================================  ==========================================
Register   Revision B                             Fine-zone derivative
=========  =====================================  ==========================================
ID         0x5C22                                 0x5C00 + NUM_TABLES x 16 + 3 (0x5C23)
SRAM_ADDR  bits 11:9 lane, bits 8:0 entry;        bits 12:10 lane, bits 9:0 entry;
           SRAM_DATA increments bits 11:0         SRAM_DATA increments bits 12:0
=========  =====================================  ==========================================

The entry field keeps the low bits, so the auto-increment still walks a
lane's entries and then the next lane's, and one write of SRAM_ADDR followed
by 8,192 writes of SRAM_DATA loads every table. The lane field moves up by
one bit. Software of release 1.2 that writes lane ``l`` and entry ``e`` as
``l x 512 + e`` reaches lane ``l / 2`` and entry ``(l mod 2) x 512 + e`` on
the derivative, with no error. Such a table would be wrong in any case,
since an entry of release 1.2 covers four half-strips and the derivative
needs one for each pair, so software reads ID before it loads the tables:
the low nibble 3 marks the fine-zone derivative, 2 revision B and 1 release
1.1.

The quantized position is sent most significant bit first, and a decoder
reads the zone from it before it knows the entry. A position step of 2 sends
only bits 7:2, which leaves bit 1, and with it the entry, unknown. The
tables must therefore obey one rule: where an entry has position step 2 (or
3), its twin entry (same lane and width, the other zone of the pair, entry
address bit 3 inverted) must be identical. A decoder then reads six bits,
looks at the even twin, and reads the seventh bit only where its step is 0
or 1. The block cannot check the rule, so a table that breaks it gives
frames that decode wrongly. The benches' tables obey it.

11.3 SRAMs and timing
---------------------

The SRAMs are eight RM_IHPSG13_1P_1024x16_c2_bm_bist (236.8 x 336.46 um),
behind the same wrapper with a 10-bit address. At the slow corner the read
takes 7.12 ns from clock to data, against 6.25 ns for the 512x16. With
8.333 ns, 250 ps of uncertainty and the 5% derate, a path may take
(8.333 - 0.25) / 1.05 = 7.70 ns, so 0.58 ns remain for the wire from the
data pins to the SO registers and their setup. At the pins' real load the
read takes about 7.16 ns and the scan flop's setup about 0.33 ns, which
leaves about 0.2 ns before any clock skew. The SO registers stand at the
pins: after global placement each one is moved to the column of the
data pin that drives it, just outside the SRAM's pin edge, and is legalized
from there.

The SRAM's clock pin is a sink of its lane's gated branch with a leaf
buffer of its own, and the tree is left to balance it. In the final layout
the macros' clocks arrive 0.49 ns before the mean of the flops at the slow
corner, which the read path gains, and the read path keeps +0.66 ns at
sign-off (run record 26). The address, data and enable paths into the SRAM lose
that difference, and they have several nanoseconds to spare at the slow
corner. At the fast corner an early macro clock makes hold on the SRAM's
inputs easier, not harder, since their launching registers are clocked
later than the macro. The SRAM's input hold times are larger at the slow
corner (up to 0.97 ns on the address) than at the fast one, so hold is
repaired and signed off at both. The fast corner times the SRAM with its
only fast view, characterized at -55 C, beside the cells' -40 C. Hold on
the SRAM's inputs is shown at both corners in the run record.

The address path runs from the stub input registers at the west edge,
through the lane's address multiplexer, to the SRAM's pins. For the column
farthest east it is about 1,000 um of wire.

11.4 Outline, SRAMs and data flow
---------------------------------

The die is the block's, 2,185.92 x 1,296.54 um with the notch of
968.64 x 570.78 um at the northeast, and every pin keeps release 1.0's
position (``doc/pin_order.rst``). A check holds the outline and the pins to
release 1.0's abstract, leaving out the SRAMs, whose size and places
change.

The SRAMs stand as in the block, two rows of four across the west part with
the block's column pitch of 302.4 um, flush with the core's west, north and
south edges. The north row is in R0 with its pins facing south, the south
row mirrored with its pins facing north, and lanes 2k and 2k+1 share column
k. The rows are 336.46 um tall, so the band between them, which carries the
lanes, is 600.94 um (347.80 to 948.74 um), where the block's is 891.18 um. The
notch's inner corner stands at (1,207.20, 714.42) on the core, inside the
band's height, so the lanes' results flow east along the band straight to
the encoders and the compaction network at that corner, and the frame store
takes the south part below the notch. The channels of 65.6 um between the
SRAMs hold no cells and carry the grid over the SRAMs' Metal1 to Metal4
blockage.

The stub pins keep their places from 218 to 1,079 um, so the northmost and
southmost channels' pins face an SRAM's west side rather than the band.
Their wires run north or south in the 10.08 um between the die edge and the
core before they turn east, which the global route shows.

The cells take about 726,000 um2 after scan, the tree, repair and spares,
and the SRAMs 637,400 um2, in an L-shaped core of 2,206,000 um2: about 62%.
The floorplan check's figure is the one reported.

11.5 Power grid and spares
--------------------------

The grid is that of section 6. The SRAM grid's Metal5 straps at 30 um
cover the taller macros over their whole height. No piece of the grid may be
cut off from its net, which an own check of the grid stage's layout finds.

The spare clusters are those of section 9.1, on a grid derived again. The
block's 200 um grid (11 columns, 7 rows) leaves out its points on the taller
SRAMs, so cells at the band's edges and in the 53 um east of the south SRAM
row lie up to 220 um from a cluster, beyond the ECO wire bound of 200 um.
Nine rows of 141.5 um put a row of points just inside each edge of the band
(365 and 932 um), and twelve columns of 180.5 um then keep every cell within
about 160 um of a cluster (``SPARE_PITCH_X`` 185, ``SPARE_PITCH_Y`` 145, the
largest pitches). Points on an SRAM, in a channel or in the notch are left
out as in the block, which leaves 64 clusters.

11.6 Clock tree
---------------

The tree is planned for this placement, with the clock gates placed at their
registers as in the compact derivative (section 10.6). The leaf size is set
by the clock slew and by the fanout limit. Sign-off bounds the slew at a
register's clock pin to 150 ps at the typical corner. The tree builder aims
by default at a slew taken from the libraries, 84 ps at the slow corner, and
at that aim its leaves drive 4 or 5 sinks, whatever the cluster size (1,558
buffers in the first layout, run record 26). The slow corner is about 1.5
times slower than the typical one (a sg13g2_buf_8 gives 0.160 ns against
0.105 ns at 187 fF), so an aim of 150 ps at the slow corner keeps about
100 ps at the typical one, 50 ps inside the bound
(``CTS_ARGS -max_slew 0.150``).

The fanout limit of 8 is checked by the sign-off on every net, clock nets
included, so a leaf holds at most 8 sinks. Eight scan flop clock pins take
22 fF. A cluster 150 um across needs at most about 400 um of wire, about
70 fF and 1 kOhm at 0.16 fF/um and 2.5 Ohm/um for clock wires with the kit
update, which a sg13g2_buf_4 drives within the aim. Clusters are then up to
150 um across (``-sink_clustering_max_diameter 150``), which holds the
largest frame header group (135 um) and the median 16-bit word group
(106 um) whole, and a word group of 16 needs two leaves. The tree's buffers,
clock power and skew are compared with the compact's in the run record.

12 Design review
================

The review findings and the cases that changed this plan are kept in the
design review record (``doc/design_review.rst``).
