=====================================
RTL freeze
=====================================

The RTL is frozen at commit 0b3a3e9 (the last commit that changed ``rtl/``
or ``design.json``). Later RTL changes need a reason from a report, a review
or a failing test, and each is recorded here.

The outline is derived from the synthesis at that commit by
``scripts/outline.py`` (1.7:1 rectangle, northeast fifth cut out, 50% of the
L-shaped core after an allowance of 8% for the clock tree and repair). The
outline below is the one of runs 06 and 07.

==================================  ==============================
Figure                              Value
==================================  ==============================
die                                 2185.92 x 1296.54 um
core bounding box                   2165.76 x 1273.86 um, from (10.08, 11.34)
notch (die)                         968.64 x 570.78 um, from (1217.28, 725.76)
L-shaped core area                  2,205,995 um2
utilization of the L core, routed   49.7% (``scripts/check_floorplan.py``)
cells after synthesis               40,022 with NUM_TABLES = 2
==================================  ==============================

The utilization counts standard cells, taps, antenna diodes and the eight
SRAMs over the L-shaped core, without fill cells, on the final DEF of run 06,
and is the same in run 08.

Layout freeze
=============

The frozen block's layout is the one of run 11, built by ``make gds`` at
commit 0eed20b from the frozen RTL. Its routed database
(``build/flow/results/ihp-sg13g2/stubcomp/base/6_final.odb``, with the DEF
beside it) is the start of the kit-update ECO, and the ECO's sign-off holds
its outline, pins, pin order and placement to that DEF (``[frozen]`` in
``signoff/stubcomp_eco.toml``). Later commits change no input of the frozen
block's flow, so ``make`` rebuilds the same database; the DEF rebuilt in the
working tree at commit 59a69cb equals run 11's, and the final DEFs of both
levels rebuilt from a clean checkout in run 14 (commit 6d4d5c7) equal the
working tree's, byte for byte.

Release 1.1
===========

The RTL of release 1.1 is frozen at commit dc100a3, which added the clock
gates for the power target of release 1.1 (the power table of run 14 is its
reason, specification 2.5 and 8.2, design review G1 to G15). It changes no
port and no function: the locked bench, coverage and mutants pass as they
did. Synthesis gives 37,149 cells with NUM_TABLES = 2.

The outline stays release 1.0's. ``scripts/outline.py`` would size a
2160.00 x 1281.42 um die for the smaller netlist, so the outline is held in
``flow/outline.mk`` from commit ce45817 on, and the pins and SRAMs, placed
from it, keep their places (``make check_release``). The utilization of the
L core on the final DEF is 49.0% (run 16).

The layout of release 1.1 is built by ``make gds`` at commit ce45817 and
later, and its ECO by ``make eco_gds`` with the margin-free repair of commit
367e983. The rebuilt final DEFs of both levels in the closing run are
compared with the working tree's in its record.
