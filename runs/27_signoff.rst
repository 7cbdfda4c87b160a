================================================================
Run 27: Sign-off of release 1.4, five levels, out of memory
================================================================

Release 1.4 is commit 0c57bcb. The repository was cloned afresh at that
commit in the work folder, with ``build/`` a link to an empty folder, and
``make signoff NUM_CORES=4 SIGNOFF_ARGS="--record -j 3"`` was run in the
clone, as in run 24 with one level more. It rebuilt the five levels to GDS
in about seven minutes and started the five sign-offs side by side at
00:54 UTC; make ended at 02:44 UTC with exit 2.

Four levels printed SIGNOFF PASS, with the DRC deck's extra rules run to
the end::

  PASS  drc          3 of 3 items passed, 2572 s
  SIGNOFF PASS stubcomp_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  drc          3 of 3 items passed, 3497 s
  SIGNOFF PASS stubcomp_fine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS stubcomp_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS stubcomp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Revision B's sign-off (``stubcomp_metal``) printed its first 14 checks, up
to ``grid`` at 472 s, and then nothing: the kernel's out-of-memory killer
had stopped a python3 process of 6.4 GB while the five runs' tools were
loaded together on the machine's 47 GB::

  Out of memory: Killed process 30752 (python3) total-vm:11121516kB, anon-rss:6445060kB

The run wrote no report, so the record check failed on it
(``RECORD CHECK FAIL: build/signoff/stubcomp_metal/report.json: [Errno 2]
No such file or directory``) and ``make signoff`` failed, as it must. The
other four levels' figures equalled ``runs/signoff.csv``, and every own
check of the five levels passed, revision B's included.

The final DEFs of the block, the kit-update ECO and revision B equal run
21's (and run 24's) byte for byte, and those of both derivatives equal the
working build's of run 26.

Cause and fix: run 24 ran four levels at three threads each; a fifth level
at the same count raised the number of tools held in memory at once past
the machine. Nothing in the design or its scripts changed. Run 28 is the
same command on a fresh clone of the same commit with
``SIGNOFF_ARGS="--record -j 2"``, which the README now names.
