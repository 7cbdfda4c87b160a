==========================
Run 15: Release 1.0
==========================

Release 1.0 is commit 6d4d5c7 (the repository carries no tag for it). At
that commit, ``make signoff`` from a clean checkout printed SIGNOFF PASS
for both levels (run 14). In the same clone and on the build that run
left, with nothing rebuilt, the release runs of both levels were made
side by side::

  signoff run signoff/stubcomp.toml --release -j 6 --out build/release/stubcomp
  signoff run signoff/stubcomp_eco.toml --release -j 6 --out build/release/stubcomp_eco

They took 22 and 23 minutes (01:00 to 01:23 UTC). A release run may not
write the record, so neither was given ``--record``; each compared its
figures with ``runs/signoff.csv`` as committed from runs 11 and 12, which
run 14 wrote again unchanged.

Both printed SIGNOFF PASS with the release bars applied. The frozen block::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 14 s
  PASS  structure    6 of 6 items passed, 44 s
  PASS  bench        16 of 16 items passed, 64 s
  PASS  coverage     3 of 3 items passed, 132 s
  PASS  placement    3 of 3 items passed, 133 s
  PASS  crossings    8 of 8 items passed, 136 s
  PASS  antenna      1 of 1 items passed, 156 s
  PASS  equiv        6 of 6 items passed, 156 s
  PASS  grid         7 of 7 items passed, 188 s
  PASS  parasitics   3 of 3 items passed, 300 s
  PASS  electrical   19 of 19 items passed, 300 s
  PASS  macros       7 of 7 items passed, 301 s
  PASS  slack        42 of 42 items passed, 302 s
  PASS  corners      12 of 12 items passed, 320 s
  PASS  constrained  19 of 19 items passed, 516 s
  PASS  exceptions   3 of 3 items passed, 516 s
  PASS  clocks       16 of 16 items passed, 517 s
  PASS  sdc          21 of 21 items passed, 525 s
  PASS  power        4 of 4 items passed, 532 s
  PASS  routing      6 of 6 items passed, 578 s
  PASS  rtl          6 of 6 items passed, 595 s
  PASS  lvs          10 of 10 items passed, 1042 s
  PASS  gatesim      24 of 24 items passed, 1132 s
  PASS  drc          3 of 3 items passed, 1183 s
  PASS  mutants      2 of 2 items passed, 1248 s
  PASS  ir           2 of 2 items passed, 1304 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS stubcomp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO level::

  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 13 s
  PASS  structure    6 of 6 items passed, 53 s
  PASS  bench        16 of 16 items passed, 67 s
  PASS  crossings    8 of 8 items passed, 148 s
  PASS  antenna      1 of 1 items passed, 156 s
  PASS  grid         7 of 7 items passed, 194 s
  PASS  equiv        6 of 6 items passed, 195 s
  PASS  placement    3 of 3 items passed, 225 s
  PASS  coverage     3 of 3 items passed, 234 s
  PASS  macros       7 of 7 items passed, 235 s
  PASS  parasitics   3 of 3 items passed, 286 s
  PASS  electrical   19 of 19 items passed, 288 s
  PASS  slack        42 of 42 items passed, 292 s
  PASS  corners      15 of 15 items passed, 298 s
  PASS  frozen       5 of 5 items passed, 384 s
  PASS  constrained  19 of 19 items passed, 585 s
  PASS  clocks       16 of 16 items passed, 588 s
  PASS  exceptions   3 of 3 items passed, 589 s
  PASS  sdc          21 of 21 items passed, 595 s
  PASS  power        4 of 4 items passed, 600 s
  PASS  gatesim      24 of 24 items passed, 619 s
  PASS  routing      6 of 6 items passed, 635 s
  PASS  rtl          6 of 6 items passed, 863 s
  PASS  ir           2 of 2 items passed, 868 s
  PASS  drc          3 of 3 items passed, 1251 s
  PASS  mutants      2 of 2 items passed, 1255 s
  PASS  lvs          10 of 10 items passed, 1346 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS stubcomp_eco: 31 passed; not applicable: rebuilt, levels, faults

``record`` passed 17 of 17 items on each level: every figure was measured,
is in ``runs/signoff.csv`` and lies within its tolerance of the recorded
value. No row stands in a pending list, so the release bar that nothing may
be open was met.

1 What was run and what was not
===============================

Run at the release:

- every check of the sign-off configurations of both levels, with the
  release bars (run 15), and the whole sign-off of both levels with the
  deck's extra rules and the own checks on both final layouts (run 14);
- the integration views of both levels, built and checked by ``make
  handoff`` and ``make handoff_eco`` inside ``make signoff`` (run 14);
- the worst paths of both levels (``make worst_paths``, run record 14);
- CI (``make ci``) on a clean clone, with an empty home folder, after the
  release records were committed.

Not run at the release:

- The kit's DRC extra rules: a release run of over 10,000 cells leaves
  them out, as the command notes. They ran to the end with no marker on
  the same GDS files in run 14.
- The kit's density rules, which the sign-off configurations leave to the
  chip. They ran on the frozen block in run 10, not on the ECO's layout.
- The SRAMs are black boxes to DRC and LVS; equivalence and gate-level
  simulation hold scan enable low, and the scan chains are checked by the
  own scan shift simulation; glitch power is not in the power figure.
- No silicon, no chip-level timing with the views, and no test of the
  views in a chip's flow.

2 Hand-off
==========

``make handoff`` and ``make handoff_eco`` build the views of each level
under ``build/handoff`` and ``build/handoff_eco``: the merged GDS, the LEF
abstract, the netlists with and without supplies, Liberty models for the
slow, typical and fast corners written one corner to a session, the
sign-off's parasitics of each corner, and the constraints of both modes.
Run 14 checked each set (``VIEWS PASS``, 214 signal pins) and held the ECO's
pins and outline to the frozen block's abstract. ``doc/integration.rst``
describes the views and what changed between the levels, and
``doc/pin_order.rst`` gives the pin order for the serializer.
