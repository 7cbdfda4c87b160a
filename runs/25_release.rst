==========================
Run 25: Release 1.3
==========================

Release 1.3 is commit a9278c7. At that commit ``make signoff`` from a clean
checkout printed SIGNOFF PASS for the four levels (run 24). In run 24's
clone and on the build that run left, with nothing rebuilt, the release
runs of the four levels were made side by side::

  signoff run signoff/stubcomp.toml --release -j 3 --out build/release/stubcomp
  signoff run signoff/stubcomp_eco.toml --release -j 3 --out build/release/stubcomp_eco
  signoff run signoff/stubcomp_metal.toml --release -j 3 --out build/release/stubcomp_metal
  signoff run signoff/stubcomp_compact.toml --release -j 3 --out build/release/stubcomp_compact

They took 19 to 21 minutes (22:40 to 23:02 UTC). None was given
``--record``, since a release run may not write the record; each compared
its figures with ``runs/signoff.csv`` as run 24 wrote it. Every level
printed SIGNOFF PASS with the release bars applied::

  SIGNOFF PASS stubcomp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS stubcomp_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS stubcomp_metal: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS stubcomp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check passed 17 of 17 items at each level, and the goals 4 of 4
at the first three and 5 of 5 at the derivative (``die_area_um2`` 2,295,655
at most 2,300,000, ``power_mw`` 23.035 at most 25.5). At a release the
extra benches do not count, so coverage and mutants rest on the locked
bench alone, at ``stubcomp_metal`` and ``stubcomp_compact`` on its patched
copy:

================  ===============  ==================  ====================
Level             Lines, branches  Mutants, all        Mutants, control
================  ===============  ==================  ====================
stubcomp          549, 188: 100%   30 of 30            19 of 20 (93)
stubcomp_eco      549, 188: 100%   30 of 30            19 of 20 (93)
stubcomp_metal    547, 187: 100%   29 of 30 (9)        19 of 20 (93)
stubcomp_compact  547, 187: 100%   29 of 30 (9)        19 of 20 (93)
================  ===============  ==================  ====================

The survivors are those of release 1.2. Mutant 93 holds a counter's clock
gate open, which costs only power. Mutant 9 of revision B's draw makes a
write to any counter address clear PARITY_COUNT, and the derivative, built
from the same patched RTL, draws it too::

  survivor 9 (all): .../metal/src/rtl/stubcomp_reg_file.sv:228: 'acc_addr[2:0] == 3'(i)' stuck at 1,
    in the logic of u_reg_file.gen_counter[2].gen_register.clear

The gating bench's ``counters`` run caught it in run 24, where the extra
bench counts (30 of 30 at ``stubcomp_compact``). The locked bench cannot
take a new test, so it stays a listed survivor within the bar of 26 of 30.

Not run here: the kit deck's extra rules, which a release of over 10,000
cells leaves out and which passed at every level in run 24; the density
rules (run record 10); the own checks, which run 24 ran on the same build.
