================================================================
Run 28: Sign-off of release 1.4, two threads a level, stopped
================================================================

Run 28 repeated run 27's command on a fresh clone of commit 0c57bcb, with
``build/`` a link to an empty folder and two threads a level::

  make signoff NUM_CORES=4 SIGNOFF_ARGS="--record -j 2"

It started at 03:05 UTC. The memory in use still reached 44 of 47 GB in the
first twenty minutes, so 24 GB of swap space were added to the machine at
03:25 (a file outside the repository); about 9 GB of it was in use at the
peak, and no process was killed.

Both derivatives printed SIGNOFF PASS, their DRC decks with the extra rules
taking 5,264 s and 6,770 s (2,572 s and 3,497 s in run 27)::

  SIGNOFF PASS stubcomp_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS stubcomp_fine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

At the other three levels every check but ``drc`` had passed by 04:00 UTC:
27 at ``stubcomp`` and 28 at ``stubcomp_eco`` and ``stubcomp_metal``, with
no failure, revision B's ``frozen`` check included. Their DRC decks had
finished every part but the extra rules, whose single process had run for
about 7,000 s at each of them, near full use of one core each, when the run
was stopped at 05:20 UTC, so that the session could end between runs. The record check, the own checks and the release runs were
therefore not made in this run.

The extra rules took longer than in runs 24 and 27 (where the whole deck
took 3,497 to 6,093 s). The cause was not measured; the swap in use during
the first hour is the likely one.

Release 1.4 is therefore not signed off as a whole at one run: run 27
signed off four levels at its commit and run 28 passed every check but the
DRC deck's extra rules at revision B. The next run is the same command with
``-j 2`` on a machine with the swap space in place before it starts,
followed by the release runs of the five levels.
