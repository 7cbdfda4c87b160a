==============================================
Run 30: Sign-off of release 1.5, five levels
==============================================

Release 1.5 is commit ad4129b. The repository was cloned afresh at that
commit, with ``build/`` a link to an empty folder, and ``make signoff
NUM_CORES=4 SIGNOFF_ARGS="--record -j 2"`` was run in the clone, with 24 GB
of swap on the machine from the start. It rebuilt the five levels to GDS in
6 minutes 36 seconds (17:24:39 to 17:31:15 UTC) and ran the five sign-offs
side by side until 21:13 UTC.

Every level printed SIGNOFF PASS, with the DRC deck's extra rules run to
the end::

  PASS  drc          3 of 3 items passed, 6731 s
  SIGNOFF PASS stubcomp_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  drc          3 of 3 items passed, 8165 s
  SIGNOFF PASS stubcomp_fine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  drc          3 of 3 items passed, 11970 s
  SIGNOFF PASS stubcomp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  drc          3 of 3 items passed, 12031 s
  SIGNOFF PASS stubcomp_metal: 30 passed; not applicable: rebuilt, levels, faults, record
  PASS  drc          3 of 3 items passed, 13338 s
  SIGNOFF PASS stubcomp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The extra rules' single-core jobs of the three levels on the block's
outline took 3.3 to 3.7 hours, against about two in run 27 at three
threads: the five runs held up to 46 GB and used up to 8 GB of swap while
they overlapped.

1 Figures
=========

The sign-off's figures of each level are below (``runs/signoff.csv``,
written by this run). Port skew is the sign-off's spread of the port
registers' clock arrivals; IR drop is per rail, VDD / VSS.

================  =======  =======  ========  =========  ==========  ===============  =======
Level             Setup    Hold     Power     Port skew  Clock skew  IR drop (%)      Cells
================  =======  =======  ========  =========  ==========  ===============  =======
stubcomp          +1.008   +0.055   22.87 mW  0.087 ns   0.173 ns    0.049 / 0.054    37,221
stubcomp_eco      +0.630   +0.057   23.07 mW  0.088 ns   0.172 ns    0.050 / 0.054    37,221
stubcomp_metal    +0.801   +0.063   23.00 mW  0.083 ns   0.162 ns    0.056 / 0.055    37,113
stubcomp_compact  +0.191   +0.048   22.93 mW  0.089 ns   0.187 ns    0.056 / 0.071    37,113
stubcomp_fine     +0.670   +0.050   19.83 mW  0.138 ns   0.238 ns    0.050 / 0.045    37,453
================  =======  =======  ========  =========  ==========  ===============  =======

Setup is at the slow corner and hold at the fast one, in ns, TNS 0 at each
level. Cells are those synthesized (revision B and the compact from the
same patched RTL with the banned cells barred). The kit-update ECO added
316 cells, resized 404 and rerouted 1,839 nets on the new block, and moved
and removed none. Revision B's frozen check held ports, pins, pin order and
outline to the block's (4 of 4 items); as a new layout it differs from the
block in 7,331 added and 7,273 removed cells.

With all wire capacitance raised by a further 10% (``make
compact_worst_paths``, ``make fine_worst_paths`` with this run's
parasitics), the compact derivative's worst path, the sequencer's tag to
lane 1's encoder lookup, goes from +0.190 to -0.276 ns. The fine-zone
derivative's worst path is an SRAM read (+0.670 ns, no wire on it); its
worst with the raised capacitance is a tag-to-lookup path at +0.342 ns.

2 Own checks
============

After the sign-offs, ``make signoff`` ran the own checks of each level on
its final layout, and all passed, each failing case failing as it must.
The record check compared every recorded figure with the rows that the five
runs wrote (``RECORD CHECK PASS: 5 levels``). Make ended at 21:31:37 UTC
with exit 0, 4 hours 7 minutes after it started.

=================  ===========  ==========  ===========  ===================
Level              Utilization  Hold share  Tree cells   Scan flops chained
=================  ===========  ==========  ===========  ===================
stubcomp           49.3%        0.67%       1,152        5,377 of 5,377
stubcomp_eco       49.4%        0.67%       1,152        5,377 of 5,377
stubcomp_metal     49.3%        0.58%       1,112        5,377 of 5,377
stubcomp_compact   64.7%        0.65%       1,173        5,377 of 5,377
stubcomp_fine      61.7%        0.45%       1,097        5,386 of 5,386
=================  ===========  ==========  ===========  ===================

Tree cells are the buffers and inverters of both clock trees from the clock
report. The other own checks were the grid (one piece per net at the block,
revision B and both derivatives), the scan shift through 9 chains, the
four-state reset run of the RTL and of each final netlist, the gate watch,
banned cells, the views, the abstracts and pin tables against release
1.0's, revision B's feed points against the block's, and the fine-zone
derivative's ``fine_zone`` run with its two failing cases::

  RECORD CHECK PASS: 5 levels
  ABSTRACT MATCH: 280 lines of outline, pins and SRAM placement equal tests/reference/release_1.0_abstract.txt
  feed points equal signoff/stubcomp.feeds.toml
  HOLD SHARE PASS: 0.58% of cell area in 494 hold buffers (limit 8%) in .../revision/6_final.def
  ABSTRACT MATCH: 272 lines of outline and pins, SRAMs left out, equal tests/reference/release_1.0_abstract.txt

The picture of the README (``doc/images/release_1.5_route.png``) was drawn
by ``make picture_route`` from this run's block database.

3 Comparison and what was not run
=================================

The five final DEFs equal the working build's of run 29 byte for byte. The
worst paths with raised capacitance were not taken at the block, the
kit-update ECO or revision B.
