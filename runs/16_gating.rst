===========================================
Run 16: Clock gating of release 1.1, layout
===========================================

Release 1.0 took 34.0 mW on the bench's ``workload`` run, and its sign-off
power table put a quarter of it in the clock tree and most of the rest on the
clock pins of flops whose data stood still. Release 1.1 gates the code table
entries, the frame store's words and header fields and the register file's
written registers (specification 2.5, commit dc100a3). This record is the
layout of that RTL in the working build, with ``make gds NUM_CORES=4`` and
``make eco_gds NUM_CORES=4``, judged by the sign-off groups used between
layouts::

  signoff run signoff/stubcomp.toml --only power,slack,electrical,clocks -j 4 --out build/s13/pw2
  signoff run signoff/stubcomp_eco.toml --only power,slack,electrical,clocks,frozen -j 4 --out build/s13/pw2_eco

Every group run passed at both levels. The whole sign-off is run 17.

First layout on the wrong outline
=================================

The first layout (commit 367e983) gave 22.69 mW at the block and 22.91 mW
at the ECO, but its die was 2160.00 x 1281.42 um. ``scripts/outline.py``
sized the outline from each synthesis report, and the gated RTL has 2,873
cells fewer than release 1.0's. The placement figure ``die_area_um2`` of a
record run (2.7679e6 against 2.8341e6) showed it before any figure was
committed. The outline is now release 1.0's, held in ``flow/outline.mk``
(commit ce45817), and the layout below was made again from the floorplan
on. Its abstract and final DEF match release 1.0's outline, 271 pin shapes
and eight SRAM placements at both levels (``make check_release``), and the
pin table equals ``doc/pin_order.rst``.

Power by unit
=============

The table below sums the sign-off's per-instance power table
(``power/instances.tsv``) by unit with ``scripts/power_units.py``, for
release 1.0 (run 14) and for this layout. Clock tree buffers are the tree
builder's; the gates themselves count in their units.

====================  ========  ========  ========  ======  ===========
Unit                  1.0 mW    1.1 mW    1.1 ECO   Flops   Gates (1.1)
====================  ========  ========  ========  ======  ===========
compaction network    9.13      9.15      9.16      1,705   0
code tables           4.99      0.14      0.14      1,056   66
frame store           3.88      0.44      0.44      806     56
encoders              2.64      2.66      2.67      456     0
lanes                 2.60      2.60      2.62      960     8
register file         0.77      0.21      0.21      159     8
clock tree buffers    8.77      6.86      7.01      (905)   (1,537)
everything else       1.23      1.20      1.21      233     0
total                 34.01     23.25     23.46     5,375   138
====================  ========  ========  ========  ======  ===========

The clock tree buffer row gives the buffer count in parentheses. The saving
is 10.8 mW (32%) at the block and 10.8 mW at the ECO, against the 25.5 mW
target. The plan estimated 23.1 mW (specification 8.2). The gated units came
out at or below the plan, but the clock tree kept 6.9 mW against a planned
6.0: the tree builder balances through the gates (``clk`` has 5,336 sinks
in one tree, gates traced through), and it now has 1,537 buffers against
905, the extra ones on the gates' branches and as delay on the ungated
branches that must meet them. The compaction network, untouched, is 39% of
the total.

Clock tree
==========

The clock report (``make clock_report``, ``scripts/clock_tree.tcl``) gives
the figures below, release 1.0 from run 14.

=============================  ===========  ===========  ===========
Figure (clk, all flops)        1.0          1.1          1.1 ECO
=============================  ===========  ===========  ===========
tree buffers                   905          1,537        1,537
clock gates                    8            138          138
insertion, slow, mean (ns)     1.746        1.617        1.659
skew, slow (ns)                0.097        0.151        0.156
insertion, fast, mean (ns)     0.760        0.697        0.714
skew, fast (ns)                0.039        0.056        0.056
stub registers, spread (ns)    0.048        0.064        0.067
=============================  ===========  ===========  ===========

The spread is the largest distance of the stub input registers from the
mean arrival, against a limit of 0.30 ns. The 130 new gates lie within a few
micrometres of the centre of their flops (the report lists each); the lane
gates stay where release 1.0 put them, between the input registers and the
SRAM interface.

Timing and the ECO
==================

At the block, setup slack is +0.943 ns at the slow corner (release 1.0:
+0.745) and hold +0.047 ns at the fast corner; at the ECO +0.632 and +0.050
ns. Hold buffers take 0.60% and 0.59% of the cell area (0.62% and 0.70% in
release 1.0). The layout holds 42,956 standard cells without fill, decap and
antenna cells, against 45,326 in release 1.0.

The ECO now repairs with no margin of its own (commit 367e983). Its log
counts the cells at each step: 43,003 on the frozen database, 43,321 after
the swaps (318 AND-OR cells split into two, 101 delay cells lengthened, no
4-input multiplexer to swap), 43,322 after repair, which added one hold
buffer. Release 1.0's repair with a 0.05 ns margin had added 83 buffers at
102 endpoints.

Not run here: the worst path tables (run record 18, with the sign-off's
parasitics), the rest of the sign-off (runs 17 and 18), the DRC deck and
LVS, and the design review's finding G14, the gating of the compaction
network's last stages, which the target did not need.
