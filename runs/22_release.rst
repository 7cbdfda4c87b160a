==========================
Run 22: Release 1.2
==========================

Release 1.2 is commit dbaa890. At that commit ``make signoff`` from a clean
checkout printed SIGNOFF PASS for the three levels (run 21). In run 21's
clone and on the build that run left, with nothing rebuilt, the release
runs of the three levels were made side by side::

  signoff run signoff/stubcomp.toml --release -j 4 --out build/release/stubcomp
  signoff run signoff/stubcomp_eco.toml --release -j 4 --out build/release/stubcomp_eco
  signoff run signoff/stubcomp_metal.toml --release -j 4 --out build/release/stubcomp_metal

They took 14 to 16 minutes (17:57 to 18:13 UTC). A release run may not write
the record, so none was given ``--record``; each compared its figures with
``runs/signoff.csv`` as run 21 wrote it. Every level printed SIGNOFF PASS
with the release bars applied::

  SIGNOFF PASS stubcomp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS stubcomp_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS stubcomp_metal: 31 passed; not applicable: rebuilt, levels, faults

The record check passed 17 of 17 items and the goals 4 of 4 at each level
(``power_mw`` 22.992, 23.192 and 23.199 against at most 25.5). At a release
the extra benches do not count, so coverage and mutants rest on the locked
bench alone, at ``stubcomp_metal`` on its patched copy:

==============  ===============  ==================  ====================
Level           Lines, branches  Mutants, all        Mutants, control
==============  ===============  ==================  ====================
stubcomp        549, 188: 100%   30 of 30            19 of 20 (93)
stubcomp_eco    549, 188: 100%   30 of 30            19 of 20 (93)
stubcomp_metal  547, 187: 100%   29 of 30 (9)        19 of 20 (93)
==============  ===============  ==================  ====================

Mutant 93 holds a counter's clock gate open, which costs only power, as in
releases 1.1 and 1.0. Mutant 9 of revision B's draw, which the draw of the
base does not hold, makes a write to any counter address clear
PARITY_COUNT::

  survivor 9 (all): .../metal/src/rtl/stubcomp_reg_file.sv:228: 'acc_addr[2:0] == 3'(i)' stuck at 1,
    in the logic of u_reg_file.gen_counter[2].gen_register.clear

No run of the locked bench's copy failed with it; the gating bench's
``counters`` run caught it in run 21, where the extra bench counts. The locked bench cannot take a new test, so the
mutant stays a listed survivor within the bar of 26 of 30.

Not run here: the kit deck's extra rules, which a release of over 10,000
cells leaves out and which passed at every level in run 21; the density
rules (run record 10); the own checks, which run 21 ran on the same build.
