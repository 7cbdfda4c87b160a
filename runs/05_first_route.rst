=====================================
Run 05: First clock tree and routing
=====================================

The design of run 04 was taken through the clock tree, global and detailed
routing, fill cells and the GDS merge (``make gds``, 8 threads, before the
flow's routing settings were committed in 207b8fd). The whole flow from
floorplan to GDS took about 2.5 minutes; ``signoff run --only
slack,electrical`` on the routed DEF took about 2 minutes.

Three causes were found and fixed before the routed result below.

* The frame pins end on the notch edge, where the notch's routing
  obstruction began, and the router counted the 18 pins as shorts. Each
  obstruction now starts one spacing of its layer inside the notch.
* The reset pins' hold checks are turned off in ``func``, so repair never saw
  a 0.135 ns hold miss from ``reg_rst_n`` in ``shift``. From the clock tree
  on, repair times both modes (``flow/modes.tcl``).
* A buffer distance of 160 to 200 um made the clk tree 17 to 27 levels deep
  with 0.5 to 0.7 ns more insertion delay. Without it the tree has 7 to 11
  levels.

======================================  ==============================
Figure                                  Run 05
======================================  ==============================
global route                            no edge short of tracks
antenna diodes after global route       12, no violation after routing
detailed-route violations               0
sign-off setup, func slow (ns)          +0.609
sign-off hold, func fast (ns)           +0.047
sign-off electrical                     19 of 19 passed
clk insertion, slow, mean (ns)          1.30
clk skew at flops, slow (ns)            0.16
port registers from the mean, slow      stub 0.11, frame 0.03, reg 0.015
utilization of the L-shaped core        46.5%
======================================  ==============================

The utilization came out below the 50% target, because the outline had
allowed 20% growth from the scanned netlist and the layout grew by 8%. The
allowance was set to 8% (commit 6fd36b8) for the next run.

Not run here: KLayout DRC and LVS, metal fill, the IR drop on the workload
and the whole sign-off.
