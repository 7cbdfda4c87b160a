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

1.2 Spare cells and revision B
------------------------------

Specification section 9 (spare cells, the metal-only ECO and revision B) and
the revision B rows of the interface description were reviewed from those
documents and the requirements alone, before the spare-cell script and the
patch, by working these cases through them: an increment of 8 from 0xFFF9, a
clear in a wrap's cycle, a spare flop in scan shift and under each reset, a
spare gate's tied inputs in LVS and four-state simulation, the longest ECO
wire at the slow corner with the kit update, hold on a new path at the fast
corner, and the base layers after rerouting. The cases that held are not
listed. The findings are in the table below.

.. list-table:: Review findings on spare cells and revision B
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The mapping disconnects the saturation term from OR-type inputs and
       leaves them open: at 0xFFF9 + 8 bits 15 to 1 read X in a four-state
       netlist simulation, and an open gate input draws current in silicon.
     - high
     - Specification 9.2 step 2: an input that loses its driver is tied to
       the constant that keeps the rest of its function, at most eight pins
       to a tie cell.
     - revision B netlist: sign-off ``gatesim`` from random and all-ones
       starts, and ``make xsim_netlist`` on it
   * - S2
     - The setup claim takes release 1.1's margin and one wire, but a spare
       gate in a path needs a wire to it and one back (2 x 190 um, about 0.36
       ns with an ``sg13g2_inv_1``) plus its own delay, on release 1.2's kit-
       update database.
     - medium
     - Specification 9.1 counts two wires and the gate, and takes the margin
       of the release's own kit-update ECO.
     - worst paths through every ``spare_*`` cell of revision B at the slow
       corner, in the run record; sign-off ``slack``
   * - S3
     - A spare flop taken into use gets a clock leaf with a ninth sink,
       misses full scan, and the name-based exclusion hides it from the scan
       check.
     - medium
     - The scan trace and the floorplan check leave out a ``spare_*`` flop
       only while its clock pin is on a low tie net. Specification 9.1 says
       how a used spare flop joins a chain and takes its clock.
     - ``make scan_trace_spare_bad`` and ``make check_floorplan_bad`` (a
       spare whose clock tie became a buffer fails both)
   * - S4
     - The claim that hold can only improve is false: a driver that loses
       loads gets faster and a new path through a spare gate has its own
       delay. A metal-only change has no delay cells.
     - medium
     - Claim removed from specification 9.2; hold is timed at the fast corner
       with the revision's parasitics, and a miss is repaired by a detour or
       a spare buffer.
     - sign-off ``slack`` (hold, fast corner) of ``stubcomp_metal``
   * - S5
     - The spare flop is not dont_touch, and dont_touch does not keep a cell
       in place, so the claim that the kit-update ECO keeps every cluster is
       not shown.
     - medium
     - Kept without dont_touch: the clock tree builder stops on a dont_touch
       register (ODB-0370). Dead logic is removed only at the floorplan,
       before the spares. The run record counts the spares and their places
       at each level.
     - spare count and places of each level's final DEF in the run record
   * - S6
     - Timing analysis lists the 50 spare flops' clock pins as unclocked
       register pins.
     - low
     - Stated in specification 9.1: exactly the 50 ``spare_*/CLK`` pins, on
       tie nets. Their data pins are constants and no endpoint.
     - ``make check_placed`` (no unconstrained endpoint); sign-off ``slack``
   * - S7
     - Each cluster has only three tie-low cells, all with seven loads, so
       tying 16 pins a counter pin by pin needs more constants than one
       cluster offers, and the mapping is not written.
     - low
     - A spare gate with its inputs tied low gives a constant one, and the
       cluster's tie-high is unloaded. The ECO script takes constants from
       the nearest clusters and keeps every tie net at eight loads or fewer;
       the mapping is in the run record.
     - sign-off ``electrical`` (fanout) of ``stubcomp_metal``
   * - S8
     - The frozen comparison names no reference and no layers.
     - medium
     - The reference is the kit-update ECO's final layout of the same build;
       the sign-off's ``base_layers`` keeps the same cells in the same
       places, fillers included (specification 9.2 step 4).
     - sign-off ``frozen`` of ``stubcomp_metal``
   * - S9
     - A counter cannot be preset, so FRAME_COUNT takes 1,572,864 cycles to
       wrap, and a bench on the ports cannot aim a clear at the wrap's cycle.
     - low
     - The revision B bench drives each counter across the wrap from its
       ports and states the cycle its clear and read land in; what it cannot
       aim is listed in its record.
     - revision B extra bench runs
   * - S10
     - A spare input's new wire of up to 190 um on the lowest layers can
       break the antenna rule, and no diode can be added.
     - low
     - Specification 9.2: repaired by moving the wire up a layer near the
       gate.
     - sign-off ``antennas`` of ``stubcomp_metal``
   * - S11
     - The equivalence reference is a new synthesis of the patched RTL, which
       is itself not proved against the RTL.
     - low
     - The sign-off proves the revision B netlist against both the patched
       RTL's synthesis (``equiv``) and the patched RTL (``rtl``), with scan
       enable low.
     - sign-off ``equiv`` and ``rtl`` of ``stubcomp_metal``

1.3 Compact derivative
----------------------

Specification section 10 (the compact derivative) was reviewed from that
section and the requirements alone, before the floorplan script, by working
these cases through it: the longest stub pin to SRAM to compaction network
path at the chosen aspect with the raised capacitance at the slow corner,
the routing demand at the notch's inner corner at 65%, the port registers'
clock arrival from the new pin positions, hold at the fast corner on shorter
wires, static IR drop with the new strap lengths, and the spare-cell pitch
with a cluster at an SRAM channel. The outline arithmetic, the stub pin
span, hold buffer area (1.6% estimated), IR drop (0.05% estimated), the
strap offsets and the spare area held and are not listed.

.. list-table:: Review findings on the compact derivative
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - A third layout at 1.92:1 and about 65% adds an outline, a
       utilization and two targets that the block's requirements do not
       state.
     - high
     - Not accepted: the derivative is a level of its own
       (``stubcomp_compact``) that includes the locked limits unchanged and
       adds its own two goals (specification 10.1). The block, its ECO and
       revision B keep their outline, utilization and configurations.
     - sign-off of all four levels; floorplan check of each level with its
       own bounds
   * - D2
     - The longest path is about 1,520 um of wire, not 1,100 um. Behind the
       SRAM's 6.65 ns clock to output (derated) only 1.33 ns remain, so
       re-quantization logic between DOUT and the run east fails.
     - medium
     - Figure corrected (specification 10.3). The pipeline already registers
       DOUT at the pin edge (SO) and the lane's result (RQ) before the
       encoders (section 4.1); each stage's length is given.
     - ``make worst_paths`` on the derivative: worst path from an SRAM and
       the five worst setup paths
   * - D3
     - With the clock pin far from the stub registers, an unbalanced tree
       puts the frame registers 0.55 to 0.62 ns from the mean arrival.
     - medium
     - The clock pin stays first on the south edge, east of the south SRAM
       row (1,164 um), as the pin order requires. The tree builder balances
       every sink of ``clk``, and the gates are placed at their registers
       (specification 10.6).
     - ``make compact_clock_report`` after the tree and routing; sign-off
       port skew
   * - D4
     - If the compaction network sits west of the inner corner, the frame
       store's write bus (up to 816 nets) must cross the 308 um cut at
       x = 1,122.72 um, 89% of its Metal3 and Metal5 tracks at 65%.
     - medium
     - The placer puts the network below the notch, where the frame store
       is, so only the encoders' words cross (specification 10.3).
     - global route overflow and the congestion around the corner in the
       run record
   * - D5
     - With 39 clusters, a cell at the southwest corner of the part below
       the notch (1,124, 11) is 205 um from a cluster, beyond the 200 um of
       the ECO wire bound.
     - low
     - Not changed: the cluster script is shared with release 1.2, whose
       layouts must stay. The largest distance from a cell to a cluster is
       given in the run record and the bound applies to the path through it.
     - run record of the derivative
   * - D6
     - The 3% IR limit is not shared with the chip.
     - low
     - Not accepted, as R11: the block is flat and the 3% is its own,
       measured from assumed feed points that the integration notes give.
     - sign-off static IR check
   * - D7
     - Section 10.3 gives the block's SRAM pitch as 151.2 um, less than the
       SRAM's 236.8 um width.
     - low
     - Corrected: the block's pitch is 302.4 um, two steps of 151.2 um.
     - floorplan check of the block (macros)

1.4 Fine-zone derivative
------------------------

Specification section 11 (the fine-zone derivative) was reviewed from that
section and the requirements alone, before the floorplan script, by working
these cases through it with the kit's Liberty and LEF figures: the SRAM read
path at the slow corner with the SO registers at the data pins, the address
path from the west edge to the farthest SRAM, hold on the SRAM's inputs
with an early macro clock, routing demand in the 600 um band and at the
notch's inner corner at 62%, IR drop under the straps over the taller
macros, and software of release 1.2 writing SRAM_ADDR. The address path
(about 6.7 ns of slack less the early clock), hold from the data pins to the
SO registers (+2.4 ns at the fast corner), the band's track count (about
310 nets against 2,670 tracks), the west edge's pins beside the SRAMs
(20 a side against 21 tracks a layer), the IR bound (under 0.7% for one
macro on one strap) and the outline arithmetic held and are not listed.

.. list-table:: Review findings on the fine-zone derivative
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - With every lane reading every cycle, the 1024x16's read energy
       (26.49 pJ at the typical corner, 19.57 pJ for the 512x16) gives
       25.4 mW for the eight SRAMs alone, the whole power target.
     - high
     - Not a layout change: the reads are the function. The target is
       measured on the workload run over its whole length (section 8.2),
       where the sign-off's per-instance table gives each SRAM a small
       share. The full-rate figure is given to the chip as an estimate
       from the Liberty read energy in the integration notes.
     - sign-off power on the workload; power by unit in the run record
   * - E2
     - A position step of 3 sends five position bits, so two bits of the
       entry are unknown and the twin rule does not cover it.
     - medium
     - Not accepted: a step of 3 acts as 2 (section 3.1), so six bits are
       always sent; the rule names steps 2 and 3 for that reason.
     - bench runs with random tables that hold steps of 3 (``random``)
   * - E3
     - Software of release 1.2 loads lanes 0 to 3 with two old tables each
       and reads back what it wrote, so its own check passes and only the
       ID tells.
     - medium
     - Not changed: the register map of the derivative is fixed by its
       requirement (SRAM_ADDR gains a bit, ID a value). The interface and
       the integration notes state the outcome and that software reads ID
       before it loads tables.
     - gating bench ``id`` and ``entry_high`` runs
   * - E4
     - The SRAM's input hold times are larger at the slow corner (up to
       0.97 ns on A_ADDR) than at the fast one; an unbuffered input register
       beside the SRAM misses hold by about 0.2 ns at the slow corner.
     - medium
     - Hold is repaired at both corners in the flow (``CORNERS = slow
       fast``) and signed off at both; section 11.3 now says so.
     - sign-off hold at every corner; hold share check
   * - E5
     - 62% against the 50% utilization of the requirements.
     - medium
     - Not accepted: 50% is the block's target at RTL freeze; the
       derivative's 62% is its own target (section 11.1), as the compact's
       65% is, and the floorplan check holds it to 58 to 66%.
     - floorplan check of the derivative
   * - E6
     - A clock gate driving the SRAM clock pin over 200 um would give the
       macro a 0.31 ns slew.
     - low
     - The macro's clock pin has a leaf buffer of its own on its lane's
       branch (section 11.3); no gate drives it directly.
     - sign-off clock slew; SRAM read path in the run record
   * - E7
     - 790 um of clock wire has about 2 kOhm, which alone slows the far end
       past 0.15 ns.
     - low
     - Derivation corrected: a 150 um cluster needs at most about 400 um
       (70 fF, 1 kOhm) (section 11.6).
     - sign-off clock slew and the tree's figures in the run record
   * - E8
     - The SRAM's fast view is characterized at -55 C, the cells' fast
       corner at -40 C.
     - low
     - Stated in section 11.3: the SRAM's only fast view is used at the
       fast corner.
     - sign-off corners
   * - E9
     - The block's band is 891.18 um, not 894 um.
     - low
     - Corrected in section 11.4.
     - floorplan check

2 Verification plan
===================

The bench runs and what each covers are listed in the testbench's run list
in ``design.json`` and described in the README. Timing findings are covered
by the sign-off runs recorded in ``runs/``.
