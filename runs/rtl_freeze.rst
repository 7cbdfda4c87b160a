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
