=====================================
Run 06: First whole sign-off
=====================================

The frozen RTL (commit 0b3a3e9) was rebuilt from synthesis to GDS with the
outline sized for 50% (``make gds``, 4 threads, about 5 minutes), and the
whole sign-off was run on it in both modes and at every corner
(``signoff run signoff/stubcomp.toml --record``, commit 157c2ab). Its checks
reported as below; the line for ``drc`` is missing because the kit deck had
not finished when the results were written down (see below).

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        16 of 16 items passed, 32 s
  PASS  coverage     3 of 3 items passed, 114 s
  PASS  mutants      2 of 2 items passed, 266 s
  FAIL  gatesim      0 of 24 items passed, 275 s
  PASS  size         2 of 2 items passed, 10 s
  PASS  structure    6 of 6 items passed, 34 s
  PASS  equiv        6 of 6 items passed, 136 s
  PASS  rtl          6 of 6 items passed, 279 s
  PASS  crossings    8 of 8 items passed, 123 s
  PASS  placement    3 of 3 items passed, 87 s
  PASS  macros       7 of 7 items passed, 206 s
  PASS  grid         7 of 7 items passed, 180 s
  PASS  routing      6 of 6 items passed, 581 s
  PASS  antenna      1 of 1 items passed, 136 s
  PASS  power        4 of 4 items passed, 419 s
  PASS  ir           2 of 2 items passed, 755 s
  PASS  lvs          10 of 10 items passed, 1082 s
  PASS  corners      12 of 12 items passed, 212 s
  PASS  parasitics   3 of 3 items passed, 196 s
  PASS  slack        42 of 42 items passed, 204 s
  PASS  clocks       16 of 16 items passed, 386 s
  PASS  electrical   19 of 19 items passed, 194 s
  PASS  sdc          21 of 21 items passed, 387 s
  PASS  constrained  19 of 19 items passed, 386 s
  PASS  exceptions   3 of 3 items passed, 386 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing

Gate-level simulation failed every run with the same two errors in cycle 0::

  ERROR cycle 0: reg_ack is not low during reg_rst_n
  ERROR cycle 0: reg_ack rose without a request

The bench held both resets low from time 0, with no falling edge, so in the
gate-level models, which start every flop at random, the port's registers
kept their start value until a clock edge, and the port check ran before the
reset had acted. Every later check of those runs passed (401 frames in the
workload). The bench now lets the resets fall 5 ps after time 0, before any
clock edge, and starts its checks there (commit c4e2d20); a run of
``--only design,bench,gatesim,coverage,mutants`` then passed gatesim with 24
of 24 runs, on both netlists from three random starts and all ones.

The GDS of this run carried metal fill inside the notch, which belongs to
the serializer. A hook now removes it after the fill (commit 67da749). The
layout with that hook (the same flow and RTL otherwise) was checked again
with ``--only routing,drc,lvs`` (run 07): routing and LVS passed.

DRC: the kit deck runs in parts. In run 06 the parts for the front end, the
back end, the wells and five of the six extra-rule parts finished with no
violation (the longest, extra part 0, after 115 minutes on one core). The
last extra-rule part (latch-up and well rules) had run for over 126 minutes on
one core when the session had to end, and run 07's deck was still running
too. The ``drc`` verdict is therefore not known, and the item is listed in
``signoff/pending``. A full run must allow over two hours for the deck.

=============================================  ===========================
Figure                                         Run 06
=============================================  ===========================
setup WNS, func, slow corner                   +0.745 ns
hold WNS, func and shift, fast corner          +0.061 ns
setup WNS, shift, slow corner                  over +6 ns
clk insertion, slow corner, mean of flops      1.70 ns
clk skew at flops, slow corner                 0.104 ns
port registers from the mean, slow corner      stub 0.05, frame 0.02, reg 0.01 ns
power on the workload, typical corner          34.0 mW
static IR drop, worst rail                     0.06% (VSS), 0.05% (VDD)
utilization of the L-shaped core               49.7%
hold buffers, share of cell area               0.62% (439 cells)
scan shift simulation, final netlist           9 chains, 5,375 flops returned
four-state reset simulation, final netlist     no output unknown after reset
=============================================  ===========================

The IR drop is taken from 372 feed points where TopMetal2 straps every
150 um per net are assumed to cross the block's TopMetal1 straps
(``signoff/stubcomp.feeds.toml``). Clock and port figures come from
``scripts/clock_tree.tcl`` on the routed database; sign-off's ``clocks``
check passed its own limits (port registers within 300 ps of the mean at
every corner).

Not run: the record file of this run was not written, since the run had not
ended; the ECO and the hand-off views are later work.
