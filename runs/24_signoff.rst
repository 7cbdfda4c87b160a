=============================================================
Run 24: Sign-off of release 1.3, four levels, one build
=============================================================

Release 1.3 is commit a9278c7: the three levels of release 1.2 and the
compact derivative (``stubcomp_compact``). The repository was cloned afresh
at that commit in the work folder, with ``build/`` a link to an empty
folder, and ``make signoff NUM_CORES=4 SIGNOFF_ARGS="--record -j 3"`` was
run in the clone. It rebuilt the four levels to GDS, ran the four sign-offs
side by side and then the own checks, and took 1 hour and 58 minutes (20:40
to 22:38 UTC), with exit 0. Every level printed SIGNOFF PASS::

  PASS  drc          3 of 3 items passed, 5806 s
  SIGNOFF PASS stubcomp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  drc          3 of 3 items passed, 5449 s
  SIGNOFF PASS stubcomp_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  PASS  drc          3 of 3 items passed, 6093 s
  SIGNOFF PASS stubcomp_metal: 30 passed; not applicable: rebuilt, levels, faults, record
  PASS  drc          3 of 3 items passed, 2618 s
  SIGNOFF PASS stubcomp_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The DRC deck ran with its extra rules to the end at every level. The record
check found every level's figures in ``runs/signoff.csv``, where the three
levels of release 1.2 kept their rows and the derivative's were added::

  record: stubcomp: 15 figures equal those of runs/signoff.csv
  record: stubcomp_eco: 15 figures equal those of runs/signoff.csv
  record: stubcomp_metal: 15 figures equal those of runs/signoff.csv
  record: stubcomp_compact: 15 figures equal those of runs/signoff.csv
  RECORD CHECK PASS: 4 levels

1 Release 1.2's layouts
=======================

The final DEFs of the block, the kit-update ECO and revision B built in
this clone were compared with those of run 21's build of dbaa890 with
``cmp``: all three are equal byte for byte (332,551, 332,405 and 332,405
components). The scripts that the derivative shares with them
(``flow/flow.mk``, ``flow/geometry.tcl``, ``scripts/check_floorplan.py``,
``scripts/pin_table.py``, ``scripts/feed_points.py``) keep their former
behaviour at their defaults. The derivative's final DEF equals that of the
working build of run 23.

2 Figures
=========

The figures of the four levels are given in the table below. Those of the
first three equal run 21's.

=================================  ==========  ============  ==============  ================
Figure                             stubcomp    stubcomp_eco  stubcomp_metal  stubcomp_compact
=================================  ==========  ============  ==============  ================
power_mw, workload, typical        22.992      23.192        23.200          23.035
setup_slack_ns, slow               +1.170      +0.817        +0.618          +0.347
hold_slack_ns, fast                +0.062      +0.072        +0.072          +0.060
static IR drop, VDD                0.057%      0.058%        0.058%          0.061%
static IR drop, VSS                0.055%      0.057%        0.057%          0.060%
port register skew, clk, slow      0.063 ns    0.068 ns      0.072 ns        0.089 ns
die_area_um2                       2,834,133   2,834,133     2,834,133       2,295,655
L-shaped core used (own check)     49.3%       49.4%         49.4%           64.8%
cell_area_um2                      725,720     727,462       727,462         721,580
synth_cells                        37,149      37,149        36,969          36,959
wire_length_um                     2.5723e6    2.5758e6      2.5824e6        2.5516e6
hold buffers, share of cell area   0.64%       0.63%         0.63%           0.59%
coverage, lines / branches         100 / 100%  100 / 100%    100 / 100%      100 / 100%
mutants, all / control             100 / 95%   100 / 95%     96.7 / 95%      100 / 95%
=================================  ==========  ============  ==============  ================

The derivative meets its own goals, ``die_area_um2`` 2,295,655 at most
2,300,000 and ``power_mw`` 23.035 at most 25.5, besides the locked limits.
Its only mutant survivor in control logic is mutant 93, as at the other
levels. Its bounding box is 19.0% below the block's, and its L-shaped core
of 1,673,548 um2 is 24.1% smaller.

3 Own checks
============

All own checks passed at every level. Those of the derivative::

  PASS outline: bounding box 2101.44 x 1092.42 um, 2295655 um2 (at most 2300000)
  PASS outline: aspect 1.924:1 (1.5 to 2.0)
  PASS utilization: 64.8% of the L-shaped core of 1673548 um2 (target 68%, floor 62%)
  PASS outline: notch 968.64 x 570.78 um (968.64 x 570.78)
  pin order along every edge equals doc/pin_order.rst
  pin table equals doc/pin_order_compact.rst
  HOLD SHARE PASS: 0.59% of cell area in 381 hold buffers (limit 8%)
  SCAN TRACE PASS: 9 chains, 5375 of 5375 flops chained (39 unused spares left out)
  SCAN SHIFT PASS: 9 chains, 1398 cycles of 40 ns
  RESET CHECK PASS: 656 clk cycles from the core reset on, no output unknown
  BANNED CELLS PASS: none of 3 banned masters among 234391 instances in 2 files
  VIEWS PASS: 214 signal pins agree in the abstract, 2 netlists and 3 timing models;
    model area 1742774.7 um2 is the outline's; 3 parasitics files, 2 modes

The three levels of release 1.2 passed the same checks as in run 21,
``make check_release`` included.

4 Derivative against release 1.2
================================

The routed layouts are shown below, the derivative left and release 1.2's
block right, each drawn by ``flow/picture.tcl`` to the same picture width.
The derivative's picture comes from run 23's working build, whose final
DEF equals this run's; release 1.2's from run 21.

.. image:: ../doc/images/compact_route.png
   :width: 48%
.. image:: ../doc/images/stubcomp_route.png
   :width: 48%

Worst paths
-----------

``make compact_worst_paths`` timed the derivative's final database in the
clone with this run's parasitics; the block's and the ECO's rows are run
21's. Other is the slack with all wire capacitance a further 10% higher.

==================  =======  =============  =======  ======  =====  =====  ======
Level               Slack    Path           Latency  Launch  Cells  Wires  Other
==================  =======  =============  =======  ======  =====  =====  ======
stubcomp            +1.169   tag to lane 5  1.548    0.466   5.861  0.100  +0.836
stubcomp_eco        +0.816   tag to lane 5  1.593    0.468   6.199  0.106  +0.442
stubcomp_compact    +0.346   tag to lane 3  1.657    0.469   6.587  0.108  -0.081
==================  =======  =============  =======  ======  =====  =====  ======

At every level setup is bound by the sequencer's tag to the encoders'
lookup, over 98% in cells. The derivative's cells take 0.39 ns more than
the kit-update ECO's on the same path, with about the same wire delay
(0.108 ns against 0.106); the path was not taken apart cell by cell. The +10% bound gives -0.081 ns, so the derivative has no
room for a further rise of the wire capacitance; the kit update's rise is
already in its figures. From an SRAM the derivative keeps +1.278 ns (block
+1.534 ns). Its worst hold path is +0.060 ns, a lane's write data into its
SRAM (block +0.061 ns, a lane's address into its SRAM).

Clock tree
----------

The derivative's tree was planned for its placement (specification 10.6,
run record 23): 1,180 buffers on ``clk`` and 16 on ``reg_clk`` (release 1.2:
1,185 and 8), with clock power 6.77 mW in the sign-off's figure (release
1.2 block 6.60 mW by the per-instance table). Its routed clock report
(``make compact_clock_report``) at the slow corner::

  clock    corner group                      pins      min      max     mean     skew   spread
  clk      slow  all flops                  5328    1.464    1.598    1.521    0.134    0.077
  clk      slow  stub input registers        129    1.502    1.562    1.530    0.060    0.041
  clk      slow  frame output registers       18    1.492    1.517    1.501    0.024    0.028

The port registers lie within 41 ps of the mean arrival (limit 300 ps), and
the sign-off's port skew is 0.089 ns.

Power by unit
-------------

Power by unit, summed from the sign-off's per-instance table
(``scripts/power_units.py``), against release 1.2's revision B (run 21),
whose function the derivative carries:

===================  =============  ===============  =============
Unit                 compact, mW    revision B, mW   difference
===================  =============  ===============  =============
compaction network   9.13           9.16             -0.03
clock tree buffers   6.52           6.74             -0.22
lanes                2.68           2.62             +0.06
encoders             2.65           2.66             -0.01
frame store          0.45           0.44             +0.01
register file        0.21           0.21             0.00
code tables          0.13           0.14             -0.01
spare cells          0.00           0.00             0.00
everything else      1.27           1.22             +0.05
total                23.04          23.20            -0.16
===================  =============  ===============  =============

The tree takes 0.22 mW less; every other unit is within 0.06 mW of
revision B's.

Spare cells
-----------

The derivative holds 39 clusters (release 1.2: 50), 6,510 um2 or 0.90% of
its cell area. In its final layout no cluster is spread more than 43 um
from its centre, and the farthest standard cell lies 184 um (Manhattan)
from a cluster's centre, within the 200 um of the ECO wire bound of
specification 9.1 (review finding D5 had estimated 205 um). The clusters
are drawn alone in ``doc/images/compact_spares.png``.

5 Frozen count of revision B
============================

The frozen check of ``stubcomp_metal`` again counts ``cells_added 1`` with
no cell removed, resized or moved, and ``base_layers`` 0 changes. The
check's own outputs in ``build/signoff/stubcomp_metal/frozen`` were read:
the dumps ``start.txt`` and ``final.txt`` list the same 332,405 instances
with the same masters, places and orientations, line for line, and the
netlists ``start.v`` and ``final.v`` name the same 332,405 cells. The final
netlist has 15 more nets, all named ``revision_b_*``. In ``start.v``
288,924 instances have no pin connected (fill cells, taps and unloaded tie
cells) and in ``final.v`` 288,923: the one that differs is
``spare_07_tiehi``, the tie-high cell of cluster 07, which revision B
connects as a constant one. The layout added no cell. The count matches
this one instance, which has no connection in the start netlist and one in
the final netlist; the check's own way of counting was not read.

6 Grid pieces in the SRAM channels
==================================

The derivative's power grid stage warns of six pieces of the grid cut off
from the rest of their net (PSM-9098 in ``2_4_floorplan_pdn.log``, and in
CI)::

  Cut off from the main part of net VDD: 5 part(s) with 0 cell and 0 block pins. The largest:
    (534.240, 11.120) - (577.920, 204.750) um, 0 cell and 0 block pins, with a port; ...
  Cut off from the main part of net VSS: 1 part(s) with 0 cell and 0 block pins. The largest:
    (249.120, 10.710) - (292.800, 200.970) um, 0 cell and 0 block pins, with a port.

Each lies in a channel between two SRAMs, where the rails of rows that
hold no cell and a piece of a TopMetal1 strap are not joined to the rest of
the grid; the cause in the grid script was not analysed. Each has a TopMetal1 supply
pin, so the sign-off's grid check, which asks that every piece can be fed
from outside, passes, and none carries current. The block's channels of
65.6 um give no such piece. They are left as they are in release 1.3 and
listed in the README; removing them changes the grid script and the layout.

7 Not run
=========

The release runs follow in run record 25. The integration views of the
four levels were written and checked (``VIEWS PASS`` at each). The
derivative's density rules ran inside the kit deck as at the other levels;
no density study like run 10's was made for it.
