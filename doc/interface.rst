=====================================
Stub Compressor Interface
=====================================

1 Ports
=======

The block's ports are listed below. Every input is sampled and every output
is driven on the rising edge of its clock.

============  ===  =====  ========  ======  ==========================================
Port          Dir  Width  Clock     Edge    Description
============  ===  =====  ========  ======  ==========================================
clk           in   1      clock     south   core clock, 120 MHz
rst_n         in   1      async     south   core reset, active low
stub_ch0..7   in   16     clk       west    stub channels (specification 3.1)
stub_strobe   in   1      clk       west    first cycle of each bunch crossing
frame_data    out  16     clk       notch   frame word
frame_valid   out  1      clk       notch   word valid
frame_start   out  1      clk       notch   first word of a frame
reg_clk       in   1      clock     south   register port clock, 10 MHz
reg_rst_n     in   1      async     south   register port reset, active low
reg_req       in   1      reg_clk   south   request
reg_write     in   1      reg_clk   south   1 for a write, 0 for a read
reg_addr      in   8      reg_clk   south   register address
reg_wdata     in   16     reg_clk   south   write data
reg_ack       out  1      reg_clk   south   acknowledge
reg_rdata     out  16     reg_clk   south   read data, valid while reg_ack is high
scan_en       in   1      static    south   scan shift enable
test_mode     in   1      static    south   test mode, bypasses reset synchronizers
scan_in       in   9      clk/reg   south   scan chain inputs (chain 8 on reg_clk)
scan_out      out  9      clk/reg   south   scan chain outputs (chain 8 on reg_clk)
============  ===  =====  ========  ======  ==========================================

Input delays, output delays, loads and drivers are those of the
specification's port budgets. Stubs and the strobe are sampled in every
cycle; a stub is taken only in a frame cycle of the sequencer (specification
3.9).

2 Frame output
==============

A frame is 24 consecutive words with ``frame_valid`` high and
``frame_start`` high on word 0 only. ``frame_data`` carries the frame's bits
most significant bit first (specification 3.8). While the sequencer stays in
RUN, the next frame's word 0 follows the previous frame's word 23 in the next
cycle. ``frame_valid`` is low between frames and while the core is in reset, and
``frame_data`` is then 0.
Word 0 of a frame is on the pins 11 cycles after the cycle of the frame's
last stubs.

3 Register port protocol
========================

The port is a four-phase handshake.

1. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable.
2. The block raises ``reg_ack`` once the access is done in the core. For a
   read, ``reg_rdata`` is valid from the same edge. For a write it is 0.
3. The master lowers ``reg_req``. It must keep the other inputs stable
   until then.
4. The block lowers ``reg_ack``. The master may raise the next request from
   the next ``reg_clk`` edge.

The master must not change ``reg_write``, ``reg_addr`` or ``reg_wdata`` while
``reg_req`` or ``reg_ack`` is high. An access takes from 4 to
12 ``reg_clk`` cycles from request to acknowledge, counted from the
``reg_clk`` edge after which ``reg_req`` is high to the edge that raises
``reg_ack``, and ``reg_ack`` falls 4 to 12 ``reg_clk`` cycles after
``reg_req`` falls, counted the same way. In the block ``reg_ack`` rises
after 4 cycles, or after 5 or 6 for a request raised in the first two
``reg_clk`` cycles after ``reg_rst_n`` ends, and falls after 4 or 5. The
order of events between domains is free within the handshake.

4 Registers
===========

The register map is listed below. Addresses are 8 bits and registers
16 bits. A read of an unmapped address returns 0 and a write to it is
ignored. Bits not listed read 0 and ignore writes. All registers reset to 0
on the core reset except ``ID``.

=======  ==============  ======  ==================================================
Address  Name            Access  Content
=======  ==============  ======  ==================================================
0x00     ID              R       0x5C00 + NUM_TABLES x 16 + 1 (revision B: + 2)
0x01     CONTROL         RW      bit 0 enable, bit 1 override, bits 4:2 table,
                                 bits 15:8 lane enable (bit 8 + lane)
0x02     STATUS          R/W1C   bit 0 strobe_error, bit 1 parity_error,
                                 bit 2 access_error (write 1 to clear);
                                 bit 8 running (RUN), bit 9 waiting (WAIT),
                                 read only
0x03     SRAM_ADDR       RW      bits 11:9 lane, bits 8:0 entry
0x04     SRAM_DATA       RW      window entry at SRAM_ADDR; the address then
                                 increments by 1 (bits 11:0, wrapping)
0x05     CODE_ADDR       RW      bits 8:6 table, bits 5:0 entry (0 to 31 the
                                 symbol, 32 the escape codeword)
0x06     CODE_DATA       RW      code table entry at CODE_ADDR; the address
                                 then increments by 1 (bits 8:0, wrapping)
0x08+i   THRESHOLDi      RW      table threshold i, for i = 1 to NUM_TABLES - 1
                                 (0x09 to 0x0F); others unmapped
0x10     STUB_COUNT      R/WC    stubs taken (revision B: wraps)
0x11     DROP_COUNT      R/WC    stubs dropped, overflow and parity
                                 (revision B: wraps)
0x12     PARITY_COUNT    R/WC    stubs with a window entry parity error
                                 (revision B: wraps)
0x13     STROBE_COUNT    R/WC    strobe mismatches (revision B: wraps)
0x14     FRAME_COUNT     R/WC    frames sent (counted at word 0; revision B: wraps)
=======  ==============  ======  ==================================================

THRESHOLDi has address 0x08 + i, so THRESHOLD1 is at 0x09. The counters
are 16 bits and saturate at 0xFFFF. A write of any value clears a counter.

Revision B differs from the block in the registers listed below and
nowhere else.

===========  =============  ==========================================
Address      Name           Revision B
===========  =============  ==========================================
0x00         ID             0x5C00 + NUM_TABLES x 16 + 2 (0x5C22)
0x10 - 0x14  five counters  wrap modulo 2^16 instead of saturating
===========  =============  ==========================================

A revision B counter adds its cycle's increment modulo 2^16, so an
increment of 8 at 0xFFF9 gives 0x0001, and software takes a rate from the
difference of two reads less than one wrap apart. The collision rules of
section 5 stand: a clear in the cycle of a wrap leaves that cycle's
increment, and a read in that cycle returns the value before it.

The fine-zone derivative (``stubcomp_fine``) is revision B with 1,024
window entries per lane and differs in the registers listed below and
nowhere else.

===========  =============  ==================================================
Address      Name           Fine-zone derivative
===========  =============  ==================================================
0x00         ID             0x5C00 + NUM_TABLES x 16 + 3 (0x5C23)
0x03         SRAM_ADDR      bits 12:10 lane, bits 9:0 entry
0x04         SRAM_DATA      window entry at SRAM_ADDR; the address then
                            increments by 1 (bits 12:0, wrapping)
===========  =============  ==================================================

An entry is addressed as ``{zone, width}`` with the zone taken from position
bits 7:1. Where an entry has position step 2 or 3, its twin (entry address
bit 3 inverted) must hold the same value, or frames cannot be decoded
(specification, section 11.2). Software tells the derivative from the other
releases by ID, which it reads before it loads the tables.

CODE_ADDR entries 33 to 63 are unmapped: a data access there reads 0,
writes nothing and still increments the address. A code table that does not
exist (table NUM_TABLES or more) is unmapped in the same way.

5 Collisions and order
======================

The outcome where requests meet on one register or resource is listed below.

=============================================  ==========================================
Case                                           Outcome
=============================================  ==========================================
counter read in the cycle of an increment      returns the value before the increment
counter clear in the cycle of an increment     the counter holds that cycle's increment,
                                               so no event is lost
STATUS write 1 in the cycle an error is set    the error stays set
SRAM_DATA access, lane enabled, block enabled  no effect, read data 0, address not
or running                                     incremented, STATUS.access_error set
CODE_DATA access, block enabled or running     as above, at any CODE_ADDR
SRAM_DATA access right after a lane is         the access reaches the SRAM after any
disabled                                       stub in flight has read its entry; a frame
                                               does not say which table coded it, so
                                               software that rewrites a lane's table
                                               while running has the receiver take the
                                               new table while the lane is disabled,
                                               before it enables the lane again
THRESHOLDi or CONTROL.override/table write     used from the first table choice made
while running or waiting                       after the write, one crossing ahead of
                                               its use; which crossing first uses it is
                                               free within four crossings
CONTROL.lane enable change while running       applies to stubs from a cycle within
                                               four cycles of the write; stubs in that
                                               window may or may not be taken, and each
                                               taken one is in a frame or counted
CONTROL.enable cleared in a frame              stubs stop being taken within four
                                               cycles; the frame is completed and sent
CONTROL.enable set                             IDLE to WAIT; STATUS.waiting shows it
rst_n during an access                         the access completes at its own register
                                               or entry and is acknowledged; the core
                                               enters reset after it, at most six clk
                                               cycles late
reg_rst_n during an access                     reg_ack stays low; the access may already
                                               have taken effect in the core, in full;
                                               a request held past the release is
                                               served again after it, so an SRAM_DATA
                                               or CODE_DATA access may have moved its
                                               address by 0, 1 or 2; software writes
                                               SRAM_ADDR or CODE_ADDR again before it
                                               repeats the access
access in the first cycle after rst_n ends     served normally
access in the first reg_clk cycle after        served normally
reg_rst_n ends
=============================================  ==========================================
