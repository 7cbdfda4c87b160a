==========================
Run 19: Release 1.1
==========================

Release 1.1 is commit 8122726. At that commit, ``make signoff`` from a
clean checkout printed SIGNOFF PASS for both levels, first in run 17 and
again in run 18 on the replaced machine. In run 18's clone and on the build
that run left, with nothing rebuilt, the release runs of both levels were
made side by side::

  signoff run signoff/stubcomp.toml --release -j 6 --out build/release/stubcomp
  signoff run signoff/stubcomp_eco.toml --release -j 6 --out build/release/stubcomp_eco

They took 11 and 10 minutes (13:56 to 14:06 UTC). A release run may not
write the record, so neither was given ``--record``. Each compared its
figures with ``runs/signoff.csv`` as committed from run 16, which runs 17
and 18 wrote again unchanged.

Both printed SIGNOFF PASS with the release bars applied. The frozen block::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 8 s
  PASS  structure    6 of 6 items passed, 23 s
  PASS  placement    3 of 3 items passed, 58 s
  PASS  crossings    8 of 8 items passed, 58 s
  PASS  equiv        6 of 6 items passed, 75 s
  PASS  antenna      1 of 1 items passed, 82 s
  PASS  coverage     3 of 3 items passed, 109 s
  PASS  grid         7 of 7 items passed, 119 s
  PASS  bench        16 of 16 items passed, 135 s
  PASS  parasitics   3 of 3 items passed, 145 s
  PASS  electrical   19 of 19 items passed, 149 s
  PASS  slack        42 of 42 items passed, 150 s
  PASS  corners      12 of 12 items passed, 151 s
  PASS  macros       7 of 7 items passed, 196 s
  PASS  rtl          6 of 6 items passed, 204 s
  PASS  exceptions   3 of 3 items passed, 266 s
  PASS  clocks       16 of 16 items passed, 266 s
  PASS  constrained  19 of 19 items passed, 266 s
  PASS  sdc          21 of 21 items passed, 267 s
  PASS  routing      6 of 6 items passed, 278 s
  PASS  lvs          10 of 10 items passed, 503 s
  PASS  power        4 of 4 items passed, 505 s
  PASS  gatesim      24 of 24 items passed, 522 s
  PASS  drc          3 of 3 items passed, 530 s
  PASS  mutants      2 of 2 items passed, 562 s
  PASS  ir           2 of 2 items passed, 632 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS stubcomp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO level::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 6 s
  PASS  structure    6 of 6 items passed, 20 s
  PASS  equiv        6 of 6 items passed, 49 s
  PASS  crossings    8 of 8 items passed, 50 s
  PASS  bench        16 of 16 items passed, 91 s
  PASS  placement    3 of 3 items passed, 107 s
  PASS  grid         7 of 7 items passed, 122 s
  PASS  antenna      1 of 1 items passed, 147 s
  PASS  parasitics   3 of 3 items passed, 150 s
  PASS  electrical   19 of 19 items passed, 152 s
  PASS  slack        42 of 42 items passed, 153 s
  PASS  corners      15 of 15 items passed, 155 s
  PASS  coverage     3 of 3 items passed, 156 s
  PASS  macros       7 of 7 items passed, 181 s
  PASS  frozen       5 of 5 items passed, 196 s
  PASS  rtl          6 of 6 items passed, 216 s
  PASS  clocks       16 of 16 items passed, 257 s
  PASS  constrained  19 of 19 items passed, 257 s
  PASS  exceptions   3 of 3 items passed, 258 s
  PASS  sdc          21 of 21 items passed, 259 s
  PASS  power        4 of 4 items passed, 283 s
  PASS  routing      6 of 6 items passed, 287 s
  PASS  lvs          10 of 10 items passed, 503 s
  PASS  gatesim      24 of 24 items passed, 515 s
  PASS  mutants      2 of 2 items passed, 562 s
  PASS  ir           2 of 2 items passed, 592 s
  PASS  drc          3 of 3 items passed, 597 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS stubcomp_eco: 31 passed; not applicable: rebuilt, levels, faults

``record`` passed 17 of 17 items on each level, and the goals 4 of 4, with
``power_mw`` at 23.245 mW and 23.458 mW against at most 25.5 mW. No row
stands in a pending list. At a release the extra bench of release 1.1
(``tests/stubcomp_gating_tb.sv``) does not count, so coverage and mutants
were judged on the locked bench alone. It reached 100% of 549 lines and
188 branches, caught 30 of 30 mutants and 19 of 20 in control logic, and
left mutant 93 (the increment enable of an event counter held at 1, which
only keeps the counter's clock gate open) a survivor within the bar. The
gate watch, an own check outside the sign-off, catches that mutant (run
18).

1 What was run and what was not
===============================

Run at the release:

- every check of the sign-off configurations of both levels, with the
  release bars (this run), and the whole sign-off of both levels with the
  deck's extra rules and the own checks on both final layouts (runs 17 and
  18);
- the integration views of both levels, built and checked by ``make
  handoff`` and ``make handoff_eco`` inside ``make signoff`` (run 18);
- the worst paths of both levels with run 18's parasitics (run record 18).

Not run at the release:

- The kit's DRC extra rules: a release run of over 10,000 cells leaves
  them out, as the command notes. They ran to the end with no marker on
  the same GDS files in run 18.
- The extra bench and the gate watch, which a release does not count; both
  passed in run 18.
- The kit's density rules, which the sign-off configurations leave to the
  chip. They ran on release 1.0's frozen block in run 10.
- The SRAMs are black boxes to DRC and LVS; equivalence and gate-level
  simulation hold scan enable low, and the scan chains are checked by the
  own scan shift simulation; glitch power is not in the power figure.
- No silicon, no chip-level timing with the views, and no test of the
  views in a chip's flow.
