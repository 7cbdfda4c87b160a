=================================
Stub Compressor Design Review
=================================

1 Findings
==========

The plan was reviewed against the requirements before the RTL was written,
by working concrete cases through it. Each fault that could be shown with a
failing case is listed below with its severity, the fix and the test or run
that covers it. Findings R1 to R11 come from the review of the first plan;
C1 to C5 from a second reading of the revised plan. Rows whose test names a
bench run refer to the runs listed in the verification plan (section 2).

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - An escape raises the lane's suffix length and is then dropped; the
       lane's next kept escape is coded with a length the decoder never
       learned. A first escape at suffix length 0 has no room for a
       magnitude of 6.
     - high
     - Escape codeword per table, level code with a bounded unary prefix
       and a suffix; the suffix length adapts once per crossing from kept
       words only (specification 3.4, 3.5).
     - bench ``escape``: large escape in a frame's first cycle, dropped
       escape then kept escape in one lane under overflow; every frame of
       every run decoded
   * - R2
     - Two width classes of one zone with different position steps give
       position fields of different length, and the word does not say which.
     - high
     - The word carries the cluster width after the lane, the position is
       sent most significant bit first, the position step is 0 to 2.
     - bench ``random``: window entries whose steps and offsets differ
       between width classes of one zone
   * - R3
     - The banks swap one edge late, so the first cycle of frame k+1 writes
       over frame k.
     - high
     - Each cycle carries the frame parity from CP2, which selects the bank
       at FS; the first write of a frame clears its bank.
     - bench ``random`` and ``overflow``: stubs in the first and last
       cycles of consecutive frames, compared word for word; RTL assertion
       that no write hits the bank being drained
   * - R4
     - A core reset between the core's acknowledge and ``reg_ack`` clears
       the handshake, so a held request is served again at another address.
     - high
     - Handshake state on both sides is reset by the port reset only; the
       core reset only holds off the start of an access.
     - bench ``core_reset``: ``rst_n`` pulsed at each core cycle over a
       table write and a counter read; one write at the intended entry
   * - R5
     - The core takes a request while the port is in reset, and port
       inputs land directly in ``clk`` flops.
     - medium
     - Every port input is registered on ``reg_clk`` by flops that the port
       reset clears; the registered request crosses into ``clk``.
     - bench ``port_reset``; sign-off port budgets and crossings
   * - R6
     - A core reset during a table load changes SRAM inputs inside the
       setup and hold window.
     - medium
     - SRAM input registers have no reset; their enables are cleared
       synchronously (specification 2.2).
     - bench ``core_reset``: reset during a load, then all 512 entries
       read back; structure of the SRAM input registers in the netlist
   * - R7
     - A rule applied within each cycle keeps the first stubs of a frame,
       not the smallest bends.
     - medium
     - Partly met. The plan's fix, a bend ceiling predicted from the encoded
       fill, is withdrawn by C1. Words are dropped only when the frame
       cannot hold them, largest bend first within the cycle. A frame-wide
       order would need every word of a frame held before packing
       (up to 192 words of 40 bits), which the 14-cycle latency and the
       area rule out. Listed as an open weakness.
     - bench ``overflow``: per-cycle drop order check
   * - R8
     - Shift mode would hold the register port to 50 ns in a 40 ns period.
     - low
     - The 50 ns budgets bind ``func`` only; ``shift`` uses the tester's
       delays with a written reason.
     - sign-off setup and hold in ``shift``
   * - R9
     - The budget table ignored the 5% derate and the uncertainty.
     - low
     - Budgets restated (specification 8).
     - placed and signed-off slow-corner setup slack
   * - R10
     - Choosing the table count to approach 33,000 cells adds area.
     - medium
     - Not accepted as stated: the owner accepts two to eight tables, and
       the outline is derived after NUM_TABLES is set.
     - trial-synthesis run record; utilization script at RTL freeze
   * - R11
     - The IR-drop limit is not shared with the chip.
     - medium
     - Not accepted: the block is flat and the 3% is its own, measured from
       assumed feed points; the integration notes give the pitch and
       current per feed point.
     - sign-off static IR check
   * - C1
     - Full crossings at the end of frame k carry a high encoded fill into
       frame k+1, whose bend ceiling then drops a lone large-bend stub with
       all 304 bits free.
     - high
     - The ceiling is removed; a word is dropped only when the frame cannot
       hold it (specification 3.7).
     - bench ``overflow``: crossings 6 and 7 full, one large bend in
       crossing 0 of the next frame, which must be kept
   * - C2
     - After a one-cycle strobe slip only the first late strobe is flagged;
       the block stays misaligned and a stopped strobe raises nothing.
     - high
     - The strobe is checked every cycle against the block's phase; every
       mismatch is counted; the block realigns on the next strobe after the
       frame (specification 3.9).
     - bench ``strobe``: slip, missing and stopped strobe
   * - C3
     - An asynchronous core reset near a ``clk`` edge can clip a lane's
       gated SRAM clock and upset unreset SRAM input registers.
     - high
     - Core resets assert synchronously to ``clk`` (specification 2.2), so
       lane enables, gate enables and SRAM inputs change only at edges.
     - bench ``core_reset``: reset at every phase of a load and of traffic,
       tables read back; sign-off recovery and removal timing of the
       synchronized reset
   * - C4
     - A port reset just before the core's write edge can leave a register
       partly written.
     - high
     - The core-side port reset asserts synchronously to ``clk``; address,
       direction and data are copied into ``clk`` registers when an access
       starts.
     - bench ``port_reset``: ``reg_rst_n`` pulsed around a threshold write;
       the register holds the old or the new value
   * - C5
     - An in-window symbol whose entry has length 0 is escaped with a
       magnitude measured beyond the window, which can be negative.
     - high
     - The escape carries the full magnitude of the re-quantized bend
       (specification 3.4).
     - bench ``escape``: in-window symbol with a zero-length entry,
       decoded back to its magnitude and sign

2 Verification plan
===================

The bench runs and what each covers are listed in the testbench's run list
in ``design.json`` and described in the README. Timing findings are covered
by the sign-off runs recorded in ``runs/``.
