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
added cells and their wires, and revision B's only in metal and vias.

## Releases

Each release is named by its commit. Release 1.1 is a drop-in replacement
for release 1.0: the outline, the pins and their order, the SRAM placement,
the port timing and the function are the same, and it adds clock gates to
cut the power (specification, section 2.5). Release 1.2 is a drop-in
replacement for release 1.1 in the same way, and adds 50 clusters of spare
cells to the base layers (specification, section 9.1). Revision B of release
1.2 is a metal-only ECO on the kit-update ECO's layout: the event counters
wrap instead of saturating and ID reads 0x5C22 (specification, section 9.3).

| Release | Commit | Sign-off | Power, `stubcomp` / `stubcomp_eco` / `stubcomp_metal` |
|---|---|---|---|
| 1.0 | 6d4d5c7 | runs 14 and 15 ([14](runs/14_signoff.rst), [15](runs/15_release.rst)) | 34.0 / 34.3 mW |
| 1.1 | 8122726 | runs 17, 18 and 19 ([17](runs/17_signoff.rst), [18](runs/18_signoff.rst), [19](runs/19_release.rst)) | 23.25 / 23.46 mW |
| 1.2 and revision B | dbaa890 | runs 21 and 22 ([21](runs/21_signoff.rst), [22](runs/22_release.rst)) | 22.99 / 23.19 / 23.20 mW |

At each commit `make signoff` from a clean checkout printed SIGNOFF PASS
for every level, and `signoff run --release` then passed on each. The
records of a release are in the commits after it. An older release rebuilds
from its own commit in a working tree of its own, beside this one, and
without `--record`, so that its own recorded figures are the ones compared:

    git worktree add ../stubcomp-1.1 8122726 && cd ../stubcomp-1.1
    make signoff NUM_CORES=4 SIGNOFF_ARGS="-j 6"

Release 1.0 rebuilds the same way from commit 6d4d5c7; at that commit the
outline is sized from the synthesis report, which gives release 1.0's
outline for its RTL. Both older releases have two levels.

## Status

**Release 1.2 is commit dbaa890.** All three levels are **signed off** there
(run 21, SIGNOFF PASS, the kit's DRC deck with its extra rules run to the
end), and the release runs of all three passed (run 22). The figures below
come from run 21.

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

The targets below are the locked limits, the same for every level, and the
power goal of release 1.1, which every sign-off configuration carries.

| Target | Limit | stubcomp 1.2 | stubcomp_eco 1.2 | stubcomp_metal (revision B) |
|---|---|---|---|---|
| Core clock, setup at the slow corner (1.08 V, 125 C) | 120 MHz, WNS >= 0 | +1.170 ns, TNS 0 | +0.817 ns, TNS 0 | +0.618 ns, TNS 0 |
| Hold, fast corner | >= 0 | +0.062 ns | +0.072 ns | +0.072 ns |
| Power, `workload` run, typical corner (goal of release 1.1) | at most 25.5 mW | 22.99 mW | 23.19 mW | 23.20 mW |
| Port registers near the mean arrival | within 300 ps | 0.063 ns (slow, 163 clk port registers) | 0.068 ns | 0.072 ns |
| Full scan, clock gate per lane | every flop | 9 chains, 5,375 flops, shift simulation passes; 138 gates open in shift; 50 unused spare flops on no chain | the same | the same |
| Throughput | 24 stubs per crossing | 24 (bench `workload`) | 24 | 24 |
| First frame word after last stub | <= 14 cycles | 11 | 11 | 11 |
| Cells | about 33,000 (estimate) | 37,149 synthesized with NUM_TABLES = 2 | the same netlist | 36,969 (patched RTL) |
| Outline | 2,834,200 um2 at most | 2185.92 x 1296.54 um, release 1.0's | the same | the same |
| Utilization | 50% | 49.3% of the L-shaped core | 49.4% | 49.4% |
| Signal layers | Metal1 to Metal5 | nothing above Metal5 | nothing above Metal5 | nothing above Metal5 |
| Static IR drop | 3% per rail | 0.057% (VDD), 0.055% (VSS) | 0.058% (VDD), 0.057% (VSS) | 0.058% (VDD), 0.057% (VSS) |
| Hold buffers | < 8% of cell area | 0.64% | 0.63% | 0.63% |
| DRC, LVS | clean, no waiver | kit deck with extra rules clean; LVS clean | the same | the same |
| Kit update | no banned cell, all targets | banned cells present (released kit) | none; outline, pins and placement kept | none; base layers of the kit-update ECO kept |

Closed: the specification with the clock gates, the power budget, the spare
cells and revision B, the interface with revision B's registers, and the
design review record with the findings of releases 1.1 (G1 to G15) and 1.2
(S1 to S11); the RTL at full size with NUM_TABLES set and its clock gates;
the reference model and the 12-run bench, locked as in release 1.0 (all
pass, coverage 100% of lines and branches, mutants within their bars); the
extra bench of release 1.1 (`tests/stubcomp_gating_tb.sv`, four runs) and
the gate watch (`make gate_sim`); revision B's patched copies of the model
and benches, with seven more runs that drive each counter across its wrap
and read the ID; the constraints of both modes; the flow from synthesis to
GDS with scan, spare cells, clock tree through the gates, routing, antenna
repair and fill; the kit-update ECO and revision B as stages of make; the
whole sign-off of the three levels and their own checks (run 21) and the
release runs (run 22); the integration views of the three levels (`make
handoff`, `make handoff_eco`, `make handoff_metal`,
[doc/integration.rst](doc/integration.rst)), whose outline, pins and SRAM
placement equal release 1.0's (`make check_release`).

Open, and left as they are at the release: the block's density is left to
the chip for the rules that count the notch or the block's Activ (every
window inside the L passes; [runs/10_density.rst](runs/10_density.rst),
doc/integration.rst section 4). The drop order holds within a cycle only,
since words of earlier cycles are already packed (design review R7). The cell
count is above the estimate at every allowed table count (run 01; 37,149
cells at two tables). Revision B changes Metal1 to Metal5 and Via1 to Via4;
only TopVia1 and TopMetal1 are held, since the router takes the upper
layers for the changed nets and no way tried kept it off them (run 20).
The clock tree keeps release 1.1's plan, with 1,193 buffers on this
placement against 905 in release 1.0 (run 20).

Known weaknesses: the sign-off's mutant draw leaves mutant 93 (an event
counter's gate held open, which only costs power) a survivor at every level,
because a bench that the sign-off runs may use the ports alone; the gate
watch, an own check outside the sign-off, catches it (`make gate_sim_bad`). At
revision B's release run the locked bench's copy alone also leaves mutant 9
of that level's draw (a write to any counter clears PARITY_COUNT), which the
gating bench catches; the locked bench takes no new test (run 22).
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
equivalence check proves the result. The frozen check of revision B counts
one added cell although its netlists list the same instances and its base
layers show no change (run 20).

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
and last revision B's part (`make ci-metal`): its patched sources and their
synthesis, the early sign-off of `stubcomp_metal` on that netlist, and the
locked bench's copy on the patched RTL. It takes about six minutes, the gate
watch (`make gate_sim`) and its failing case among the own simulations.
`make signoff` rebuilds the block, its kit-update ECO and revision B to GDS,
runs the whole sign-off of the three levels side by side, the own checks on
each final layout and the integration views of each, and prints each
verdict (1 hour and 47 minutes in run 21, most of it the kit's DRC deck, whose latch-up
rules run on one core); give it `SIGNOFF_ARGS="--record -j 4"`, since the
options go to every run. With `--record` it then compares every recorded
figure of each level with `runs/signoff.csv` (`scripts/record_check.py`),
and records again, one level at a time, a level whose rows another run
overwrote. The release runs are then `signoff run signoff/<level>.toml
--release` for `stubcomp`, `stubcomp_eco` and `stubcomp_metal`, on the
build that `make signoff` left; they compare the figures with
`runs/signoff.csv` and leave out the deck's extra rules (run 22). The flow
targets must not be called with `make -j`, which lets the stages of the
stock flow overlap.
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
| `signoff/` | sign-off configurations of the three levels and the locked limits |
| `doc/` | specification, interface, design review, pin order |
| `runs/` | run table and run records |
| `tests/` | the extra bench, the gate watch (`tests/gating/`), release 1.0's interface (`tests/reference/`) and bad inputs that the own checks must fail on (`tests/cases/`) |
