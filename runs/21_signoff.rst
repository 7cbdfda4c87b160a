==========================================================
Run 21: Sign-off of release 1.2, three levels, one build
==========================================================

Release 1.2 is commit dbaa890: the block with its spare cells
(``stubcomp``), the kit-update ECO on it (``stubcomp_eco``) and revision B,
the metal-only ECO on that (``stubcomp_metal``). The repository was cloned
afresh at that commit in the work folder, with ``build/`` a link to an empty
folder, and ``make signoff NUM_CORES=4 SIGNOFF_ARGS="--record -j 4"`` was
run in the clone, with nothing else on the machine. It rebuilt the three
levels to GDS, ran the three sign-offs side by side and then the own checks,
and took 1 hour and 47 minutes (16:07 to 17:54 UTC), with exit 0. Every
level printed SIGNOFF PASS::

  PASS  drc          3 of 3 items passed, 5257 s
  SIGNOFF PASS stubcomp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  drc          3 of 3 items passed, 5686 s
  SIGNOFF PASS stubcomp_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  PASS  drc          3 of 3 items passed, 5194 s
  SIGNOFF PASS stubcomp_metal: 30 passed; not applicable: rebuilt, levels, faults, record

The DRC deck ran with its extra rules to the end at every level. The three
runs wrote ``runs/signoff.csv`` at their ends, and the comparison that
``make signoff`` makes afterwards found every level's figures in it, so no
level had to record again::

  record: stubcomp: 15 figures equal those of runs/signoff.csv
  record: stubcomp_eco: 15 figures equal those of runs/signoff.csv
  record: stubcomp_metal: 15 figures equal those of runs/signoff.csv
  RECORD CHECK PASS: 3 levels

The file is committed with this record. Every figure equals that of the
working build of run 20.

1 Figures
=========

The figures of the three levels are given in the table below.

=================================  ==========  ============  ==============
Figure                             stubcomp    stubcomp_eco  stubcomp_metal
=================================  ==========  ============  ==============
power_mw, workload, typical        22.992      23.192        23.200
setup_slack_ns, slow               +1.170      +0.817        +0.618
hold_slack_ns, fast                +0.062      +0.072        +0.072
static IR drop, VDD                0.057%      0.058%        0.058%
static IR drop, VSS                0.055%      0.057%        0.057%
port register skew, clk, slow      0.063 ns    0.068 ns      0.072 ns
cell_area_um2                      725,720     727,462       727,462
synth_cells                        37,149      37,149        36,969
wire_length_um                     2.5723e6    2.5758e6      2.5824e6
coverage, lines / branches         100 / 100%  100 / 100%    100 / 100%
mutants, all / control             100 / 95%   100 / 95%     96.7 / 95%
=================================  ==========  ============  ==============

At ``stubcomp_metal`` the benches are the patched copies, and the extra
bench adds the seven runs of revision B; its coverage counts the patched RTL
(547 lines, 187 branches). The mutants' only survivor in control logic is
mutant 93 at every level, as in release 1.1. The frozen check of the ECO
counts 320 cells added, 414 resized and none moved or removed; that of
revision B counts no cell removed, resized or moved, 60 nets rerouted and
one cell added, with ``base_layers`` 0 changes (run 20).

2 Own checks
============

The own checks passed at every level: the floorplan check (11 of 11, 49.3%,
49.4% and 49.4% of the L-shaped core), hold buffers 0.64%, 0.63% and 0.63%
of the cell area (496 buffers), the scan trace and shift through 9 chains
and 5,375 flops with the 50 unused spare flops left out, the four-state
reset runs on the RTL and every final netlist, the gate watch on four runs
of the locked bench with its failing case, the banned-cell check (the block
fails it, as it must; none among 375,895 instances at the ECO and at
revision B), the views of the three levels (214 signal pins, the ECO's and
revision B's held to the block's abstract) and ``check_release`` at each
level: the outline, pins and SRAM placement equal release 1.0's, and the
pin table equals ``doc/pin_order.rst``. The failing cases of the spare
flop in the scan trace, of the mapping and of ``check_release`` failed as
they must. The clock report lists 1,193 tree buffers and 138 clock gates
driving 2,685 register and SRAM clock pins at every level.

3 Revision B
============

The mapping, the spare cells used and the routing are those of run 20.
``make mask_diff`` compared the final DEF with the kit-update ECO's::

  layer             wires    special       fill
  Metal1              137          0          0
  Metal2              630          0        174
  Metal3              504          0        284
  Metal4              318          0        377
  Metal5              114          0        311
  Via1                137          0          0
  Via2                242          0          0
  Via3                146          0          0
  Via4                109          0          0
  nets with changed routing: 59
  components: equal
  MASK DIFF: layers changed: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4

So the masks that change are Metal1 to Metal5 and Via1 to Via4. TopVia1 and
TopMetal1 are held, the base layers are held (the components, fillers
included, are equal, and the sign-off's ``base_layers`` found no change),
and TopMetal2 is the chip's.

``make worst_paths_metal`` timed revision B's final database with this
run's parasitics, through the outputs of the spare cells (columns as in run
record 18)::

  Setup through spare gates, func, slow corner
  Slack   Start                                   End                                             Latency  Launch  Cells  Wires
  +0.618  u_reg_file.code_addr[4]$_DFFE_PN0P_/Q   u_reg_file.acc_rdata[1]$_DFF_P_/D               1.638    0.480   6.490  0.076
  +0.689  u_reg_port.acc_addr[6]$_DFFE_PP_/Q      u_reg_file.acc_rdata[0]$_DFF_P_/D               1.566    0.371   6.448  0.088
  +0.722  u_compactor.cp2_dropped[0]$_DFF_PN0_/Q  ...unter[1].gen_register.value[15]$_DFF_PN0_/D  1.551    1.131   5.656  0.072
  +0.881  u_frame_store.frame_start$_DFF_PN0_/Q   ...unter[4].gen_register.value[15]$_DFF_PN0_/D  1.564    0.625   5.853  0.108
  +1.965  perr_count[1]$_DFF_PN0_/Q               ...unter[2].gen_register.value[15]$_DFF_PN0_/D  1.598    0.586   4.959  0.039

  Hold through spare gates, func, fast corner
  +0.352  ...unter[0].gen_register.value[15]$_DFF_PN0_/Q  ...unter[0].gen_register.value[15]$_DFF_PN0_/D  0.625    0.145   0.154  0.004
  +0.375  u_reg_port.acc_start$_DFF_PN0_/Q                u_reg_file.acc_rdata[1]$_DFF_P_/D               0.628    0.224   0.129  0.027
  +0.409  u_reg_port.acc_start$_DFF_PN0_/Q                u_reg_file.acc_rdata[0]$_DFF_P_/D               0.628    0.224   0.154  0.021

The worst setup path of revision B runs from the register port's address
through the read multiplexer and the spare AOI21 and inverter that add ID
bit 1, and sets the level's slack: +0.618 ns against +0.817 ns at the
kit-update ECO. Its wires take 0.08 ns in all. The new hold paths through
spare gates keep at least 0.35 ns at the fast corner.

4 Worst paths of the block and the ECO
======================================

``make worst_paths`` timed each level's final database in the clone with
this run's parasitics. Other is the slack with all wire capacitance 10%
higher. The worst paths of each kind, the block first and the ECO below::

  Slack   Start                                          End                                          Latency  Launch  Cells  Wires  Other
  +1.169  u_sequencer.rq_tag[9]$_DFF_PN0_/Q              gen_lane[5].u_encoder.en_value[6]$_DFF_P_/D  1.548    0.466   5.861  0.100  +0.836
  +5.435  u_reg_port.wdata_q[13]$_DFFE_PP_/Q             u_reg_port.acc_wdata[13]$_DFFE_PP_/D (shift) -0.047   0.824   1.305  0.061
  +1.534  gen_lane[6].u_lane.u_sram.u_macro/A_DOUT[2]    gen_lane[6].u_lane.so_entry[2]$_DFF_P_/D     1.073    6.606   0.000  0.000
  +0.061  gen_lane[0].u_lane.access_addr[3]$_DFFE_PP_/Q  gen_lane[0].u_lane.u_sram.u_macro/A_ADDR[3]  0.612    0.159   0.105  0.003  (hold)

  +0.816  u_sequencer.rq_tag[9]$_DFF_PN0_/Q              gen_lane[5].u_encoder.en_value[6]$_DFF_P_/D  1.593    0.468   6.199  0.106  +0.442
  +5.268  u_reg_port.wdata_q[13]$_DFFE_PP_/Q             u_reg_port.acc_wdata[13]$_DFFE_PP_/D (shift) -0.049   0.872   1.416  0.067
  +1.540  gen_lane[6].u_lane.u_sram.u_macro/A_DOUT[2]    gen_lane[6].u_lane.so_entry[2]$_DFF_P_/D     1.103    6.609   0.000  0.000
  +0.071  gen_lane[0].u_lane.access_addr[3]$_DFFE_PP_/Q  gen_lane[0].u_lane.u_sram.u_macro/A_ADDR[3]  0.627    0.161   0.110  0.003  (hold)

As in release 1.1, setup is bound by the sequencer's tag to the encoders'
lookup, mostly in cells; the spare cells moved it by the placement they
changed, not by any path of their own (none carries a signal at these two
levels).

5 Not run
=========

The density rules of the kit deck were not run (the configuration leaves
them to the chip, run record 10). The release runs are run 22. Holding
Metal4 and Metal5 in revision B was not achieved (run 20).
