===================================================
Run 08: Whole sign-off with the DRC deck to the end
===================================================

The layout was rebuilt from the frozen RTL to GDS at commit aa0d126 with the
notch kept free of fill (``make gds``, 4 threads), and the whole sign-off was
run on it in both modes and at every corner with the figures recorded
(``make signoff SIGNOFF_ARGS="--record -j 8"``; the option was added to the
target in commit fcb496e, with no other change). The run took 3 hours and
5 minutes, nearly all of it in the kit's DRC deck.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 20 s
  PASS  structure    6 of 6 items passed, 50 s
  PASS  bench        16 of 16 items passed, 62 s
  PASS  coverage     3 of 3 items passed, 108 s
  PASS  crossings    8 of 8 items passed, 138 s
  PASS  antenna      1 of 1 items passed, 180 s
  PASS  placement    3 of 3 items passed, 198 s
  PASS  equiv        6 of 6 items passed, 208 s
  PASS  electrical   19 of 19 items passed, 217 s
  PASS  parasitics   3 of 3 items passed, 221 s
  PASS  slack        42 of 42 items passed, 228 s
  PASS  corners      12 of 12 items passed, 236 s
  PASS  grid         7 of 7 items passed, 259 s
  PASS  macros       7 of 7 items passed, 295 s
  PASS  exceptions   3 of 3 items passed, 496 s
  PASS  constrained  19 of 19 items passed, 496 s
  PASS  clocks       16 of 16 items passed, 496 s
  PASS  rtl          6 of 6 items passed, 499 s
  PASS  sdc          21 of 21 items passed, 500 s
  PASS  gatesim      24 of 24 items passed, 568 s
  PASS  power        4 of 4 items passed, 660 s
  PASS  routing      6 of 6 items passed, 838 s
  PASS  mutants      2 of 2 items passed, 874 s
  PASS  ir           2 of 2 items passed, 1001 s
  PASS  lvs          10 of 10 items passed, 1211 s
  FAIL  drc          3 of 4 items passed, 11126 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF FAIL stubcomp (not signed off): 28 passed; failed: drc; ...

The deck ran all 862 rules, the extra rules included, and found no
violation; the GDS held every shape and cell of the database. The one
failing item of ``drc`` was the pending list itself::

  pending/*  nothing fails under the pending row stubcomp:drc: remove the row

The row had been written in run 06, when the deck had not finished. It is
now removed, and the list is empty. The last extra-rule part (the latch-up
rules LU.c and LU.c1) took 2 hours and 52 minutes on one core, flat, on this
2.8 mm2 die; the other parts ended within 2 hours on 8 threads. A whole run
must therefore be started at least 3.5 hours before its results are needed.

The run's notes say what was left out: the SRAMs are black boxes to DRC and
LVS (the kit's own layout), the kit's density rules were not run (run 09 ran them), glitch
power is not in the power figure, and scan outputs are not compared in
``equiv`` and ``rtl``, which hold ``scan_en`` low. The own checks of ``make
signoff`` then passed on the final layout: floorplan (49.7% of the L-shaped
core), hold share, clock report, scan shift through all nine chains, and the
four-state reset run of the RTL and of the final netlist.

The verdict at this commit, with the stale row removed, has not been taken
by a whole run; the layout and every input of the checks are unchanged.

=============================================  ===========  ===========
Figure                                         Run 06       Run 08
=============================================  ===========  ===========
setup WNS, func, slow corner                   +0.745 ns    +0.745 ns
hold WNS, func and shift, fast corner          +0.061 ns    +0.061 ns
setup WNS, shift, slow corner                  over +6 ns   +5.90 ns
clk skew at flops, slow corner, routed         0.104 ns     0.105 ns
port registers from the mean, slow corner      0.05 ns      0.051 ns
power on the workload, typical corner          34.0 mW      34.0 mW
static IR drop, worst rail                     0.06%        0.064% (0.77 mV)
DRC markers, kit deck with extra rules         unfinished   0
LVS                                            clean        clean
utilization of the L-shaped core               49.7%        49.7%
hold buffers, share of cell area               0.62%        0.62%
scan shift simulation, final netlist           9 chains     9 chains, 5,375 flops
four-state reset simulation, final netlist     pass         pass
=============================================  ===========  ===========

The recorded figures are in ``runs/signoff.csv``, written by this run.
