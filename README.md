# stubcomp: stub compressor

`stubcomp` is the stub data compressor of a tracker-module concentrator ASIC in
IHP SG13G2. It takes up to eight stubs per 120 MHz cycle from eight readout
chips, re-quantizes each through its lane's window table in one of eight
512x16 SRAMs, codes it as a variable-length word with a selectable code table
and an escape code modelled on H.264 CAVLC level coding, and packs the words of
eight bunch crossings into one 384-bit frame that leaves as 24 words of 16 bits.
When a frame has no room, the largest bends of a cycle are dropped first and
counted. The specification is [doc/specification.rst](doc/specification.rst),
the ports and registers are in [doc/interface.rst](doc/interface.rst).

![Routed layout, run 30](doc/images/release_1.5_route.png)

The picture is the routed layout of release 1.5, drawn by `make
picture_route` from the block's final database of run 30 (commit ad4129b;
metal fill is not drawn): the L-shaped core with the notch at the
northeast for the link serializer, the two SRAM rows facing the band
between them, stub pins on the west edge, frame pins on the notch's inner
edges, and the register port, clocks and scan on the south edge. The 50
spare-cell clusters are drawn alone in
[runs/20_spares_revision_b.rst](runs/20_spares_revision_b.rst). The
kit-update ECO's layout differs from it only in the ECO's swapped and added
cells and their wires; revision B is a layout of its own in the same
floorplan. The compact derivative is drawn beside release 1.2's in
[runs/24_signoff.rst](runs/24_signoff.rst), and the fine-zone derivative,
on the block's outline with its taller SRAMs, in
[runs/26_fine_layout.rst](runs/26_fine_layout.rst), from release 1.4's
layouts.

## Releases

Each release is named by its commit. Release 1.1 is a drop-in replacement
for release 1.0: the outline, the pins and their order, the SRAM placement,
the port timing and the function are the same, and it adds clock gates to
cut the power (specification, section 2.5). Release 1.2 is a drop-in
replacement for release 1.1 in the same way, and adds 50 clusters of spare
cells to the base layers (specification, section 9.1). Revision B of release
1.2 is a metal-only ECO on the kit-update ECO's layout: the event counters
wrap instead of saturating and ID reads 0x5C22 (specification, section 9.3).
Release 1.3 keeps the three levels of release 1.2, which build the same
layouts at its commit, and adds the compact derivative `stubcomp_compact`:
revision B's function laid out with the kit update from synthesis on, in a
bounding box 19% smaller at about 65% utilization (specification, section
10). The derivative's targets, a bounding box of at most 2,300,000 um2 for
the chip's smaller slot and the power goal of release 1.1, are its own.
Release 1.4 keeps the four levels and adds the fine-zone derivative
`stubcomp_fine`: revision B with 1,024 window entries per lane, addressed
by zones of two half-strips, in eight 1024x16 SRAMs, laid out with the kit
update from synthesis on in the block's outline with the block's pins, so
that it drops into the chip's slot of release 1.2 (specification, section
11). SRAM_ADDR's lane field moves up a bit and ID reads 0x5C23. The compact
derivative's grid script now removes the channel rows that no strap of
their net reaches, so its grid stage leaves no piece cut off from its net;
its layout changed with it and it was signed off again.
Release 1.5 mends the table choice of the first two crossings of a frame
that starts after a wait for the strobe (specification, section 3.6), at
all five levels. The fix changes the base layers of every level, so each
was laid out again: the block and both derivatives by their flows, the
kit-update ECO by its script on the new block, and revision B from its
patched RTL in the block's floorplan with the kit update from synthesis on
(specification, section 9.3). Every level keeps its outline, pins, pin
order, SRAM placement and grid, so each is a drop-in replacement for its
release 1.4 layout. Revision B's metal-only stage (`eco/metal.mk`,
`eco/metal.tcl`, `eco/metal_map.py`, `eco/mask_diff.py`) stays in the tree
outside the build and CI; it runs at commit 0c57bcb.

| Release | Commit | Sign-off | Power, `stubcomp` / `stubcomp_eco` / `stubcomp_metal` |
|---|---|---|---|
| 1.0 | 6d4d5c7 | runs 14 and 15 ([14](runs/14_signoff.rst), [15](runs/15_release.rst)) | 34.0 / 34.3 mW |
| 1.1 | 8122726 | runs 17, 18 and 19 ([17](runs/17_signoff.rst), [18](runs/18_signoff.rst), [19](runs/19_release.rst)) | 23.25 / 23.46 mW |
| 1.2 and revision B | dbaa890 | runs 21 and 22 ([21](runs/21_signoff.rst), [22](runs/22_release.rst)) | 22.99 / 23.19 / 23.20 mW |
| 1.3, with `stubcomp_compact` | a9278c7 | runs 24 and 25 ([24](runs/24_signoff.rst), [25](runs/25_release.rst)) | 22.99 / 23.19 / 23.20 mW, `stubcomp_compact` 23.04 mW |
| 1.4, with `stubcomp_fine` (not signed off as a whole) | 0c57bcb | runs 27 and 28 ([27](runs/27_signoff.rst), [28](runs/28_signoff.rst)); release runs not made | 22.99 / 23.19 / 23.20 mW, `stubcomp_compact` 22.99 mW, `stubcomp_fine` 20.09 mW |
| 1.5, table choice fix at all five levels | ad4129b | runs 30 and 31 ([30](runs/30_signoff.rst), [31](runs/31_release.rst)) | 22.87 / 23.07 / 23.00 mW, `stubcomp_compact` 22.93 mW, `stubcomp_fine` 19.83 mW |

At each release's commit but 1.4's `make signoff` from a clean checkout
printed SIGNOFF PASS for every level, and `signoff run --release` then
passed on each; release 1.4 was never signed off as a whole, and release
1.5 replaces it. The records of a release are in the commits after it. An older release rebuilds
from its own commit in a working tree of its own, beside this one, and
without `--record`, so that its own recorded figures are the ones compared:

    git worktree add ../stubcomp-1.3 a9278c7 && cd ../stubcomp-1.3
    make signoff NUM_CORES=4 SIGNOFF_ARGS="-j 3"

Release 1.3 has four levels; its compact derivative rebuilds there with
release 1.3's grid script and layout. Release 1.2 (dbaa890) has three
levels. Releases 1.1 (8122726) and 1.0 (6d4d5c7)
rebuild the same way, each with two levels; at release 1.0's commit the
outline is sized from the synthesis report, which gives release 1.0's
outline for its RTL. At release 1.3's and 1.4's commits the three levels of
release 1.2 build the same final DEFs, byte for byte, as run 21 did at
dbaa890 (runs 24 and 27), so release 1.2's layouts also rebuild from
release 1.4 (0c57bcb), where revision B's metal-only stage runs.

## Status

**Release 1.5 is commit ad4129b, signed off at all five levels.** Its
`make signoff` from a clean checkout (run 30) printed SIGNOFF PASS for
`stubcomp`, `stubcomp_eco`, `stubcomp_metal`, `stubcomp_compact` and
`stubcomp_fine`, with the kit's DRC deck and its extra rules run to the
end, and every own check of the five levels passed; the release runs of the
five levels then passed (run 31). The figures below come from run 30.

- `stubcomp`, the block: RTL of release 1.5 (release 1.1's with the table
  choice fix), with the spare cells added by the flow after global
  placement (`flow/spare_cells.tcl`, run 20).
- `stubcomp_eco`, the kit's yield update taken by an ECO on the block's
  routed database: no banned cell is left, the spares included, and the
  outline, pins and macro placement are the block's.
- `stubcomp_metal`, revision B: the patch `eco/revision_b.patch` applied to
  copies of the RTL, model and benches, synthesized with the kit update's
  banned cells barred and laid out as the flow variant `revision` in the
  block's floorplan (`flow/revision.mk`); the sign-off's frozen check held
  its ports, pins, pin order and outline to the block's, and its grid wires
  are the block's (run 29).
- `stubcomp_compact`, the compact derivative: revision B's patched RTL
  synthesized with the kit update's banned cells barred and laid out as
  the flow variant `compact` in a 1.92:1 outline of 2,295,655 um2 with the
  block's notch (run 23). In release 1.4 its grid stage removes 361 channel
  rows that no strap of their net reaches (run 26), which moved its cells
  and changed its figures.
- `stubcomp_fine`, the fine-zone derivative: revision B's copies with the
  derivative's own patch (`eco/fine.patch`: 1,024 window entries, zone from
  position bits 7:1, SRAM_ADDR's lane in bits 12:10, ID 0x5C23, and the
  benches' fine_zone and entry_high runs), eight 1024x16 SRAMs in the
  block's two rows, the SO registers at their data pins, the tree's leaf
  slew aimed at 150 ps, a spare grid of 12 x 9, as the flow variant `fine`
  (`flow/fine.mk`, `flow/fine_config.mk`) in the block's outline and pins
  (run 26).

The targets below are the locked limits, the same for every level, and the
power goal of release 1.1, which every sign-off configuration carries. The
compact derivative adds its bounding-box goal, and the derivatives'
utilization targets are their own (specification, sections 10.1 and 11.1).

| Target | Limit | stubcomp | stubcomp_eco | stubcomp_metal (revision B) | stubcomp_compact | stubcomp_fine |
|---|---|---|---|---|---|---|
| Core clock, setup at the slow corner (1.08 V, 125 C) | 120 MHz, WNS >= 0 | +1.008 ns, TNS 0 | +0.630 ns, TNS 0 | +0.801 ns, TNS 0 | +0.191 ns, TNS 0 | +0.670 ns, TNS 0 |
| Hold, fast corner | >= 0 | +0.055 ns | +0.057 ns | +0.063 ns | +0.048 ns | +0.050 ns |
| Power, `workload` run, typical corner (goal of release 1.1) | at most 25.5 mW | 22.87 mW | 23.07 mW | 23.00 mW | 22.93 mW | 19.83 mW |
| Port registers near the mean arrival (sign-off's port skew) | within 300 ps | 0.087 ns | 0.088 ns | 0.083 ns | 0.089 ns | 0.138 ns |
| Full scan, clock gate per lane | every flop | 9 chains, 5,377 flops, shift simulation passes; 138 gates open in shift; 50 unused spare flops on no chain | the same | the same | 9 chains, 5,377 flops, shift passes; 39 unused spare flops | 9 chains, 5,386 flops, shift passes; 64 unused spare flops |
| Throughput | 24 stubs per crossing | 24 (bench `workload`) | 24 | 24 | 24 | 24 |
| First frame word after last stub | <= 14 cycles | 11 | 11 | 11 | 11 | 11 |
| Cells | about 33,000 (estimate) | 37,221 synthesized with NUM_TABLES = 2 | the same netlist | 37,113 (patched RTL, banned cells barred) | 37,113 (patched RTL, banned cells barred) | 37,453 (patched RTL, banned cells barred) |
| Outline | 2,834,200 um2 at most; the compact 2,300,000 um2, 1.5:1 to 2.0:1, notch 968.64 x 570.78 um | 2185.92 x 1296.54 um, release 1.0's | the same | the same | 2101.44 x 1092.42 um, 2,295,655 um2, 1.92:1, the same notch | the block's; abstract's outline and pins equal release 1.0's |
| Utilization | 50%; the compact about 65%, the fine-zone derivative about 62% | 49.3% of the L-shaped core | 49.4% | 49.3% | 64.7% of the L-shaped core (1,673,548 um2) | 61.7% of the L-shaped core (2,205,995 um2) |
| Signal layers | Metal1 to Metal5 | nothing above Metal5 | nothing above Metal5 | nothing above Metal5 | nothing above Metal5 | nothing above Metal5 |
| Static IR drop | 3% per rail | 0.049% (VDD), 0.054% (VSS) | 0.050% (VDD), 0.054% (VSS) | 0.056% (VDD), 0.055% (VSS) | 0.056% (VDD), 0.071% (VSS) | 0.050% (VDD), 0.045% (VSS) |
| Hold buffers | < 8% of cell area | 0.67% | 0.67% | 0.58% | 0.65% | 0.45% |
| DRC, LVS | clean, no waiver | kit deck with extra rules clean; LVS clean | the same | the same | the same | the same |
| Kit update | no banned cell, all targets | banned cells present (released kit) | none; outline, pins and placement kept | none, from synthesis on; raised capacitance in the router's RC and extraction | the same as revision B | the same as revision B |

Closed: the specification with the clock gates, the power budget, the spare
cells, revision B and both derivatives, the interface with revision B's and
the fine-zone derivative's registers, and the design review record with the
findings of releases 1.1 (G1 to G15), 1.2 (S1 to S11), 1.3 (D1 to D7) and
1.4 (E1 to E9); the RTL at full size with NUM_TABLES set and its clock
gates, with the table choice after a wait mended in release 1.5; the
reference model and the 12-run bench, locked as in release 1.0 with the
locked case `budget_wait_change` added (all pass, coverage 100% of lines
and branches, mutants within their bars);
the extra bench of release 1.1 (`tests/stubcomp_gating_tb.sv`, four runs)
and the gate watch (`make gate_sim`); revision B's patched copies of the
model and benches, with seven more runs that drive each counter across its
wrap and read the ID; the fine-zone derivative's patched copies, whose
frame decoder reads the seventh position bit by the twin rule, and two more
runs (`fine_zone`, `entry_high`), with failing cases of a dropped and a
swapped window address bit (`make fine_zone_bad`); the constraints of both
modes; the flow from synthesis to GDS with scan, spare cells, clock tree
through the gates, routing, antenna repair and fill; the kit-update ECO as
a stage of make; revision B and both derivatives from synthesis to GDS; the
grid check on the grid stage's layout at the block and both derivatives
(`make check_grid`, `scripts/check_grid.py`); the own checks of the five
levels (run 30);
the integration views of the five levels ([doc/integration.rst](doc/integration.rst));
the outline, pins and SRAM placement of the first three equal release 1.0's
(`make check_release`), and the fine-zone derivative's outline and pins
(`make fine_check_release`).

Open, and left as they are at the release: the block's density is left to
the chip for the rules that count the notch or the block's Activ (every
window inside the L passes; [runs/10_density.rst](runs/10_density.rst),
doc/integration.rst section 4). The drop order holds within a cycle only,
since words of earlier cycles are already packed (design review R7). The cell
count is above the estimate at every allowed table count (run 01; 37,221
cells at two tables in release 1.5). The clock tree of the block, the
kit-update ECO and revision B keeps release 1.1's plan, and the compact's
keeps its plan of release 1.3 (leaves at the libraries' slew aim), on which
the tree builder took inverter pairs for 531 of its 1,173 cells in release
1.5 (run 29); the fine-zone derivative's leaves of 8 at a 150 ps aim took
1,155 buffers and 1.06 mW less clock power than the compact's (run 26).

Known weaknesses: the sign-off's mutant draw leaves mutant 93 (an event
counter's gate held open, which only costs power) a survivor at every level,
because a bench that the sign-off runs may use the ports alone; the gate
watch, an own check outside the sign-off, catches it (`make gate_sim_bad`). At
the release runs of revision B and of both derivatives the locked bench's
copy alone also leaves the mutant that makes a write to any counter clear
PARITY_COUNT (mutant 9 of their draw, 8 at the fine-zone derivative in
release 1.5), which the gating bench catches; the locked bench takes no new
test (runs 22, 25 and 31). `scan_en` to the gates' test
enables is not timed in either mode (design review G12). The ECO's repair
reads its own extraction with the sign-off's corner factors (1.12 and
0.88), not the sign-off's corner parasitics. The density script matched the
deck's figures on the windows compared, not on every window. The timing
models leave out the constraints' `-through` and `-to` exceptions, and the
shift mode is not modelled. The revision B bench times its accesses from
the ports alone: the cycle of a wrap is found by probing, a clear in the
wrap's cycle gives the same count whether the counter wraps or saturates
(the read case tells them apart), and the extra runs count only in the
sign-off's coverage and mutants. The gating bench drives the core reset only from its first falling clock
edge, so in the simulator's four states the block's assertions fail at the
first rising edges while its checks pass; the sign-off runs it in two
states, and `make fine_zone_bad` reads the bench's verdict line. The
compact derivative's worst setup path (the sequencer's tag to an
encoder's lookup, +0.191 ns in release 1.5) would miss by 0.276 ns with a
further 10% on wire capacitance, the thinnest margin of the five levels;
a `sg13g2_nand4_1` and a `sg13g2_nor3_1` of the lookup drive long wires
with a 1.56 ns slew, and the compact's settings have no slew margin such as
the fine-zone derivative's (runs 29 and 30). Neither the placement nor the
RTL change that would shorten the path was made (run 26, section 5). The
flow's own view of that path is about 0.7 ns kinder than sign-off's.
Release 1.5's layouts ran from synthesis to GDS without a stop at global
route, since the flows' settings were those of release 1.4 (revision B's
variant takes the block's); they were judged by the sign-off's slack checks
on the final layouts (run 29). The sign-off's power figure gives the derivative's SRAMs
0.01 mW over the workload run; at one read per lane and cycle their
Liberty read energy gives about 25.4 mW, an estimate the integration notes
give the chip, and the gap at the run's own activity was not analysed
(design review E1). Software of release 1.2 that loads the window tables
on the fine-zone derivative writes wrong lanes without error; it must read
ID first (design review E3). The derivatives' run records 23 and 26 were
written after their layouts were routed; each layout was judged at global
route from the router's summary before detailed routing. The sign-off
command's `utilisation_pct` takes the core's height from its rows
(compact 58.1%, fine-zone 49.4%), where the project's floorplan check
measures the L-shaped core. Run record 24 said that six pieces of the
compact's grid were left in release 1.3's layout; the grid check finds
none in it, since the grid tool rebuilt the grid after its warnings (run
26, section 8).

## Build and test

The test command, which CI runs:

    make ci

It checks first that every tool it calls is installed, then runs `signoff run
signoff/stubcomp.toml --only lock,design,bench,coverage,mutants`, then the flow
through placement (`make ci-flow`): synthesis, floorplan, placement, the
placed-design checks with their failing cases, the floorplan check with its
failing case, equivalence of the placed netlist with the RTL, and early
sign-off on the placed DEF; then the scan shift and four-state simulations of
the placed netlist and the hold-share check, each with its failing case, and
the scan trace's failing case of a spare flop in use; then the ECO's part (`make ci-eco`): the kit update files, the early sign-off
of `stubcomp_eco` on the placed DEF, and the banned-cell check failing on it;
then revision B's part (`make ci-revision`): its patched sources, their
synthesis and placement in the block's floorplan, the floorplan check,
equivalence of its placed netlist with revision B's RTL, the early sign-off
of `stubcomp_metal` on the placed DEF, the banned-cell check on it, and the
locked bench's copy on the patched RTL; then the compact derivative's
part (`make ci-compact`): its synthesis and placement, its grid check,
floorplan check (outline, aspect, notch and utilization) and pin-order
check, each with its failing case, equivalence of its placed netlist with
revision B's RTL, its early sign-off on the placed DEF and the banned-cell
check on it; and last the fine-zone derivative's part (`make ci-fine`):
the same on its own sources and settings, with the block's outline and
release 1.0's pin table. The block's part also runs the grid check with its
failing case. It takes about seven minutes (7 min 1 s on a clean checkout
of 24eca04), the gate watch (`make gate_sim`) and its failing case among
the own simulations. `make signoff` rebuilds the block, its kit-update ECO,
revision B and both derivatives to GDS, runs the whole sign-off of the five
levels side by side, the own checks on each final layout and the
integration views of each, and prints each verdict (4 hours and 7 minutes in run 30
at two threads a level, most of it the kit's DRC deck, whose latch-up
rules run on one core); give it `SIGNOFF_ARGS="--record -j 2"`, since the
options go to every run and five runs at three threads each ran out of the
machine's 47 GB (run 27). Run 30 also had 24 GB of swap, of which it used
up to 8 GB. With
`--record` it then compares every recorded figure of each level with
`runs/signoff.csv` (`scripts/record_check.py`), and records again, one
level at a time, a level whose rows another run overwrote. The release runs
are then `signoff run signoff/<level>.toml --release` for `stubcomp`,
`stubcomp_eco`, `stubcomp_metal`, `stubcomp_compact` and `stubcomp_fine`,
on the build that `make signoff` left; they compare the figures with
`runs/signoff.csv` and leave out the deck's extra rules (run 31 for release
1.5). The flow targets must not be
called with `make -j`, which lets the stages of the stock flow overlap.
Other targets:

| Target | Result |
|---|---|
| `make bench` | the testbench alone |
| `make synth`, `make floorplan`, `make place` | the flow stages, under `build/flow` |
| `make picture`, `make pin_table` | layout picture and pin order |
| `make check_floorplan`, `make check_placed` | floorplan and placed-design checks |
| `make equiv`, `make early` | equivalence and early sign-off |
| `make cts`, `make route`, `make gds` | clock tree, routing, final layout and GDS |
| `make clock_report`, `make scan_sim`, `make xsim`, `make hold_share` | own checks |
| `make gate_sim`, `make gate_sim_bad` | the locked bench under the gate watch, which compares every clock gate's enable with its rule, and its failing case |
| `make check_release`, `make check_release_bad` | outline, pins and SRAM placement against release 1.0's, and the pin table against `doc/pin_order.rst`; the failing case |
| `make outline_estimate` | the outline that `scripts/outline.py` would size for the current RTL (the flow keeps release 1.0's, `flow/outline.mk`) |
| `make scan_sim`, `make xsim`, `make xsim_netlist` | scan shift through every chain, four-state reset run of the RTL and of a netlist ([tools/README.rst](tools/README.rst)) |
| `make hold_share` | share of cell area in hold buffers, from the DEF or netlist in `HOLD_DESIGN` |
| `make handoff`, `make handoff_bad` | integration views of the final layout in `build/handoff` (GDS, LEF, netlists, Liberty and SPEF for three corners, SDC for both modes), checked against each other, and the check's failing cases |
| `make worst_paths` | worst setup and hold paths of the routed block, with the parasitics of a sign-off run (`WORST_RUN`) |
| `make eco_kit` | the kit update in `build/eco/kit`: banned cells found by function, RC and extraction rules with Metal2 to Metal5 capacitance 10% higher |
| `make eco_route`, `make eco_gds` (`make eco`) | the ECO on the frozen final database, as the flow variant `eco` |
| `make banned_cells`, `make banned_cells_bad` | no banned instance in the ECO's netlist and DEF; the frozen block must fail |
| `make clock_report_eco`, `make handoff_eco`, `make handoff_eco_bad` | the ECO's clock report and views, held to the frozen block's abstract, and the failing case |
| `make scan_trace_spare_bad` | the scan trace must fail on a spare flop whose clock tie has become a buffer |
| `make picture_spares` | the SRAMs and the spare cells alone, from the final layout |
| `make metal_sources` | revision B's patched copies of the RTL, model and benches in `build/metal/src` |
| `make revision_synth` to `make revision_gds` | revision B's flow stages in the block's floorplan, as the flow variant `revision` under `build/revision` |
| `make revision_check_grid`, `make revision_check_floorplan`, `make revision_feeds` | revision B's grid, floorplan (`REVISION_DEF`, the placed DEF by default), and feed points against the block's committed ones |
| `make revision_clock_report`, `make revision_hold_share`, `make revision_banned_cells`, `make revision_handoff`, `make revision_check_release`, `make revision_worst_paths` | revision B's own checks and views (in `build/handoff_metal`), its abstract and pin table against release 1.0's, and its worst paths |
| `make compact_synth` to `make compact_gds`, `make compact_picture_route`, `make compact_picture_congestion` | the compact derivative's flow stages and pictures, its overflow map among them, as the flow variant `compact` under `build/compact` |
| `make compact_check_floorplan`, `make compact_check_floorplan_bad` | the derivative's floorplan check with its outline bounds (`COMPACT_DEF`, the placed DEF by default), and its failing case |
| `make compact_pin_order`, `make compact_pin_order_bad` | the derivative's pin table against `doc/pin_order_compact.rst` and its order along each edge against `doc/pin_order.rst`, and the failing case |
| `make compact_clock_report`, `make compact_hold_share`, `make compact_banned_cells`, `make compact_handoff`, `make compact_worst_paths` | the derivative's own checks, views and worst paths |
| `make check_grid`, `make check_grid_bad`, `make compact_check_grid`, `make fine_check_grid` | every supply net in one piece on the grid stage's layout, and the failing case of a strap without vias |
| `make path_stages`, `make compact_path_stages`, `make fine_path_stages` | the worst paths taken apart stage by stage, with the parasitics of a sign-off run |
| `make fine_sources` | the fine-zone derivative's sources: revision B's patch, then `eco/fine.patch`, in `build/fine/src` |
| `make fine_synth` to `make fine_gds`, `make fine_picture_route`, `make fine_picture_congestion` | the fine-zone derivative's flow stages and pictures, as the flow variant `fine` under `build/fine` |
| `make fine_check_floorplan`, `make fine_pin_order`, `make fine_check_release` and their `_bad` cases | its floorplan check, its pin table against `doc/pin_order.rst`, and its abstract's outline and pins against release 1.0's with the SRAMs left out |
| `make fine_zone_bad` | the gating bench's `fine_zone` run on the derivative's RTL, and its failure with a window address bit dropped or swapped |
| `make fine_clock_report`, `make fine_hold_share`, `make fine_banned_cells`, `make fine_handoff`, `make fine_worst_paths` | the fine-zone derivative's own checks, views and worst paths |

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files, and a stage reruns only when the content of its inputs changes.

## Tools

The machine's `signoff` command is the project's sign-off and is needed to run
the bench and every check; only its SIGNOFF PASS counts as signed off. The
synthesis, layout, simulation and equivalence tools, their versions and which
step each runs are listed in [tools/README.rst](tools/README.rst). The flow is
OpenROAD-flow-scripts with the project's own hooks in `flow/`, on the IHP SG13G2
kit in `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model and frame decoder |
| `tb/` | self-checking testbench, locked as in release 1.0 |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | flow settings and hooks, make targets |
| `eco/` | kit update, ECO stage and banned-cell check; revision B's patch and the patched sources; the fine-zone derivative's patch; revision B's metal-only stage of releases 1.2 to 1.4 (`eco/metal.mk`, not included in the build) |
| `tools/` | everything that names the tools |
| `scripts/` | own checks and generators |
| `signoff/` | sign-off configurations of the five levels and the locked limits |
| `doc/` | specification, interface, design review, pin order of the block and of the derivative |
| `runs/` | run table and run records |
| `tests/` | the extra bench, the gate watch (`tests/gating/`), release 1.0's interface (`tests/reference/`) and bad inputs that the own checks must fail on (`tests/cases/`) |
