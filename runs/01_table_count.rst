=====================================
Run 01: Table count from synthesis
=====================================

The table count moves the cell count most, and the owner accepts two to eight
tables after trial synthesis. The RTL at commit edc9d76 was synthesized at
the slow corner (``make synth NUM_TABLES=N``, one run per count, 4 threads)
and counted by unit in ``units.rpt``. The counts include buffers and
inverters, scan is not yet in, and the eight SRAMs are counted apart.

=========  ======  =====  ==============
Tables     Cells   Flops  Cell area (um2)
=========  ======  =====  ==============
2          40,107  5,375  576,350
3          43,382  5,920  626,692
4          45,672  6,465  673,462
8          57,779  8,645  870,576
=========  ======  =====  ==============

Each table adds 545 flops and about 2,300 cells to 3,300 cells. Every count
lies above the 33,000-cell estimate, so two tables come nearest, and
NUM_TABLES was set to 2. Both tables stay selectable by the budget
controller. The units that exceed the plan's estimates at four tables are
the compaction network (about 12,500 cells against 7,000, since the words
travel unshifted through CP1 and CP2 until the kept flags are known) and the
code tables (7,400 against 3,800, for the read-back and select multiplexers).

Not run: a count with the synthesis tool's area mode, and any reduction of
the compaction network, which would change the RTL.
