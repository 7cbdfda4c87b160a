==============================================================
Run 14: Closing sign-off of both levels from a clean checkout
==============================================================

The repository was cloned afresh at commit 6d4d5c7, with ``build/`` a link to
an empty folder, and ``make signoff NUM_CORES=4 SIGNOFF_ARGS="--record -j 6"``
was run in the clone. It rebuilt the frozen block from the RTL to GDS and the
kit update's ECO on its final database, ran the whole sign-off of
``stubcomp`` and ``stubcomp_eco`` side by side with the figures recorded,
then the own checks on each final layout and the integration views of both
levels. Nothing else ran on the machine during the sign-off. The target took
3 hours and 16 minutes (21:43 to 00:59 UTC) and exited with 0.

Both levels printed SIGNOFF PASS. The frozen block::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 18 s
  PASS  structure    6 of 6 items passed, 49 s
  PASS  bench        16 of 16 items passed, 69 s
  PASS  crossings    8 of 8 items passed, 115 s
  PASS  equiv        6 of 6 items passed, 147 s
  PASS  placement    3 of 3 items passed, 156 s
  PASS  coverage     3 of 3 items passed, 176 s
  PASS  antenna      1 of 1 items passed, 199 s
  PASS  grid         7 of 7 items passed, 224 s
  PASS  electrical   19 of 19 items passed, 306 s
  PASS  parasitics   3 of 3 items passed, 308 s
  PASS  slack        42 of 42 items passed, 312 s
  PASS  corners      12 of 12 items passed, 316 s
  PASS  macros       7 of 7 items passed, 527 s
  PASS  constrained  19 of 19 items passed, 536 s
  PASS  clocks       16 of 16 items passed, 536 s
  PASS  exceptions   3 of 3 items passed, 536 s
  PASS  sdc          21 of 21 items passed, 538 s
  PASS  routing      6 of 6 items passed, 583 s
  PASS  power        4 of 4 items passed, 625 s
  PASS  rtl          6 of 6 items passed, 632 s
  PASS  ir           2 of 2 items passed, 1003 s
  PASS  gatesim      24 of 24 items passed, 1017 s
  PASS  lvs          10 of 10 items passed, 1084 s
  PASS  mutants      2 of 2 items passed, 1197 s
  PASS  drc          3 of 3 items passed, 10713 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS stubcomp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ECO level::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 12 s
  PASS  structure    6 of 6 items passed, 46 s
  PASS  bench        16 of 16 items passed, 106 s
  PASS  crossings    8 of 8 items passed, 135 s
  PASS  antenna      1 of 1 items passed, 151 s
  PASS  equiv        6 of 6 items passed, 153 s
  PASS  placement    3 of 3 items passed, 188 s
  PASS  coverage     3 of 3 items passed, 214 s
  PASS  grid         7 of 7 items passed, 237 s
  PASS  parasitics   3 of 3 items passed, 254 s
  PASS  electrical   19 of 19 items passed, 257 s
  PASS  slack        42 of 42 items passed, 266 s
  PASS  corners      15 of 15 items passed, 274 s
  PASS  macros       7 of 7 items passed, 334 s
  PASS  frozen       5 of 5 items passed, 386 s
  PASS  clocks       16 of 16 items passed, 426 s
  PASS  constrained  19 of 19 items passed, 426 s
  PASS  exceptions   3 of 3 items passed, 426 s
  PASS  sdc          21 of 21 items passed, 428 s
  PASS  power        4 of 4 items passed, 602 s
  PASS  routing      6 of 6 items passed, 676 s
  PASS  rtl          6 of 6 items passed, 810 s
  PASS  gatesim      24 of 24 items passed, 881 s
  PASS  ir           2 of 2 items passed, 952 s
  PASS  lvs          10 of 10 items passed, 1133 s
  PASS  mutants      2 of 2 items passed, 1198 s
  PASS  drc          3 of 3 items passed, 10868 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS stubcomp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ``drc`` check ran the kit's deck with its extra rules to the end on both
GDS files. Every part found no violation; the latch-up part (LU.c and LU.c1,
one core, flat) took 10,089 s on the frozen block and 10,186 s on the ECO,
under the doubled time-out of 360 minutes (``patience = 2``), and the filler
rules part took about 7,150 s. The figures written to ``runs/signoff.csv``
equal those committed from runs 11 and 12, so the file is unchanged.

The own checks that ``make signoff`` runs passed on both final layouts:

============================================  ==========================  ==========================
Own check                                     stubcomp                    stubcomp_eco
============================================  ==========================  ==========================
floorplan (utilization, keep-outs, macros,    11 of 11, 49.7% of the L    11 of 11, 49.8% of the L
pins, layers)
hold-buffer share of cell area                0.62%, 439 buffers          0.70%, 522 buffers
clock report, port registers from the mean    written, 0.048 ns at most   written, 0.042 ns at most
scan trace and shift, final netlist           9 chains, 5,375 flops       9 chains, 5,375 flops
four-state reset run                          RTL and final netlist       final netlist
banned cells (none allowed)                   fails as it must (a)        none among 378,038
integration views (``VIEWS PASS``)            214 pins, 3 corners         the same, held to stubcomp
============================================  ==========================  ==========================

(a) The frozen block holds the banned cells, so the check's failing case
runs on it.

1 Changes since runs 11 to 13
=============================

The only change that reaches a check is ``patience = 2`` in both sign-off
configurations (commit c454892), which doubles every time-out of the
command. The other commits since the layout freeze (0eed20b) changed the
make targets and documents: the sign-off of both levels in one ``make
signoff``, with its status kept through ``tee`` (commit 59a69cb), the ECO's
stages, views and records. The final DEFs of both levels rebuilt in the
clone equal, byte for byte, those of the working tree, which runs 12 and 13
read and whose frozen DEF equals run 11's; they give the same figures.

2 Worst paths
=============

``make worst_paths`` timed each level's final database in the clone with
this run's parasitics (``WORST_RUN`` set to the run's folder of each level).
Latency is the launch clock's arrival from the clock port, Launch the
clock-to-output arc (or the SRAM's, or the input delay), and Cells and Wires
split the data path. Other is the slack of the same path with all wire
capacitance 10% higher, a bound for the kit update's 10% on Metal2 to
Metal5.

The frozen block, five worst setup paths at the slow corner in func::

  Slack   Start                                  End                                           Latency  Launch  Cells  Wires  Other
  +0.745  u_sequencer.rq_tag[9]$_DFF_PN0_/Q      gen_lane[2].u_encoder.en_value[4]$_DFF_P_/D   1.824    0.470   6.255  0.060  +0.366
  +0.862  u_sequencer.rq_tag[9]$_DFF_PN0_/Q      gen_lane[7].u_encoder.en_value[10]$_DFF_P_/D  1.824    0.470   6.111  0.084  +0.517
  +0.922  u_sequencer.rq_tag[9]$_DFF_PN0_/Q      gen_lane[7].u_encoder.en_value[11]$_DFF_P_/D  1.824    0.470   6.022  0.093  +0.532
  +0.930  u_sequencer.rq_tag[9]$_DFF_PN0_/Q      gen_lane[0].u_encoder.en_value[1]$_DFF_P_/D   1.824    0.470   6.043  0.115  +0.543
  +0.941  u_reg_file.code_addr[8]$_DFFE_PN0P_/Q  u_reg_file.acc_rdata[14]$_DFFE_PP_/D          1.816    0.478   6.151  0.074  +0.494

The worst setup path in shift and the worst from an SRAM, slow corner::

  +5.900  u_reg_port.wdata_q[3]$_DFFE_PP_/Q             u_reg_port.acc_wdata[3]$_DFFE_PP_/D        -0.090  1.192         0.480  0.089
  +1.496  gen_lane[6].u_lane.u_sram.u_macro/A_DOUT[13]  gen_lane[6].u_lane.so_entry[13]$_DFF_P_/D   1.376  6.610 (SRAM)  0.000  0.000

The five worst hold paths at the fast corner, the same in func and shift::

  +0.061  stub_ch2[15]                                   gen_lane[2].u_lane.in_valid$_DFF_P_/D        0.688  0.025 (input)  0.092  0.010
  +0.064  stub_ch5[13]                                   gen_lane[5].u_lane.in_position[6]$_DFF_P_/D  0.688  0.026 (input)  0.064  0.011
  +0.066  gen_lane[0].u_lane.access_addr[7]$_DFFE_PP_/Q  gen_lane[0].u_lane.u_sram.u_macro/A_ADDR[7]  0.692  0.157          0.102  0.004
  +0.066  stub_ch7[13]                                   gen_lane[7].u_lane.in_position[6]$_DFF_P_/D  0.688  0.032 (input)  0.058  0.021
  +0.067  stub_ch6[0]                                    gen_lane[6].u_lane.in_width[0]$_DFF_P_/D     0.688  0.031 (input)  0.056  0.016

The setup margin of the frozen block is bounded by logic: the sequencer's
table request tag fans out to the table lookup of all eight encoders, with
over 6 ns in cells against about 0.1 ns in wires. The SRAM read path keeps
1.5 ns. The bound of 10% more wire capacitance takes 0.35 to 0.45 ns from
these paths; the ECO level, timed with the kit update's extraction rules
and repaired, keeps +0.506 ns.

The ECO level, five worst setup paths at the slow corner in func (its
parasitics already carry the kit's 10%)::

  Slack   Start                                  End                                           Latency  Launch  Cells  Wires
  +0.506  u_reg_file.code_addr[8]$_DFFE_PN0P_/Q  u_reg_file.acc_rdata[14]$_DFFE_PP_/D          1.878    0.483   6.568  0.080
  +0.519  u_sequencer.rq_tag[9]$_DFF_PN0_/Q      gen_lane[7].u_encoder.en_value[10]$_DFF_P_/D  1.878    0.473   6.438  0.089
  +0.548  u_sequencer.rq_tag[9]$_DFF_PN0_/Q      gen_lane[0].u_encoder.en_value[1]$_DFF_P_/D   1.878    0.473   6.411  0.121
  +0.556  u_sequencer.rq_tag[9]$_DFF_PN0_/Q      gen_lane[6].u_encoder.en_value[4]$_DFF_P_/D   1.878    0.473   6.468  0.064
  +0.633  u_sequencer.rq_tag[9]$_DFF_PN0_/Q      gen_lane[3].u_encoder.en_value[4]$_DFF_P_/D   1.878    0.473   6.288  0.118

The ECO level's worst in shift and from an SRAM, slow corner::

  +5.781  u_reg_port.wdata_q[3]$_DFFE_PP_/Q             u_reg_port.acc_wdata[3]$_DFFE_PP_/D        -0.096  1.277         0.503  0.097
  +1.503  gen_lane[6].u_lane.u_sram.u_macro/A_DOUT[13]  gen_lane[6].u_lane.so_entry[13]$_DFF_P_/D   1.404  6.612 (SRAM)  0.000  0.000

The ECO level's five worst hold paths at the fast corner, the same in func
and shift::

  +0.086  scan_in[5]                                      u_compactor.cp3_quad[101]$_DFF_P_/SCD             0.706  0.013 (input)  0.108  0.004
  +0.095  gen_lane[2].u_lane.access_addr[6]$_DFFE_PP_/Q   gen_lane[2].u_lane.u_sram.u_macro/A_ADDR[6]       0.719  0.149          0.151  0.003
  +0.096  gen_lane[0].u_lane.access_wdata[5]$_DFFE_PP_/Q  gen_lane[0].u_lane.u_sram.u_macro/A_DIN[5]        0.712  0.165          0.093  0.002
  +0.097  gen_lane[7].u_lane.access_addr[2]$_DFFE_PP_/Q   gen_lane[7].u_lane.u_sram.u_macro/A_ADDR[2]       0.704  0.151          0.130  0.003
  +0.098  gen_lane[4].u_lane.in_position[1]$_DFF_P_/Q     u_code_tables.entries[1][22][12]$_DFFE_PN0P_/SCD  0.698  0.131          0.000  0.000

These equal the paths of run records 11 and 12.

3 Before and after
==================

The frozen block against run 08, the last whole run before the findings of
the closing issue were fixed, and the ECO level against the frozen block.
Setup, slew and capacitance are at the slow corner, hold at the fast corner;
TNS is zero in every mode at every corner on both levels.

=============================================  ============  ============  ============
Figure                                         Run 08        stubcomp      stubcomp_eco
=============================================  ============  ============  ============
setup WNS, func                                +0.745 ns     +0.745 ns     +0.506 ns
setup WNS, shift                               +5.90 ns      +5.90 ns      +5.78 ns
hold WNS, func and shift                       +0.061 ns     +0.061 ns     +0.087 ns
worst slew (SRAM A_REN), limit 0.595 ns        not recorded  0.286 ns      0.299 ns
worst capacitance, limit 64 fF                 not recorded  20.0 fF       21.8 fF
power on the workload, typical corner          34.0 mW       34.0 mW       34.3 mW
static IR drop, worse rail                     0.064%        0.064%        0.066%
DRC, kit deck with extra rules                 0 markers     0 markers     0 markers
LVS                                            clean         clean         clean
Metal2 density of the L's 800 um windows (c)   18.7-23.0%    32.4-36.0%    not measured
hold buffers, share of cell area               0.62%         0.62%         0.70%
banned instances of the kit update             345           345           0
cells without fill                             45,334        45,334        45,685
wire length                                    2,670,146 um  2,670,146 um  2,673,730 um
sign-off verdict                               FAIL (b)      PASS          PASS
=============================================  ============  ============  ============

(b) A stale pending row, since removed; every check passed.
(c) From the density runs 09 and 10, not from this run; the frozen block's
    fill is that of run 10.

The slew, capacitance and IR figures are read from this run's reports; the
cell counts and the wire length are those of run records 11 and 12, whose
recorded figures this run repeats.

4 Not run
=========

The kit's density rules are not part of the sign-off configurations (run 10
ran them on the frozen block; the ECO placed the same fill scheme again and
its density was not measured). The SRAMs are black boxes to DRC and LVS.
Glitch power is not in the power figure. ``equiv``, ``rtl`` and ``gatesim``
compare with scan enable low; the scan outputs are checked by the own scan
shift simulation. The release runs follow in run record 15.
