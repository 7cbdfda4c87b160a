=====================================
Runs 03 and 04: First placements
=====================================

The full RTL with two tables was taken through synthesis, floorplan, scan
swap, macro and pin placement, the grid, global placement with chain
stitching, and detailed placement (``make ci-flow``, 4 threads, about
2.5 minutes from an empty folder). Timing was read at the slow corner in
``func`` with placement parasitics and ideal clocks
(``build/flow/reports/timing_place.rpt``).

Run 03 met setup, but its worst path started at the ``rst_n`` pin and ran
through two gates into the reset pins of the code tables::

  rst_n (in)                        0.04
  input5190/X (sg13g2_buf_8)        0.17
  _4178_/Y (sg13g2_nand2_2)         0.35
  _4179_/Y (sg13g2_nand2_2)         0.54
  ... reset tree ...
  u_code_tables.entries[1][24][12]/RESET_B   3.27   (max_delay 4.00, slack 0.49)

Synthesis had merged the test-mode bypass of the reset synchronizer into the
functional reset logic as a redundant term. With ``test_mode`` held at 0 the
term is logically dead, but case analysis cannot cut it, so the raw reset
still reached every register in functional mode. Each bypass is now one
multiplexer cell behind a wrapper, kept by synthesis (commits a987afc and
f61a1ab).

==========================================  ==========  ==========
Figure                                      Run 03      Run 04
==========================================  ==========  ==========
setup WNS, func, slow corner (ns)           +0.49       +0.88
setup TNS (ns)                              0.00        0.00
hold WNS before the clock tree (ns)         -0.35       -0.34
worst register-to-register path             SRAM read   SRAM read
cells after synthesis                       39,963      40,022
utilization of the L-shaped core            45.5%       45.4%
``rst_n`` reaches only its synchronizer     no          yes
==========================================  ==========  ==========

The target for this stage, placed slow-corner WNS no worse than -0.42 ns
(5% of the period), is met with +0.88 ns. The worst register path is the
SRAM read into the SO register (6.63 ns clock to output). Hold misses of up
to 0.35 ns into the SRAM address and data pins are left for repair after the
clock tree. The floorplan check (``scripts/check_floorplan.py``) gave 11
passed, 0 failed; the placed-design checks 14 passed, 0 failed; equivalence
of the placed netlist with the RTL passed in 14 s; early sign-off gave
SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passed.

The placed layout of run 04 is pictured in ``doc/images/stubcomp_place.png``.

Not run: the clock tree, routing, extraction and the whole sign-off.
