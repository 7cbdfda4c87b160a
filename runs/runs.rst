==============
Stubcomp Runs
==============

The runs that decided something are listed below, newest last. Each has a
short record beside this table. Slack is at the slow corner (1.08 V, 125 C)
for setup and the fast corner for hold, in ``func``, with 5% OCV and 250 ps
setup uncertainty. Before the clock tree, hold is reported with ideal clocks
and is not repaired.

===  ==========  =========================  ========  ========  =========  ========  ========  ============================
Run  Commit      Stage reached              WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC       Area
===  ==========  =========================  ========  ========  =========  ========  ========  ============================
01   edc9d76     synthesis, 2 to 8 tables   n/a       n/a       n/a        n/a       n/a       40,107 cells at 2 tables
02   d27a034     floorplan (grid)           n/a       n/a       n/a        n/a       n/a       grid failed, then built
03   edc9d76     detailed placement         +0.49     0.00      -0.35      n/a       n/a       45.5% of the L core
04   f61a1ab     detailed placement         +0.88     0.00      -0.34      n/a       n/a       45.4% of the L core
05   207b8fd     GDS, slack sign-off        +0.61     0.00      +0.047     35 (c)    0 (a)     46.5% of the L core
06   157c2ab     GDS, whole sign-off        +0.745    0.00      +0.061     56 (c)    open (b)  49.7% of the L core
07   67da749     GDS, routing, DRC, LVS     n/a       n/a       n/a        n/a       open (b)  49.7% of the L core
08   aa0d126     GDS, whole sign-off        +0.745    0.00      +0.061     56 (c)    0 (d)     49.7% of the L core
09   fcb496e     DRC with density rules     n/a       n/a       n/a        n/a       24 (e)    49.7% of the L core
10   ff2ce1f     DRC with density rules     +0.745    0.00      +0.061     n/a       10 (f)    49.7% of the L core
11   0eed20b     GDS, whole sign-off        +0.745    0.00      +0.061     56 (c)    open (g)  49.7% of the L core
12   59a69cb     ECO, sign-off but DRC      +0.506    0.00      +0.087     n/a       not run   49.8% of the L core
13   59a69cb     ECO, DRC with extra rules  n/a       n/a       n/a        n/a       open (g)  49.8% of the L core
14   6d4d5c7     GDS, whole sign-off        +0.745    0.00      +0.061     56 (c)    0 (d)     49.7% of the L core
14   6d4d5c7     ECO, whole sign-off        +0.506    0.00      +0.087     n/a       0 (d)     49.8% of the L core
15   6d4d5c7     release, frozen block      +0.745    0.00      +0.061     n/a       0 (h)     49.7% of the L core
15   6d4d5c7     release, ECO level         +0.506    0.00      +0.087     n/a       0 (h)     49.8% of the L core
16   367e983     GDS, power, wrong outline  n/a       n/a       n/a        n/a       not run   die 2160.00 x 1281.42 um
16   ce45817     GDS, power and slack       +0.943    0.00      +0.047     n/a       not run   49.0% of the L core
16   ce45817     ECO, power and slack       +0.632    0.00      +0.050     n/a       not run   49.1% of the L core
17   8122726     GDS, whole sign-off        +0.943    0.00      +0.047     n/a       0 (d)     49.0% of the L core
17   8122726     ECO, whole sign-off        +0.632    0.00      +0.050     n/a       0 (d)     49.1% of the L core
18   8122726     GDS, whole sign-off        +0.943    0.00      +0.047     n/a       0 (d)     49.0% of the L core
18   8122726     ECO, whole sign-off        +0.632    0.00      +0.050     n/a       0 (d)     49.1% of the L core
19   8122726     release, frozen block      +0.943    0.00      +0.047     n/a       0 (h)     49.0% of the L core
19   8122726     release, ECO level         +0.632    0.00      +0.050     n/a       0 (h)     49.1% of the L core
20   dbaa890     GDS, block with spares     +1.170    0.00      +0.062     n/a       not run   49.3% of the L core
20   dbaa890     ECO, sign-off but DRC      +0.817    0.00      +0.072     n/a       not run   49.4% of the L core
20   dbaa890     revision B, but DRC        +0.618    0.00      +0.072     n/a       not run   49.4% of the L core
21   dbaa890     GDS, whole sign-off        +1.170    0.00      +0.062     n/a       0 (d)     49.3% of the L core
21   dbaa890     ECO, whole sign-off        +0.817    0.00      +0.072     n/a       0 (d)     49.4% of the L core
21   dbaa890     revision B, sign-off       +0.618    0.00      +0.072     n/a       0 (d)     49.4% of the L core
22   dbaa890     release, block             +1.170    0.00      +0.062     n/a       0 (h)     49.3% of the L core
22   dbaa890     release, ECO level         +0.817    0.00      +0.072     n/a       0 (h)     49.4% of the L core
22   dbaa890     release, revision B        +0.618    0.00      +0.072     n/a       0 (h)     49.4% of the L core
23   217b28d     compact, placement (i)     +0.93     0.00      n/a        n/a       n/a       63.2% of the L core
23   217b28d     compact, sign-off but DRC  +0.085    0.00      +0.079     84 (c)    not run   64.7% of the L core
23   a9278c7     compact, sign-off but DRC  +0.347    0.00      +0.060     322 (c)   not run   64.8% of the L core
24   a9278c7     GDS, whole sign-off        +1.170    0.00      +0.062     n/a       0 (d)     49.3% of the L core
24   a9278c7     ECO, whole sign-off        +0.817    0.00      +0.072     n/a       0 (d)     49.4% of the L core
24   a9278c7     revision B, sign-off       +0.618    0.00      +0.072     n/a       0 (d)     49.4% of the L core
24   a9278c7     compact, whole sign-off    +0.347    0.00      +0.060     n/a       0 (d)     64.8% of the L core
25   a9278c7     release, block             +1.170    0.00      +0.062     n/a       0 (h)     49.3% of the L core
25   a9278c7     release, ECO level         +0.817    0.00      +0.072     n/a       0 (h)     49.4% of the L core
25   a9278c7     release, revision B        +0.618    0.00      +0.072     n/a       0 (h)     49.4% of the L core
25   a9278c7     release, compact           +0.347    0.00      +0.060     n/a       0 (h)     64.8% of the L core
26   (j)         fine, layout 2, partial    -0.094    -0.094    +0.068     74 (c)    not run   not kept
26   (j)         fine, layout 3, partial    -0.035    -0.035    +0.053     88 (c)    not run   not kept
26   f7e5fa6     fine, sign-off but DRC     +0.238    0.00      +0.058     66 (c)    not run   61.6% of the L core
26   243de95     fine, sign-off but DRC     +0.229    0.00      +0.042     61 (c)    not run   61.6% of the L core
26   243de95     compact, grid fix          +0.523    0.00      +0.058     n/a       not run   64.8% of the L core
27   0c57bcb     GDS, whole sign-off        +1.170    0.00      +0.062     n/a       0 (d)     49.3% of the L core
27   0c57bcb     ECO, whole sign-off        +0.817    0.00      +0.072     n/a       0 (d)     49.4% of the L core
27   0c57bcb     revision B, killed (k)     n/a       n/a       n/a        n/a       not run   49.4% of the L core
27   0c57bcb     compact, whole sign-off    +0.523    0.00      +0.058     n/a       0 (d)     64.8% of the L core
27   0c57bcb     fine, whole sign-off       +0.229    0.00      +0.042     n/a       0 (d)     61.8% of the L core
28   0c57bcb     all five, stopped (l)      n/a       n/a       n/a        n/a       open (l)  as run 27
29   24eca04     GDS, slack checks          +1.008    0.00      +0.055     n/a       not run   49.3% of the L core
29   24eca04     ECO, slack checks          +0.630    0.00      +0.057     n/a       not run   49.4% of the L core
29   24eca04     revision B, slack checks   +0.801    0.00      +0.063     n/a       not run   49.3% of the L core
29   24eca04     compact, slack checks      +0.191    0.00      +0.048     n/a       not run   64.7% of the L core
29   24eca04     fine, slack checks         +0.670    0.00      +0.050     n/a       not run   61.7% of the L core
30   ad4129b     GDS, whole sign-off        +1.008    0.00      +0.055     n/a       0 (d)     49.3% of the L core
30   ad4129b     ECO, whole sign-off        +0.630    0.00      +0.057     n/a       0 (d)     49.4% of the L core
30   ad4129b     revision B, sign-off       +0.801    0.00      +0.063     n/a       0 (d)     49.3% of the L core
30   ad4129b     compact, whole sign-off    +0.191    0.00      +0.048     n/a       0 (d)     64.7% of the L core
30   ad4129b     fine, whole sign-off       +0.670    0.00      +0.050     n/a       0 (d)     61.7% of the L core
31   ad4129b     release, block             +1.008    0.00      +0.055     n/a       0 (h)     49.3% of the L core
31   ad4129b     release, ECO level         +0.630    0.00      +0.057     n/a       0 (h)     49.4% of the L core
31   ad4129b     release, revision B        +0.801    0.00      +0.063     n/a       0 (h)     49.3% of the L core
31   ad4129b     release, compact           +0.191    0.00      +0.048     n/a       0 (h)     64.7% of the L core
31   ad4129b     release, fine              +0.670    0.00      +0.050     n/a       0 (h)     61.7% of the L core
===  ==========  =========================  ========  ========  =========  ========  ========  ============================

(a) Router's check only; the kit deck was not run.
(b) The kit deck had not finished (run record 06).
(c) Global-route edges above the adjusted capacity, each with free tracks
    left; no edge is short of tracks, and the router ended with no violation.
(d) The kit deck with the extra rules, run to the end (run records 08, 14,
    17, 18, 21, 24, 27 and 30).
(e) Density rules only, on the layout of run 08 (run record 09).
(f) Density rules only, with the denser fill; each failing window reaches
    into the notch (run record 10).
(g) Every part of the kit deck found nothing but the latch-up part, which
    was stopped by the command's time-out (run records 11 and 12).
(h) The kit deck without its extra rules, as a release run of over 10,000
    cells runs it (run records 15, 19, 22, 25 and 31).
(i) The flow's own timing after placement, ideal clocks.
(j) The working tree between commits 6f36c62 and f7e5fa6, with the
    settings that run record 26 gives for the layout.
(k) Stopped by the machine's out-of-memory killer before its slack
    figures were written (run record 27).
(l) Both derivatives signed off; at the other three levels every check but
    the DRC deck's extra rules passed before the run was stopped (run
    record 28).

Runs 12 and 13 and the second rows of runs 14 and 15 are of the ECO level,
``stubcomp_eco``, whose slack is timed with the kit update's extraction
rules. Run 14 signed off both levels from one clean checkout (SIGNOFF PASS),
and run 15 passed the release runs of both; commit 6d4d5c7 is release 1.0.

Run 16 is the first layout of release 1.1, with the clock gates, at 23.25
mW at the block and 23.46 mW at its ECO against release 1.0's 34.0 mW; its
first attempt had the wrong outline and was laid out again. Run 17 signed
off both levels of release 1.1 from a clean checkout of commit 8122726. Its
build was lost with the machine, so run 18 repeated the sign-off from a
clean checkout of the same commit on the replacement machine, with the same
figures, and run 19 passed the release runs of both levels on run 18's
build.

The RTL freeze and the outline at freeze are recorded in ``rtl_freeze.rst``.

Run 20 is the working build of release 1.2 and revision B, whose rows name
the commit of the layout that run 21 rebuilt; its first layouts of
revision B are in its record. The third rows of runs 20 to 22 are of
revision B, ``stubcomp_metal``, a metal-only ECO on the kit-update ECO's
layout, timed with the kit update's extraction rules. Run 21 signed off the
three levels from one clean checkout, and run 22 passed their release runs;
commit dbaa890 is release 1.2.

Run 23 is the compact derivative, ``stubcomp_compact``, in the working
build: its first layout (placement row), its second with the clock tree's
sink clusters set from the gated groups, and its third with the setup
margin of the flow's repair, whose commit run 24 rebuilt. Its slack is
timed with the kit update's extraction rules. Run 24 signed off the four
levels of release 1.3 from one clean checkout, with the three levels of
release 1.2 built to the same final DEFs as in run 21, and run 25 passed
their release runs; commit a9278c7 is release 1.3.

Run 26 is the fine-zone derivative, ``stubcomp_fine``, in the working
build: its second and third layouts failed setup in their partial
sign-offs, the fourth met it with the repair's slew margin, and the fifth,
with the derived spare grid, has the settings of release 1.4. Its last
row is the compact derivative rebuilt with the grid script's row fix.

Runs 27 and 28 are the sign-offs of release 1.4's commit 0c57bcb from clean
checkouts. Run 27 signed off four levels and lost revision B's run to the
out-of-memory killer; run 28, at two threads a level, was stopped with the
extra DRC rules of three levels still running. Release 1.4 is not yet
signed off as a whole.

Run 29 is the working build of the table choice fix: every level laid out
again, revision B now in the block's floorplan with the kit update from
synthesis on, and the sign-off's slack, electrical and clock checks on
each final layout.

Run 30 signed off the five levels of release 1.5 (commit ad4129b) from one
clean checkout, with final DEFs equal to run 29's, and run 31 passed their
release runs; commit ad4129b is release 1.5.
