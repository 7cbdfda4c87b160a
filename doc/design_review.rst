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

1.1 Clock gating of release 1.1
-------------------------------

The clock gates of release 1.1 (specification 2.5 and 8.2) were reviewed
before the RTL changed, from the revised specification, the interface
document and the requirements alone, by working the cases below through
them: a table write through the register port, the first access after each
reset, a gate closed while a frame drains, scan shift through gated flops,
hold and setup on the enable paths, the counters and the power budget. The
findings, what the RTL of release 1.0 already does about each, and the test
or run that covers it are listed in the table below. Bench runs named
``gating`` are those of the extra bench ``tests/stubcomp_gating_tb.sv``; the
gate watch is ``make gate_sim``, which runs the locked bench with a monitor
that compares every new gate's enable with the specification's.

.. list-table:: Review findings on the clock gates
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - A port reset during a window table write clears the access state that
       holds the lane gate open, so the write stops inside the lane while
       ``SRAM_ADDR`` has moved on; the request held through the reset then
       writes the next entry.
     - high (not seen in the RTL)
     - None in the RTL: the lane's access state, the pending bit and the
       done bits are on the core reset, and the port reset clears only the
       handshake, so the write completes. A request still held after a port
       reset is served again, as specification 2.3 states. Specification 2.5
       now says which registers carry the access.
     - bench ``gating``, run ``port_reset_sram``: port reset swept around a
       window table write, entries read back
   * - G2
     - A core reset closes the lane gate before the SRAM enable registers,
       which have no reset, are cleared, so the SRAM reads on through the
       reset.
     - high (not seen in the RTL)
     - None: the SRAM clock comes from the lane gate, so a closed gate gives
       the SRAM no edge whatever its enables hold (specification 2.5).
     - four-state reset simulation of the RTL and the final netlists
       (``make xsim``, ``xsim_netlist``); bench ``core_reset``
   * - G3
     - Specification 3.10 said that the first words of frame k + 1 and the
       header of frame k are written at one edge; a gate per bank cannot
       take both, and word 0 of frame k would be lost.
     - high (text)
     - The RTL writes the last words, the last crossing byte and word 0 of
       frame k at one edge and frame k + 1 at the next; specification 3.10
       is corrected, and the trailer is named header word 0.
     - every bench run decodes every frame word by word against the model;
       gate watch
   * - G4
     - A lane enabled again takes the stub left in its input register while
       the lane clock was stopped.
     - medium (not seen in the RTL)
     - None: the input register's valid bit is the lane-on flag, cleared at
       the first gated edge after the lane goes inactive, for which the gate
       stays open (release 1.0).
     - bench ``lanes``
   * - G5
     - A done bit left set behind a closed lane gate makes the read data
       register reload the SRAM word in every cycle; the read data of a
       write or a refused access is not stated.
     - medium
     - The read data gate opens on the completion of the pending window
       table access only (the pending bit qualifies the done bits); the
       port returns 0 for a write, and the read multiplexer 0 for a refused
       access (release 1.0). Specification 2.5 now says so.
     - bench ``registers``; gate watch (read data gate)
   * - G6
     - The crossing byte and word 0 gates are not qualified by a frame
       cycle, so they could open on the bank being drained while idle.
     - medium (not seen in the RTL)
     - None: outside RUN the tag's flags are 0 and no word is kept, so no
       bank gate opens (specification 2.5); the frame store's assertion
       that a draining bank is never written stays.
     - bench ``core_reset``, ``strobe``: disable and stop at every frame
       phase, assertion in every run
   * - G7
     - The payload word enable passes the aligned write's shifter and an
       OR of sixteen bits, with the tree below the gate taken from its
       period.
     - medium
     - Kept: the enable is timed like any other path, at the slow corner
       of the block and of its ECO. A registered word mask from the free
       count and the kept length is the fix if it fails.
     - sign-off ``slack`` of both levels (run records 16 and 17)
   * - G8
     - The power baseline leaves 0.9 mW to the logic and the SRAMs, and the
       lanes' 2.6 uW per flop is below an idle flop's clock pin cost, so the
       workload's mix of configuration and traffic decides the figure.
     - medium
     - The target is defined on release 1.0's own setting, the whole
       ``workload`` run with no time window, which stays. The budget by
       class and unit is measured from the sign-off's per-instance table.
     - power tables of release 1.0 and 1.1 in run record 16
   * - G9
     - If the activity does not reach the gated clock nets, the power tool
       clocks the gated flops at the full rate and no saving shows.
     - medium
     - None needed: the sign-off's power takes the activity of the final
       netlist's simulation at 95% of the pins, clock pins included.
     - gated clock pin activity read from the power run (run record 16)
   * - G10
     - The requirements name a clock gate per lane and set no power target.
     - low
     - The gates keep full scan (every gate open in shift). The power target
       is the release 1.1 work order's, a goal of the project's sign-off
       configurations; the locked limits are unchanged.
     - scan shift simulation through every chain on the final netlists
   * - G11
     - The hold margin on an enable path does not grow by the whole tree
       below the gate, because the derate takes part of it.
     - low
     - Specification 2.5 corrected: hold is checked on every enable at the
       fast corner like any other path.
     - sign-off ``slack`` (hold, fast corner) of both levels
   * - G12
     - ``scan_en`` to the gates' test enables is timed in no mode.
     - low
     - Kept: ``scan_en`` is static in both modes, as for the scan flops of
       release 1.0; its settling before a capture edge is the tester's.
       Listed as not timed.
     - not run
   * - G13
     - Code table writes after a disable are held off only by the port's
       latency.
     - low
     - Kept (release 1.0 function): a write is refused while the block is
       enabled or still running a frame. Listed as a weakness.
     - bench ``registers``; bench ``gating``, run ``tables``
   * - G14
     - Under the full load the frame fills in its first cycles, after which
       the compaction network's last stages carry zeros and still take the
       clock.
     - low
     - Measured in run record 16; gating them is the next step if the
       target is not met.
     - power table of run record 16
   * - G15
     - A saturated counter's gate opens in every cycle with an event; the
       drop count of one cycle must fit the increment.
     - low
     - Kept: the counter loads its saturated sum, and the drop count of a
       cycle is at most eight (four bits). The open gate at saturation costs
       16 flops' clock.
     - bench ``registers``; bench ``gating``, run ``counters``

2 Verification plan
===================

The bench runs and what each covers are listed in the testbench's run list
in ``design.json`` and described in the README. Timing findings are covered
by the sign-off runs recorded in ``runs/``.
