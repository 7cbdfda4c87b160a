============================================================
Run 17: Sign-off of release 1.1, both levels, clean checkout
============================================================

The repository was cloned afresh at commit 8122726, with ``build/`` a link
to an empty folder, and ``make signoff NUM_CORES=4 SIGNOFF_ARGS="--record -j
6"`` was run in the clone. It took 3 hours and 24 minutes (04:48 to 08:12
UTC) and exited with 0. Both levels printed SIGNOFF PASS::

  PASS  drc          3 of 3 items passed, 10928 s
  SIGNOFF PASS stubcomp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  drc          3 of 3 items passed, 11328 s
  SIGNOFF PASS stubcomp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The DRC deck ran with its extra rules to the end at both levels. The goals,
``power_mw`` at most 25.5 mW among them, passed at both. The figures:

=================  ==========  ============
Figure             stubcomp    stubcomp_eco
=================  ==========  ============
power_mw           23.245      23.458
setup_slack_ns     +0.943      +0.632
hold_slack_ns      +0.047      +0.050
synth_cells        37,149      37,149
die_area_um2       2.8341e6    2.8341e6
=================  ==========  ============

The record written by the run equals the committed ``runs/signoff.csv``, and
the rebuilt synthesis netlist and final DEFs of both levels equal those of
the working build of run 16, byte for byte, so the power by unit, the clock
tree and the worst paths of run 16 hold for this run. The own checks passed
at both levels: hold share 0.60% and 0.59%, scan trace and shift through 9
chains and 5,375 flops, the four-state reset runs, the gate watch on four
runs with its failing case, the banned-cell check (the block fails it, as it
must), the views, and ``check_release`` (outline, 271 pin shapes and eight
SRAM placements as in release 1.0, pin table equal to ``doc/pin_order.rst``)
with its failing case.

Not run: the release runs of release 1.1, the worst path table of this
run's own parasitics, and the README picture from this run's database. This
run's build was lost with its machine before they were made. Run 18
repeated the sign-off at the same commit with the same figures and gives
the worst paths and the picture, and run 19 made the release runs.
