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

![Routed layout, run 21](doc/images/stubcomp_route.png)

The picture is the routed layout of release 1.2, drawn by `make
picture_route` from the final database of run 21 (commit dbaa890; metal fill
is not drawn): the L-shaped core with the notch at the northeast for the
link serializer, the two SRAM rows facing the band between them, stub pins
on the west edge, frame pins on the notch's inner edges, and the register
port, clocks and scan on the south edge. The 50 spare-cell clusters are
drawn alone in [runs/20_spares_revision_b.rst](runs/20_spares_revision_b.rst).
The kit-update ECO's layout differs from it only in the ECO's swapped and
added cells and their wires, and revision B's only in metal and vias. The
compact derivative of release 1.3 is drawn beside release 1.2's in
[runs/24_signoff.rst](runs/24_signoff.rst), from the working build of run
23, whose final DEF equals run 24's (commit a9278c7).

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

| Release | Commit | Sign-off | Power, `stubcomp` / `stubcomp_eco` / `stubcomp_metal` |
|---|---|---|---|
| 1.0 | 6d4d5c7 | runs 14 and 15 ([14](runs/14_signoff.rst), [15](runs/15_release.rst)) | 34.0 / 34.3 mW |
| 1.1 | 8122726 | runs 17, 18 and 19 ([17](runs/17_signoff.rst), [18](runs/18_signoff.rst), [19](runs/19_release.rst)) | 23.25 / 23.46 mW |
| 1.2 and revision B | dbaa890 | runs 21 and 22 ([21](runs/21_signoff.rst), [22](runs/22_release.rst)) | 22.99 / 23.19 / 23.20 mW |
| 1.3, with `stubcomp_compact` | a9278c7 | runs 24 and 25 ([24](runs/24_signoff.rst), [25](runs/25_release.rst)) | 22.99 / 23.19 / 23.20 mW, `stubcomp_compact` 23.04 mW |

At each commit `make signoff` from a clean checkout printed SIGNOFF PASS
for every level, and `signoff run --release` then passed on each. The
records of a release are in the commits after it. An older release rebuilds
from its own commit in a working tree of its own, beside this one, and
without `--record`, so that its own recorded figures are the ones compared:

    git worktree add ../stubcomp-1.2 dbaa890 && cd ../stubcomp-1.2
    make signoff NUM_CORES=4 SIGNOFF_ARGS="-j 4"

Release 1.2 has three levels. Releases 1.1 (8122726) and 1.0 (6d4d5c7)
rebuild the same way, each with two levels; at release 1.0's commit the
outline is sized from the synthesis report, which gives release 1.0's
outline for its RTL. At release 1.3's commit the three levels of release 1.2
build the same final DEFs, byte for byte, as run 21 did at dbaa890 (run 24),
so release 1.2's layouts also rebuild from release 1.3.

## Status

**Release 1.3 is commit a9278c7.** All four levels are **signed off** there
(run 24, one `make signoff` from a clean checkout, SIGNOFF PASS at each
level, the kit's DRC deck with its extra rules run to the end), and the
release runs of all four passed (run 25). The figures below come from run
24. At that commit the block, its kit-update ECO and revision B built the
same final DEFs, byte for byte, as at release 1.2 (run 21), so their
figures are release 1.2's.

- `stubcomp`, the block: RTL of release 1.1, unchanged, with the spare
  cells added by the flow after global placement (`flow/spare_cells.tcl`,
  run 20).
- `stubcomp_eco`, the kit's yield update taken by an ECO on the block's
  routed database: no banned cell is left, the spares included, and the
  outline, pins and macro placement are the block's.
- `stubcomp_metal`, revision B: the patch `eco/revision_b.patch` applied to
  copies of the RTL, model and benches, mapped by `eco/metal_map.py` onto 15
  tied pins and 14 spare gates of the kit-update ECO's database, and routed
  by `eco/metal.tcl`. No cell is added, moved or resized; the sign-off's
  frozen check held its base layers to the kit-update ECO's layout.
- `stubcomp_compact`, the compact derivative: revision B's patched RTL
  synthesized with the kit update's banned cells barred and laid out as
  the flow variant `compact` (`flow/compact.mk`, `flow/compact_config.mk`)
  in a 1.92:1 outline of 2,295,655 um2 with the block's notch, the SRAMs at
  a pitch of 285.12 um, clock gates placed at their registers and the tree's
  sink clusters set from the gated groups (run 23).

The targets below are the locked limits, the same for every level, and the
power goal of release 1.1, which every sign-off configuration carries. The
derivative adds its own bounding-box goal, and its utilization target is
about 65% (specification, section 10.1).

| Target | Limit | stubcomp 1.2 | stubcomp_eco 1.2 | stubcomp_metal (revision B) | stubcomp_compact 1.3 |
|---|---|---|---|---|---|
| Core clock, setup at the slow corner (1.08 V, 125 C) | 120 MHz, WNS >= 0 | +1.170 ns, TNS 0 | +0.817 ns, TNS 0 | +0.618 ns, TNS 0 | +0.347 ns, TNS 0 |
| Hold, fast corner | >= 0 | +0.062 ns | +0.072 ns | +0.072 ns | +0.060 ns |
| Power, `workload` run, typical corner (goal of release 1.1) | at most 25.5 mW | 22.99 mW | 23.19 mW | 23.20 mW | 23.04 mW |
| Port registers near the mean arrival | within 300 ps | 0.063 ns (slow, 163 clk port registers) | 0.068 ns | 0.072 ns | 0.089 ns |
| Full scan, clock gate per lane | every flop | 9 chains, 5,375 flops, shift simulation passes; 138 gates open in shift; 50 unused spare flops on no chain | the same | the same | 9 chains, 5,375 flops, shift passes; 39 unused spare flops on no chain |
| Throughput | 24 stubs per crossing | 24 (bench `workload`) | 24 | 24 | 24 |
| First frame word after last stub | <= 14 cycles | 11 | 11 | 11 | 11 |
| Cells | about 33,000 (estimate) | 37,149 synthesized with NUM_TABLES = 2 | the same netlist | 36,969 (patched RTL) | 36,959 (patched RTL, banned cells barred) |
| Outline | 2,834,200 um2 at most; the derivative 2,300,000 um2, 1.5:1 to 2.0:1, notch 968.64 x 570.78 um | 2185.92 x 1296.54 um, release 1.0's | the same | the same | 2101.44 x 1092.42 um, 2,295,655 um2, 1.92:1, the same notch |
| Utilization | 50%; the derivative about 65% | 49.3% of the L-shaped core | 49.4% | 49.4% | 64.8% of the L-shaped core (1,673,548 um2) |
| Signal layers | Metal1 to Metal5 | nothing above Metal5 | nothing above Metal5 | nothing above Metal5 | nothing above Metal5 |
| Static IR drop | 3% per rail | 0.057% (VDD), 0.055% (VSS) | 0.058% (VDD), 0.057% (VSS) | 0.058% (VDD), 0.057% (VSS) | 0.061% (VDD), 0.060% (VSS) |
| Hold buffers | < 8% of cell area | 0.64% | 0.63% | 0.63% | 0.59% |
| DRC, LVS | clean, no waiver | kit deck with extra rules clean; LVS clean | the same | the same | the same |
| Kit update | no banned cell, all targets | banned cells present (released kit) | none; outline, pins and placement kept | none; base layers of the kit-update ECO kept | none, from synthesis on; raised capacitance in the router's RC and extraction |

Closed: the specification with the clock gates, the power budget, the spare
cells, revision B and the compact derivative, the interface with revision
B's registers, and the design review record with the findings of releases
1.1 (G1 to G15), 1.2 (S1 to S11) and 1.3 (D1 to D7); the RTL at full size with NUM_TABLES set and its clock gates;
the reference model and the 12-run bench, locked as in release 1.0 (all
pass, coverage 100% of lines and branches, mutants within their bars); the
extra bench of release 1.1 (`tests/stubcomp_gating_tb.sv`, four runs) and
the gate watch (`make gate_sim`); revision B's patched copies of the model
and benches, with seven more runs that drive each counter across its wrap
and read the ID; the constraints of both modes; the flow from synthesis to
GDS with scan, spare cells, clock tree through the gates, routing, antenna
repair and fill; the kit-update ECO and revision B as stages of make; the
compact derivative from synthesis to GDS with its own floorplan, pin table
(`doc/pin_order_compact.rst`, the block's order along each edge), grid
offsets, clock tree settings and spare grid; the whole sign-off of the four
levels and their own checks (run 24) and the release runs (run 25); the
integration views of the four levels (`make handoff`, `make handoff_eco`,
`make handoff_metal`, `make compact_handoff`,
[doc/integration.rst](doc/integration.rst)); the outline, pins and SRAM
placement of the first three equal release 1.0's (`make check_release`).

Open, and left as they are at the release: the block's density is left to
the chip for the rules that count the notch or the block's Activ (every
window inside the L passes; [runs/10_density.rst](runs/10_density.rst),
doc/integration.rst section 4). The drop order holds within a cycle only,
since words of earlier cycles are already packed (design review R7). The cell
count is above the estimate at every allowed table count (run 01; 37,149
cells at two tables). Revision B changes Metal1 to Metal5 and Via1 to Via4;
only TopVia1 and TopMetal1 are held, since the router takes the upper
layers for the changed nets and no way tried kept it off them (run 20).
The clock tree of the first three levels keeps release 1.1's plan, with
1,193 buffers on this placement against 905 in release 1.0 (run 20); the
derivative's own plan gave 1,196 on its smaller core, where the first
attempt with the tree builder's default clusters gave 1,526 (run 23).

Known weaknesses: the sign-off's mutant draw leaves mutant 93 (an event
counter's gate held open, which only costs power) a survivor at every level,
because a bench that the sign-off runs may use the ports alone; the gate
watch, an own check outside the sign-off, catches it (`make gate_sim_bad`). At
the release runs of revision B and of the derivative the locked bench's
copy alone also leaves mutant 9 of their draw (a write to any counter clears
PARITY_COUNT), which the gating bench catches; the locked bench takes no new
test (runs 22 and 25).
`scan_en` to the gates' test enables is not timed in either mode (design
review G12). The ECO's repair reads its own extraction with the sign-off's
corner factors (1.12 and 0.88), not the sign-off's corner parasitics. The
density script matched the deck's figures on the windows compared, not on
every window. The timing models leave out the constraints' `-through` and
`-to` exceptions, and the shift mode is not modelled. The revision B bench
times its accesses from the ports alone: the cycle of a wrap is found by
probing, a clear in the wrap's cycle gives the same count whether the
counter wraps or saturates (the read case tells them apart), and the extra
runs count only in the sign-off's coverage and mutants. The mapping of
revision B rests on simulation of the register cones; the sign-off's
equivalence check proves the result. The frozen check of revision B counts one
added cell (`cells_added 1`, runs 20, 21 and 24) that the layout did not
add: the check's own dumps list the same 332,405 instances in the same
places, and the count matches one instance, `spare_07_tiehi`, which has
no pin connected in the kit-update ECO's netlist and is connected in
revision B's, where it gives a constant one (run 24). The derivative's setup margin
(+0.347 ns) is the smallest of the four levels: its code-table read path is
set by wire load, and the flow's repair aims 1.2 ns above zero in its own
view to cover the sign-off's derate and corner capacitance (run 23). The
sign-off command's `utilisation_pct` of the derivative (58.1%) takes the
core's height from its rows, which stop beside the north SRAMs; the
project's floorplan check measures the L-shaped core (64.8%). Its global
routing left 322 congested edges, none short of tracks, which the detailed
router cleared (run 23). Its grid has six pieces cut off from the rest of their net, in
the channels between SRAMs (one of VSS between the south SRAMs of columns 0
and 1, five of VDD between columns 1 and 2 and between 2 and 3): rails of
rows that hold no cell and TopMetal1 strap pieces, each of them a supply pin
that the chip's TopMetal2 can feed. They carry no current, the sign-off's
grid check accepts them since each has a port, and they are left as they
are; they are seen only as warnings of the power grid stage (PSM-9098).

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
then revision B's part (`make ci-metal`): its patched sources and their
synthesis, the early sign-off of `stubcomp_metal` on that netlist, and the
locked bench's copy on the patched RTL; and last the compact derivative's
part (`make ci-compact`): its synthesis and placement, its floorplan check
(outline, aspect, notch and utilization) and pin-order check, each with its
failing case, equivalence of its placed netlist with revision B's RTL, its
early sign-off on the placed DEF and the banned-cell check on it. It takes
about six and a half minutes (6 min 28 s on a clean checkout of a9278c7),
the gate watch (`make gate_sim`) and its failing case among the own
simulations. `make signoff` rebuilds the block, its kit-update ECO,
revision B and the compact derivative to GDS, runs the whole sign-off of
the four levels side by side, the own checks on each final layout and the
integration views of each, and prints each verdict (1 hour and 58 minutes in run 24,
most of it the kit's DRC deck, whose latch-up rules run on one core); give
it `SIGNOFF_ARGS="--record -j 3"`, since the options go to every run. With
`--record` it then compares every recorded figure of each level with
`runs/signoff.csv` (`scripts/record_check.py`), and records again, one
level at a time, a level whose rows another run overwrote. The release runs
are then `signoff run signoff/<level>.toml --release` for `stubcomp`,
`stubcomp_eco`, `stubcomp_metal` and `stubcomp_compact`, on the build that
`make signoff` left; they compare the figures with `runs/signoff.csv` and
leave out the deck's extra rules (run 25). The flow targets must not be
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
| `make metal_route`, `make metal_gds` (`make metal`) | revision B on the kit-update ECO's final database, as the flow variant `metal` |
| `make metal_map_bad` | the mapping must fail on a change that no tie or spare gate of the register's cone gives |
| `make mask_diff`, `make worst_paths_metal` | layers that revision B changed; its worst paths through the spare gates |
| `make clock_report_metal`, `make handoff_metal` | revision B's clock report and views, held to the block's abstract |
| `make compact_synth` to `make compact_gds`, `make compact_picture_route`, `make compact_picture_congestion` | the compact derivative's flow stages and pictures, its overflow map among them, as the flow variant `compact` under `build/compact` |
| `make compact_check_floorplan`, `make compact_check_floorplan_bad` | the derivative's floorplan check with its outline bounds (`COMPACT_DEF`, the placed DEF by default), and its failing case |
| `make compact_pin_order`, `make compact_pin_order_bad` | the derivative's pin table against `doc/pin_order_compact.rst` and its order along each edge against `doc/pin_order.rst`, and the failing case |
| `make compact_clock_report`, `make compact_hold_share`, `make compact_banned_cells`, `make compact_handoff`, `make compact_worst_paths` | the derivative's own checks, views and worst paths |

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
| `eco/` | kit update, ECO stage and banned-cell check; revision B's patch, mapping and metal-only stage |
| `tools/` | everything that names the tools |
| `scripts/` | own checks and generators |
| `signoff/` | sign-off configurations of the four levels and the locked limits |
| `doc/` | specification, interface, design review, pin order of the block and of the derivative |
| `runs/` | run table and run records |
| `tests/` | the extra bench, the gate watch (`tests/gating/`), release 1.0's interface (`tests/reference/`) and bad inputs that the own checks must fail on (`tests/cases/`) |
