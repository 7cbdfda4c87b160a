===========================================
Run 31: Release runs of release 1.5
===========================================

After run 30, ``signoff run signoff/<level>.toml --release -j 2 --out
build/release/<level>`` was run on run 30's build for the five levels,
without ``--record``, two to four at a time (20:38 to 21:49 UTC). Each
compared its figures with the ``runs/signoff.csv`` that run 30 wrote, and
left out the DRC deck's extra rules, which run 30 ran to the end::

  note: the kit's extra rules were not run: this is a release of over 10,000 cells

Every level passed, with nothing pending:

================  ========  =======  =======  =======================  ==========
Level             Verdict   Record   Goals    Mutants, all / control   Survivors
================  ========  =======  =======  =======================  ==========
stubcomp          PASS      17/17    4/4      30/30, 19/20             93
stubcomp_eco      PASS      17/17    4/4      30/30, 19/20             93
stubcomp_metal    PASS      17/17    4/4      29/30, 19/20             9, 93
stubcomp_compact  PASS      17/17    5/5      29/30, 19/20             9, 93
stubcomp_fine     PASS      17/17    4/4      29/30, 19/20             8, 93
================  ========  =======  =======  =======================  ==========

At a release only the design's own bench counts for mutants. Mutant 93 (an
event counter's gate held open) survives at every level, as in every
release. At revision B and the derivatives the locked bench's copy also
leaves the mutant that makes a write to any counter clear PARITY_COUNT
(numbered 9 in their draw, 8 in the fine-zone derivative's), which the
gating bench catches; both stay within the bars, as at runs 22 and 25.
