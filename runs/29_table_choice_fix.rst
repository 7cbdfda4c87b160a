====================================================================
Run 29: Table choice after a wait, five levels laid out again
====================================================================

The budget controller loaded the two table slots only when the block left
IDLE and at the end of each crossing in RUN. While the sequencer waited for
the strobe nothing loaded them, so crossings 0 and 1 of the frame that the
strobe started were coded with a choice made before the wait, whatever
THRESHOLDi, ``CONTROL.override`` or ``CONTROL.table`` had become in it. The
frames still decoded, since the header names the table used.

The locked bench's budget run holds case ``budget_wait_change`` (thresholds,
then the override, written while waiting and checked from crossing 0 of the
next frame). On the RTL of release 1.4 it failed, with the row of
``tb/pending`` keeping the verdict open::

  fail run/test=budget: BENCH FAIL (20 errors), after: ERROR cycle 31376:
    frame 0 word 0: expected 000d, got 000a

Fix (specification 3.6): both slots are loaded in every cycle while the
block waits, from the third cycle after its last cycle in RUN. A frame that
ends in WAIT after a strobe mismatch still reads its crossing 7 slot at the
RQ stage for two more cycles, so an earlier reload would give crossing 7
the choice of an empty frame. The sequencer delays ``running`` by two
flops for this. With the fix the budget run passes and the pending row is
gone; the bench, coverage (100% of lines and branches) and mutants (30 of
30, 19 of 20 in control logic, survivor 93 as before) pass at the block,
revision B and the fine-zone derivative (``signoff run --only
design,bench,coverage,mutants``).

The sign-off's mutant draw took no mutant of the new lines, so three were
run by hand on copies of the RTL, each with the whole bench:

The first two fail on header word 4, whose low byte gives crossing 7's
table: table 0 where table 1 was due (``frame 1 word 4: expected 2020, got
2000`` in run ``budget``, ``frame 7 word 4`` in run ``strobe``).

=====================================  ==========================================
Mutant                                 Bench
=====================================  ==========================================
reload in every waiting cycle          fails runs ``budget`` (4 errors) and
                                       ``strobe`` (5 errors)
reload one cycle after RUN ends        fails runs ``budget`` (4 errors) and
                                       ``strobe`` (2 errors)
no reload                              fails run ``budget`` (20 errors, the
                                       case above)
=====================================  ==========================================

1 Layouts
=========

Every level carries the budget controller, so all five were laid out again
in the working build (``NUM_CORES=4``), each in two to four minutes. The
block and both derivatives ran their flows unchanged, and the kit-update ECO
ran its script on the new block.

Revision B's metal-only mapping failed on the new kit-update layout::

  METAL MAP FAIL: no tie or spare gate of up to three inputs gives u_reg_file.acc_rdata[0]$_DFF_P_

The new synthesis of the block no longer has a net in that register's cone
from which one spare gate gives the new ID bit. Since the fix changes the
base layers of every level anyway, revision B is now laid out from its
patched RTL in the block's floorplan with the kit update from synthesis on
(``flow/revision.mk``), as the derivatives are. The metal-only scripts stay
in the tree and run at 0c57bcb. ``eco/mask_diff.py`` on the block's and
revision B's final DEFs found every signal layer changed and no special
(grid) wire changed; the grid stage passed the grid check, the feed points
written from revision B's layout equal ``signoff/stubcomp.feeds.toml``
(that comparison fails on the compact's feed file and on one point moved by
0.48 um), and the sign-off's frozen check held ports, pins, pin order and
outline to the block's (4 of 4 items).

The compact derivative's tree builder took inverter pairs this time for 531
of 1,173 tree cells (none in release 1.4's tree on the same settings, which
was rebuilt from 0c57bcb to compare). ``scripts/clock_tree.tcl`` followed
only buffers from a clock gate and stopped::

  Error: clock_tree.tcl, 153 clock gate gen_lane[0].u_lane.u_clock_gate.u_cell drives no register

It now follows buffers and inverters and counts both as tree cells. The
tree is legal, and the sign-off's clock checks passed on it.

2 Figures
=========

The slack, electrical and clock checks of the sign-off (``signoff run
--only slack,electrical,clocks``, revision B also ``frozen``) were run on
each final layout. The table gives them against release 1.4's (run 27;
revision B's from run 21, whose layout run 27 rebuilt).

==================  ======================  ======================  ==================
Level               Setup (ns), 1.4 / now   Hold (ns), 1.4 / now    Clock skew now (ns)
==================  ======================  ======================  ==================
stubcomp            +1.170 / +1.008         +0.062 / +0.055         0.173
stubcomp_eco        +0.817 / +0.630         +0.072 / +0.057         0.172
stubcomp_metal      +0.618 / +0.801         +0.072 / +0.063         see run 30
stubcomp_compact    +0.523 / +0.191         +0.058 / +0.048         0.187
stubcomp_fine       +0.229 / +0.670         +0.042 / +0.050         0.238
==================  ======================  ======================  ==================

The compact's worst path is the one known at every level, the sequencer's
tag to an encoder's lookup. A ``sg13g2_nand4_1`` driving 53 fF (0.89 ns)
and a ``sg13g2_nor3_1`` driving 76 fF with a 1.56 ns slew (1.58 ns) take
2.5 ns of it, the same minimum-size gates on long wires that the fine-zone
derivative's slew margin mended in run 26; the compact's settings have no
such margin. The fine-zone derivative's worst path is now an SRAM read
(lane 6's macro to its SO register, +0.670 ns); its tag-to-lookup path is
no longer the worst.

Revision B's own checks passed on its final layout: grid (one piece per
net), floorplan (11 checks), feed points, hold share (0.58%), clock
report, scan shift (9 chains), four-state reset run of the netlist, banned
cells (none of 3 masters among 376,459 instances), views, and the abstract
and pin table against release 1.0.

3 Not run
=========

No whole sign-off was run in the working build: not DRC, LVS, power, IR
drop, antennas or equivalence. Run 30 runs them all from a clean checkout.
Hold and setup with a further 10% on wire capacitance were not taken.
