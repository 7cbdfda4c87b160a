=====================================================================
Run 18: Sign-off of release 1.1, both levels, on a replaced machine
=====================================================================

The build of run 17 was lost with its machine, so the release runs of
release 1.1 had no database to judge. The whole sign-off was made again on
the replacement machine, whose synthesis, layout, simulation and
equivalence tools report the versions listed in ``tools/README.rst``. The
repository was cloned afresh at commit 8122726, with ``build/`` a link to
an empty folder, and ``make signoff NUM_CORES=4 SIGNOFF_ARGS="--record -j
6"`` was run in the clone, with nothing else on the machine. It took 1 hour
and 22 minutes (12:33 to 13:55 UTC) and exited with 0. Both levels printed
SIGNOFF PASS::

  PASS  drc          3 of 3 items passed, 4419 s
  SIGNOFF PASS stubcomp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  drc          3 of 3 items passed, 4492 s
  SIGNOFF PASS stubcomp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The DRC deck ran with its extra rules to the end at both levels. The DRC
check ended 4,419 s and 4,492 s after the start of each level's run,
against 10,928 s and 11,328 s in run 17 on the earlier machine. The goals
passed at both levels, ``power_mw`` at most 25.5 mW among them. The record written by the run equals the committed
``runs/signoff.csv`` in every figure, so the power, slack, cell count and
wire length are those of run 17.

The figures of both levels are given in the table below.

=================================  ==========  ============
Figure                             stubcomp    stubcomp_eco
=================================  ==========  ============
power_mw, workload, typical        23.245      23.458
setup_slack_ns, slow               +0.943      +0.632
hold_slack_ns, fast                +0.047      +0.050
static IR drop, VDD / VSS          0.047% /    0.048% /
                                   0.053%      0.053%
port register skew, clk, slow      0.060 ns    0.055 ns
synth_cells                        37,149      37,149
die_area_um2                       2.8341e6    2.8341e6
wire_length_um                     2.5609e6    2.5642e6
=================================  ==========  ============

The own checks passed at both levels: the floorplan check (11 of 11, 49.0%
and 49.1% of the L-shaped core), hold buffers 0.60% and 0.59% of the cell
area (407 buffers), the scan trace and shift through 9 chains and 5,375
flops, the four-state reset runs on the RTL and both final netlists, the
gate watch on four runs of the locked bench with its failing case, the
banned-cell check (the block fails it, as it must, with 419 banned
instances; none of 377,583 at the ECO), the views of both levels (214
signal pins), and ``check_release``: the outline, pins and SRAM placement
equal release 1.0's at both levels (280 lines of the reference), with its
failing case, and the pin table equals ``doc/pin_order.rst``. The clock
report lists 1,537 tree buffers and 138 clock gates driving 2,685 register
and SRAM clock pins.

1 Worst paths
=============

``make worst_paths`` timed each level's final database in the clone with
this run's parasitics (``WORST_RUN`` set to the run's folder of each
level). Latency is the launch clock's arrival from the clock port, Launch
the clock-to-output arc (or the SRAM's, or the input delay), and Cells and
Wires split the data path. Other is the slack of the same path with all
wire capacitance 10% higher, a bound for the kit update's 10% on Metal2 to
Metal5.

The frozen block, five worst setup paths at the slow corner in func::

  Slack   Start                              End                                           Latency  Launch  Cells  Wires  Other   Change
  +0.943  u_sequencer.rq_tag[9]$_DFF_PN0_/Q  gen_lane[6].u_encoder.en_value[9]$_DFF_P_/D   1.660    0.462   6.169  0.102  +0.641  -0.302
  +0.987  u_sequencer.rq_tag[9]$_DFF_PN0_/Q  gen_lane[5].u_encoder.en_value[3]$_DFF_P_/D   1.660    0.462   6.061  0.133  +0.654  -0.333
  +0.994  u_sequencer.rq_tag[9]$_DFF_PN0_/Q  gen_lane[4].u_encoder.en_value[9]$_DFF_P_/D   1.660    0.462   6.167  0.095  +0.659  -0.335
  +1.084  u_sequencer.rq_tag[9]$_DFF_PN0_/Q  gen_lane[1].u_encoder.en_value[10]$_DFF_P_/D  1.660    0.462   6.038  0.114  +0.778  -0.306
  +1.122  u_sequencer.rq_tag[9]$_DFF_PN0_/Q  gen_lane[0].u_encoder.en_value[10]$_DFF_P_/D  1.660    0.462   5.954  0.084  +0.811  -0.311

The worst setup path in shift and the worst from an SRAM, slow corner::

  +5.685  u_reg_port.wdata_q[13]$_DFFE_PP_/Q  u_reg_port.acc_wdata[13]$_DFFE_PP_/D  -0.046   0.776   1.116  0.049
  +1.531  gen_lane[6].u_lane.u_sram.u_macro/A_DOUT[2]  gen_lane[6].u_lane.so_entry[2]$_DFF_P_/D  1.238    6.614 (SRAM)  0.000  0.001

The five worst hold paths at the fast corner, the same in func and shift
(the first end point is ``gen_lane[7].u_lane.access_wdata[9]``)::

  Slack   Start         End                                             Latency  Launch         Cells  Wires
  +0.046  scan_in[5]    ...ane[7].u_lane.access_wdata[9]$_DFFE_PP_/SCD  0.650    0.013 (input)  0.055  0.004
  +0.053  stub_ch4[11]  gen_lane[4].u_lane.in_position[4]$_DFF_P_/D     0.650    0.028 (input)  0.057  0.017
  +0.062  stub_ch7[13]  gen_lane[7].u_lane.in_position[6]$_DFF_P_/D     0.650    0.029 (input)  0.057  0.015
  +0.066  scan_in[7]    u_frame_store.bank[476]$_DFF_P_/SCD             0.650    0.016 (input)  0.086  0.007
  +0.067  stub_ch5[14]  gen_lane[5].u_lane.in_position[7]$_DFF_P_/D     0.650    0.024 (input)  0.053  0.015

The setup margin is bounded by logic, as in release 1.0: the sequencer's
table request tag fans out to the table lookup of all eight encoders, with
about 6 ns in cells against about 0.1 ns in wires. The SRAM read path keeps
1.5 ns. The bound of 10% more wire capacitance takes 0.30 to 0.34 ns from
these paths. The worst hold paths are the scan inputs and the stub inputs,
whose input delay and short wires leave 46 ps of slack after the 50 ps
hold uncertainty.

The ECO level, five worst setup paths at the slow corner in func (its
parasitics already carry the kit's 10%)::

  Slack   Start                              End                                           Latency  Launch  Cells  Wires
  +0.631  u_sequencer.rq_tag[9]$_DFF_PN0_/Q  gen_lane[6].u_encoder.en_value[9]$_DFF_P_/D   1.705    0.463   6.471  0.108
  +0.652  u_sequencer.rq_tag[9]$_DFF_PN0_/Q  gen_lane[5].u_encoder.en_value[3]$_DFF_P_/D   1.705    0.463   6.382  0.142
  +0.681  u_sequencer.rq_tag[9]$_DFF_PN0_/Q  gen_lane[4].u_encoder.en_value[9]$_DFF_P_/D   1.705    0.463   6.475  0.098
  +0.755  u_sequencer.rq_tag[9]$_DFF_PN0_/Q  gen_lane[1].u_encoder.en_value[10]$_DFF_P_/D  1.705    0.463   6.357  0.127
  +0.799  u_sequencer.rq_tag[9]$_DFF_PN0_/Q  gen_lane[0].u_encoder.en_value[5]$_DFF_P_/D   1.705    0.463   6.266  0.076

The ECO level's worst in shift and from an SRAM, slow corner::

  +5.548  u_reg_port.wdata_q[13]$_DFFE_PP_/Q  u_reg_port.acc_wdata[13]$_DFFE_PP_/D  -0.047   0.819   1.203  0.053
  +1.538  gen_lane[6].u_lane.u_sram.u_macro/A_DOUT[2]  gen_lane[6].u_lane.so_entry[2]$_DFF_P_/D  1.273    6.617 (SRAM)  0.000  0.001

The ECO level's five worst hold paths at the fast corner, the same in func
and shift::

  Slack   Start         End                                             Latency  Launch         Cells  Wires
  +0.050  scan_in[5]    ...ane[7].u_lane.access_wdata[9]$_DFFE_PP_/SCD  0.664    0.014 (input)  0.057  0.004
  +0.055  stub_ch4[11]  gen_lane[4].u_lane.in_position[4]$_DFF_P_/D     0.664    0.030 (input)  0.059  0.019
  +0.066  stub_ch7[13]  gen_lane[7].u_lane.in_position[6]$_DFF_P_/D     0.664    0.031 (input)  0.060  0.016
  +0.068  stub_ch2[13]  gen_lane[2].u_lane.in_position[6]$_DFF_P_/D     0.664    0.012 (input)  0.104  0.002
  +0.069  stub_ch5[14]  gen_lane[5].u_lane.in_position[7]$_DFF_P_/D     0.664    0.026 (input)  0.055  0.016

2 What was not run
==================

Not compared: the final DEFs with run 17's, which went with that machine.
The recorded figures are equal, and the worst setup, shift, SRAM and hold
slacks equal those measured on run 16's working build. Not run here: the release runs (run 19), the kit's density
rules (left to the chip, run 10), and any test of the views in a chip's
flow.
