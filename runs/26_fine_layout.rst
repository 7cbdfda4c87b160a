==================================================================
Run 26: Fine-zone derivative, floorplan to partial sign-off
==================================================================

The fine-zone derivative (``stubcomp_fine``, specification section 11) was
laid out in the working build as the flow variant ``fine``: revision B's
patched sources with the derivative's patch, synthesized with the kit
update's banned cells barred, then floorplan, placement, clock tree, global
route, detailed route and GDS with ``make fine_gds`` (``NUM_CORES`` 4). The
review of section 11 was handed out before the floorplan scripts were
written; its findings (E1 to E9, ``doc/design_review.rst`` 1.4) came in
while the second layout was routed and changed documents only. Five layouts
were made. Each was judged at global route from the router's overflow
summary before detailed routing was started, but the detailed router
finishes in about a minute here, so this record and the pictures were
written after the layouts were routed. Partial sign-offs ran on the last
four (``build/so_fine_1`` to ``build/so_fine_5``; the last two with every
check but ``drc``, ``frozen``, ``rebuilt``, ``levels``, ``faults`` and the
record). The compact derivative was rebuilt with the grid fix of section 8
and given a partial sign-off too (``build/so_compact_14``).

Before the RTL patch existed, a placement with a stand-in patch (the
revision B RTL with the 1024x16 macro and its tenth address bit tied low)
showed that timing-driven global placement puts inverter pairs on the
SRAM data nets (``rebuffer6535``, a sg13g2_inv_4, on lane 4's A_DOUT[7]),
which would stand between the data pins and their registers. The data nets
are since kept unbuffered (``flow/fine_floorplan.tcl``), and the SO
registers are moved to their pins after global placement
(``flow/sram_capture.tcl``, 128 registers).

1 Floorplan and placement
=========================

The die is the block's, 2,185.92 x 1,296.54 um with release 1.0's notch,
and the SRAMs stand as in the block at a pitch of 302.4 um, the north row
at y = 948.74 um and the south row at the core's south edge. The band
between the rows is 600.94 um high (block 891.18 um), and the SRAM columns
end 53.12 um west of the east part. The grid script found the block's
TopMetal1 offset, so the supply pins equal the block's::

  pdn: TopMetal1 offset 18.80 um, 6.52 um clear; Metal5 offset 9.45 um, 9.45 um clear
  fine floorplan: 128 SRAM data nets kept unbuffered
  spare cells: 64 clusters of 13 cells on a 12 x 9 grid, 10683 um2, 1.48% of 720544 um2
  sram capture: 128 output registers at their data pins

The synthesis gave 37,076 cells (revision B at the same settings 36,959;
one more address flop in each lane and in the register file), 552,866 um2
of cells and 637,390 um2 of SRAMs. The floorplan check passed on the placed
design at 60.7% and on the final one at 61.8% of the L-shaped core
(2,205,995 um2), against the target of about 62%. The fifth layout's
placement is shown below, left, beside release 1.2's (run 21's build),
each drawn by ``flow/picture.tcl`` from its placed DEF to the same width.

.. image:: ../doc/images/fine_place.png
   :width: 48%
.. image:: ../doc/images/release_1.2_place.png
   :width: 48%

The lanes fill the band between the SRAM rows. The encoders and code tables
lie in the band's middle and east, where the band meets the part below the
notch, and the compaction network and frame store fill that part. The
channels between SRAMs hold no cells.

2 Global route
==============

Global routing ended with the figures below. Every layout left some gcell
edges over the router's adjusted capacity, none of them short of tracks,
and detailed routing ended with no violation in each layout routed::

  [INFO DRT-0199]   Number of violations = 0.

=====================================  ============  ============  ============
Figure                                 second        fourth        fifth
=====================================  ============  ============  ============
Usage of Metal2 to Metal5              28.2%         not kept      28.1%
Edges over capacity, none short        74            66            61
Tightest window, share filled          107%          not kept      102%
Die above 100%                         0.1%          not kept      0.0%
=====================================  ============  ============  ============

The first layout, before the tree's slew aim was set, left 83 edges in the
router's congestion report; its log was not kept, as for the fourth layout's
usage.

The overflow map below is the fifth layout's, drawn by ``make
fine_picture_congestion`` from its global-route DEF and the router's
congestion report (75 edges listed, each a box in the colour of TopMetal2).
The edges lie in one patch of the band, x 450 to 850 um and y 600 to
800 um, among the code tables and the encoders' lookup, mostly on Metal3
and Metal5. The notch's inner corner and the west edge beside the SRAMs
(where 20 stub pins on each side run in the 10 um margin) show none.

.. image:: ../doc/images/fine_congestion.png
   :width: 60%

3 Layouts
=========

Each layout after the first changed one setting, from the cause that the
previous one showed. The figures below are the sign-off's (``build/so_fine_N``)
where a partial sign-off ran, and the flow's own otherwise.

======  ========================================  ===========  =========  =========  ===========
Layout  Change                                    clk buffers  Setup, ns  Hold, ns   Sign-off
======  ========================================  ===========  =========  =========  ===========
1       first, 150 um clusters, default slew aim  1,558        +0.60 (f)  n/a        not run
2       tree's slew aim 150 ps                    1,139        -0.094     +0.068     so_fine_1
3       repair setup margin 1.2 ns                1,218        -0.035     +0.053     so_fine_2
4       repair slew margin 60%                    1,124        +0.238     +0.058     so_fine_3, 4
5       spare grid 12 x 9                         1,148        +0.229     +0.042     so_fine_5
======  ========================================  ===========  =========  =========  ===========

(f) the flow's own view after global route.

The first layout's tree aimed at the libraries' slew of 84 ps, and its
leaves drove 4 or 5 sinks (fanout distribution ``4:508, 5:303, 8:104``), so
the tree had 1,558 buffers. The sign-off bounds the clock slew at 150 ps at
the typical corner; an aim of 150 ps at the slow corner
(``-max_slew 0.150``) gave leaves of 8 (``8:416``) and 1,139 buffers, with
the largest slew at a register 153 ps at the slow corner and 96 ps at the
typical one in sign-off.

The second layout missed setup at sign-off by 0.094 ns on the register
file's code-table read path (``u_reg_file.code_addr[1]`` to
``acc_rdata[13]``), the load-bound path that the compact derivative met with
a repair margin of 1.2 ns; the same margin was set. The third layout then
missed by 0.035 ns on the sequencer's tag to lane 7's encoder, where a
sg13g2_nand4_1 and a sg13g2_nor4_1 each drove 89 and 54 fF with output
slews of 1.60 and 1.56 ns::

  1   88.8085    1.5994    1.3391    6.5637 v gen_lane[7].u_encoder._1646_/Y (sg13g2_nand4_1)
  1   54.0912    1.5561    1.7674    8.3311 ^ gen_lane[7].u_encoder._1662_/Y (sg13g2_nor4_1)

The flow's repair saw this path above its margin of 1.2 ns, worked on the
SRAM read paths first, which it cannot improve (the registers stand at the
pins on unbuffered nets), and stopped there. A slew margin of 60% bounds
every net at 1.0 ns in repair's design rules, in the flow's own view of the
loads: the fourth layout met setup by 0.238 ns. The fifth layout only
changed the spare grid (section 7). In its worst path the lookup's nand4_1
still drives 88 fF at a 1.58 ns slew in sign-off's view (section 5), so the
flow's estimate of that net stayed under the bound, and the gain came from
the stages around it.

4 Paths
=======

``make fine_worst_paths`` on the fifth layout with ``build/so_fine_5``'s
parasitics gave the paths below (cells and wires after the launch, "Other"
with all wire capacitance 10% higher).

======  ==========================================  ============================================  =====  =====  ======
Slack   Start                                       End                                           Cells  Wires  Other
======  ==========================================  ============================================  =====  =====  ======
+0.229  ``u_sequencer.rq_tag[9]``                   ``gen_lane[7].u_encoder.en_value[10]``        6.701  0.088  -0.187
+0.455  ``u_reg_file.code_addr[2]``                 ``u_reg_file.acc_rdata[11]``                  6.591  0.070  -0.073
+0.656  ``gen_lane[6]...u_macro/A_DOUT[6]`` (SRAM)  ``gen_lane[6].u_lane.so_entry[6]``            0.000  0.000
======  ==========================================  ============================================  =====  =====  ======

The SRAM read path launches at 7.516 ns after the macro's clock (the
1024x16's clock to data with the 5% derate) and has no cell and under
1 ps of wire to its register. The macro's clock arrives at 1.121 ns at the
slow corner, 0.485 ns before the mean of the flops (1.606 ns), which the
path gains; its slack of +0.656 ns compares with +1.53 ns from the 512x16
in release 1.2.

Hold at the fast corner is +0.041 ns at worst, on a scan input
(``scan_in[2]`` to a lane's ``access_wdata[15]``), then on stub inputs and
on SRAM data inputs. ``make fine_path_stages`` to the SRAMs alone
(``TO_CELLS``, minimum delay) gave the SRAM inputs' hold, which review
finding E4 raised for the slow corner:

=======  ======  ========================================================  ==================
Corner   Slack   Worst path                                                SRAM hold, clock
=======  ======  ========================================================  ==================
slow     +0.216  ``gen_lane[6]...access_wdata[10]`` to ``A_DIN[10]``       0.702 ns, 0.22 early
fast     +0.066  ``gen_lane[3]...access_wdata[6]`` to ``A_DIN[6]``         0.239 ns, 0.14 early
=======  ======  ========================================================  ==================

5 The worst path taken apart
============================

``make path_stages`` (``scripts/path_stages.tcl`` and ``.py``) lists each
stage of a path with its cell, fanout, load, slew and delay. The worst
setup path of every level starts at the sequencer's tag. At the compact
derivative (``build/so_compact_14``, +0.522 ns) and at the fine-zone
derivative (``build/so_fine_5``, +0.229 ns) it runs as below:

============================  =========================  =========================
Stretch                       compact, ns                fine, ns
============================  =========================  =========================
tag register, clock to Q      0.464                      0.512
slot mux and table select     0.377 (a22oi, and3)        0.562 (inv, a22oi, and3)
select broadcast              0.904 (8 inv and buf)      1.080 (10 inv and buf)
table bit to the lanes        1.620 (a22oi, inv_1)       0.757 (a22oi, inv_1)
encoder lookup                3.111 (a22oi, nand4_1,     3.731 (a22oi, nand4_1,
                              nor4_1, nor2)              nor4_1, buf_1, or4_1)
word assembly                 0.523 (a22oi, o21ai)       0.607 (nor2b, o21ai)
cells / wires after launch    6.535 / 0.128              6.701 / 0.088
loads, of them wire           842 fF, 56%                778 fF, 54%
============================  =========================  =========================

The wire delay is under 2% of the path, but wire is over half of the load
the cells drive, and the path's time goes where a minimum-size gate drives
a long wire. At the compact, a nor4_1 (``remap14544``) drives 234 um and
57 fF with a 1.55 ns output slew and takes 1.50 ns; at the fine-zone
derivative a nand4_1 of lane 7's encoder drives 319 um and 88 fF with a
1.58 ns output slew and takes 1.37 ns, and the nor4_1 after it 1.21 ns.
The encoder's lookup gates stand near the code tables, in the band's
middle, and its registers far east of them, so the last AND-OR stages carry
the distance. The analysis below is from the stage tables and from what-if
sizing in a session on the compact's sign-off parasitics (not written back).

* Placement: keeping each encoder's lookup tree and word assembly together
  beside its ``en_value`` registers would leave only the table bits' broadcast
  crossing the band, on its inverter and buffer drivers. With the two long
  nets at about 20 fF, the two gates would take about 0.3 to 0.4 ns each, about
  2 ns less on this path.
* Sizing: the slow library has no nand4_2 or a22oi_2; nor3_2 and nor4_2
  exist. At the compact of run 24, a nor3_2 in place of the lane's nor3_1
  gained 0.71 ns, and a sg13g2_buf_4 after each minimum-size gate driving
  over 30 fF on these paths (109 buffers) gained 0.91 ns on the tag's paths,
  after which the code-table read path is the worst. These were not
  re-extracted. The fine-zone derivative's slew margin (section 3) aims at
  the same stages but reaches them only where the flow's own estimate of
  the load is high enough.
* Logic: the table select is decoded after the tag register and broadcast
  to 1,056 table bits in the same cycle as the lookup. Registering a decoded
  table select one cycle early would take the slot mux and most of the
  broadcast out of the path (about 1.3 ns); registering the selected table's
  entries (528 flops) would start the path at the lanes (about 2.3 ns). The
  released levels' RTL is not changed, and neither change was made.

6 Clock tree
============

The clock gates are placed at their registers before the tree
(``flow/clock_gates.tcl``), as at the compact derivative. The leaf size is
set by the slew aim and the fanout limit (specification 11.6). Both
derivatives' partial sign-offs give:

==================================  ===================  ===================
Figure                              compact (so_14)      fine (so_fine_5)
==================================  ===================  ===================
clk tree buffers (all clocks)       1,185                1,155
leaf slew aim, cluster diameter     84 ps, 100 um        150 ps, 150 um
clock_power_mw                      6.737                5.680
clock tree buffers' share of power  6.48 mW              5.43 mW
clock_slew_ps (typical)             67                   96
clock_skew_ns                       0.183                0.238
port_skew_ns                        0.097                0.163
==================================  ===================  ===================

The fine-zone derivative's tree has 30 fewer buffers on a core 32% larger,
with leaves of 8 sinks where the compact's have 4 to 8, and its clock
power is 1.06 mW lower. Its skew and port skew are larger, and the port
registers stay within 163 ps of the mean arrival, against 300 ps. The
compact's tree is not changed in this release.

7 Spare cells
=============

The block's grid (200 um, 11 x 7) gave 38 clusters on this floorplan and
left cells up to 220 um from a cluster, at the band's edges and in the strip
east of the south SRAMs. The derivative's grid of 12 columns of 180.5 um
and 9 rows of 141.5 um puts a row of points inside each edge of the band
and gives 64 clusters, 10,683 um2 (1.48% of the cell area). In the final
layout no cluster is spread more than 43 um from its centre, and the
farthest standard cell lies 161 um (Manhattan) from a cluster's centre,
within the 200 um of the ECO wire bound. The clusters are drawn alone in
``doc/images/fine_spares.png``.

8 Grid pieces
=============

The compact derivative's grid stage of release 1.3 warned of six pieces of
the grid cut off from their net, in the SRAM channels (run record 24,
section 6). The 48.32 um channels hold full TopMetal1 straps of one net
only, so the rails of the other net there reach no strap. The grid tool
laid a strap for them that joined nothing, warned, then rebuilt the grid
and removed those rows itself; the grid check (``scripts/check_grid.py``)
finds one piece per net in release 1.3's floorplan and final DEFs (run
24's build). The grid script now removes, before the grid is built, every
row that holds no instance and lies in a run of rails of one net that no
strap of that net crosses in full, so the grid stage reports no cut-off
piece:

============================  ===================================  ==================
Level                         grid stage                           grid check
============================  ===================================  ==================
compact, release 1.3          six pieces warned, then rebuilt      one piece per net
compact, release 1.4          361 rows removed, no warning         one piece per net
fine-zone                     no row removed, no warning           one piece per net
block, ECO, revision B        no row removed; floorplan DEF equal  one piece per net
============================  ===================================  ==================

The grid check fails on a floorplan DEF whose westmost VSS TopMetal1 strap
has lost its vias (``tests/cases/cut_strap.tcl``). The compact's rebuilt
layout gave setup +0.523 ns (release 1.3 +0.347 ns), hold +0.058 ns and
power 22.99 mW in its partial sign-off, and its feed points lost two on
VSS (144) that lay on the tool's own joining straps.

9 Power by unit
===============

``scripts/power_units.py`` sums the sign-off's per-instance table, with the
SRAMs on a row of their own. Revision B's figures are from run 24's build.

===================  ===========  =====================  =============
Unit                 revision B   fine-zone (so_fine_5)  difference
===================  ===========  =====================  =============
compaction network   9.16         8.81                   -0.35
code tables          0.14         0.14                   0.00
frame store          0.44         0.35                   -0.09
encoders             2.66         2.43                   -0.23
SRAMs                0.10         0.01                   -0.09
lanes                2.52         1.64                   -0.88
register file        0.21         0.19                   -0.02
spare cells          0.00         0.00                   0.00
clock tree buffers   6.74         5.43                   -1.31
everything else      1.22         1.08                   -0.14
total                23.20        20.09                  -3.11
===================  ===========  =====================  =============

The derivative's workload runs its own patched copy of the locked bench,
whose tables obey the twin rule and differ from revision B's, so units
compare runs of different stimulus as well as different layouts. The sign-
off's figure for the SRAMs is taken over the whole workload run, in which
the activity of run 24's compact derivative (revision B's function) gives
the SRAMs' enable high in about a sixth of the cycles. At one read per lane
and cycle the Liberty's read energy gives 25.4 mW for the eight 1024x16 at
the typical corner (18.8 mW for the 512x16); that estimate is in the
integration notes (review finding E1). The cause of the gap between the
sign-off's SRAM figure and the read energy at the run's own activity was not
analysed.

The static IR drop of the fifth layout is 0.057% at the 192 VDD and 180 VSS
feed points, which equal the block's.

10 Not run
==========

The kit's DRC deck did not run on these layouts; run 27 runs it. The
partial sign-offs left out ``frozen`` (no frozen table), ``rebuilt``,
``levels``, ``faults`` and the record. The first layout was not routed. The
placement and logic changes of section 5 were not made, and the what-if
sizing at the compact is from run 24's layout, not re-extracted. The
reason why the flow's view of the long-wire stages is 0.7 ns kinder than
sign-off's was read from the paths (extracted and scaled capacitance
against the router's estimate), not measured stage by stage.
