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

![Routed layout, run 14](doc/images/stubcomp_route.png)

The picture is the routed layout of the frozen block, drawn by `make
picture_route` from the final database of run 14 (commit 6d4d5c7; metal fill
is not drawn): the L-shaped core with the notch at the northeast for the
link serializer, the two SRAM rows facing the band between them, stub pins
on the west edge, frame pins on the notch's inner edges, and the register
port, clocks and scan on the south edge. The ECO level's layout differs
from it only in the ECO's swapped and added cells and their wires.

## Status

**Release 1.0 is commit 6d4d5c7** (tag `v1.0`). At that commit one `make
signoff` from a clean checkout printed SIGNOFF PASS for both levels (run 14,
[runs/14_signoff.rst](runs/14_signoff.rst)), and `signoff run --release`
passed on both (run 15, [runs/15_release.rst](runs/15_release.rst)). The
figures below come from run 14.

- `stubcomp`, the frozen block: **signed off** (SIGNOFF PASS, 29 checks
  passed, the kit's DRC deck with its extra rules run to the end). The RTL is
  frozen at commit 0b3a3e9 and the layout at commit 0eed20b
  ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).
- `stubcomp_eco`, the kit's yield update taken by an ECO on the frozen
  block's routed database: **signed off** (SIGNOFF PASS, 30 checks passed,
  the frozen check among them). No banned cell is left, and the outline, pins
  and macro placement are the frozen block's. What the ECO changed is in
  [runs/12_eco.rst](runs/12_eco.rst).

The targets below are the locked limits, the same for both levels.

| Target | Limit | stubcomp (run 14) | stubcomp_eco (run 14) |
|---|---|---|---|
| Core clock, setup at the slow corner (1.08 V, 125 C) | 120 MHz, WNS >= 0 | +0.745 ns, TNS 0, func; shift +5.90 ns | +0.506 ns, TNS 0, func; shift +5.78 ns |
| Hold, fast corner | >= 0 | +0.061 ns, func and shift | +0.087 ns, func and shift |
| Register-port clock | 10 MHz, asynchronous | crossings listed and bounded | the same |
| Setup / hold uncertainty | 250 ps / 50 ps | in the constraints of both modes | the same constraints |
| Port delays | stubs 3.75 ns, frames 2.9 ns, register port 50 ns | met from the mean clock arrival | met |
| Port registers near the mean arrival | within 300 ps | stub 0.05, frame 0.02, register 0.01 ns (slow) | stub 0.04, frame 0.02, register 0.01 ns (slow) |
| Modes | func and scan shift at 25 MHz | both timed at every corner | both timed at every corner |
| Full scan, clock gate per lane | every flop | 9 chains, 5,375 flops, shift simulation passes | the same chains, shift simulation passes |
| Throughput | 24 stubs per crossing | 24 (bench `workload`) | 24 |
| First frame word after last stub | <= 14 cycles | 11 (bench `workload`) | 11 |
| Cells | about 33,000 (estimate) | 40,022 synthesized with NUM_TABLES = 2 (planned size derived in the specification, section 8.1) | the same netlist, 351 cells added in the layout |
| Outline | 2,834,200 um2 at most | 2185.92 x 1296.54 um, 2,834,133 um2 | the same outline |
| Utilization at RTL freeze | 50% | 49.7% of the L-shaped core | 49.8% |
| Signal layers | Metal1 to Metal5 | nothing above Metal5 | nothing above Metal5 |
| Static IR drop | 3% per rail | 0.064% (0.77 mV) at 34.0 mW | 0.066% (0.79 mV) at 34.3 mW |
| Hold buffers | < 8% of cell area | 0.62% | 0.70% |
| DRC, LVS | clean, no waiver | 0 markers, kit deck with extra rules; LVS clean | 0 markers, kit deck with extra rules; LVS clean |
| Kit update | no banned cell, all targets | 345 banned instances (released kit) | none; frozen outline, pins and placement kept |

Closed: the specification with the derived planned size, the interface and the
design review table; the RTL at full size with NUM_TABLES set, frozen; the
reference model and the 12-run bench (all pass, coverage 100% of lines and
branches, mutants 30 of 30 and 20 of 20); the constraints of both modes; the
flow from synthesis to GDS with scan, clock tree, routing, antenna repair and
fill; the whole sign-off of both levels and their own checks (run 14); the
release runs of both levels (run 15); the kit update by script and the ECO as
a stage of make, with its sign-off configuration, own checks and views; the
integration views of both levels (`make handoff`, `make handoff_eco`,
[doc/integration.rst](doc/integration.rst)).

Open, and left as they are at the release: the block's density is left to
the chip for the rules that count the notch or the block's Activ (every
window inside the L passes; [runs/10_density.rst](runs/10_density.rst),
doc/integration.rst section 4). The drop order holds within a cycle only,
since words of earlier cycles are already packed (design review R7). The cell
count is above the estimate at every allowed table count (run 01).

Known weaknesses: the ECO's repair reads its own extraction with the
sign-off's corner factors (1.12 and 0.88), not the sign-off's corner
parasitics; its hold margin of 0.05 ns padded 102 endpoints with 83 buffers
although none violated. The two sign-off runs inside `make signoff` write
`runs/signoff.csv` at their ends without a lock between them. The density
script matched the deck's figures on the windows compared, not on every
window. The timing models leave out the constraints' `-through` and `-to`
exceptions, and the shift mode is not modelled.

## Build and test

The test command, which CI runs:

    make ci

It checks first that every tool it calls is installed, then runs `signoff run
signoff/stubcomp.toml --only lock,design,bench,coverage,mutants`, then the flow
through placement (`make ci-flow`): synthesis, floorplan, placement, the
placed-design checks with their failing cases, the floorplan check with its
failing case, equivalence of the placed netlist with the RTL, and early
sign-off on the placed DEF; then the scan shift and four-state simulations of
the placed netlist and the hold-share check, each with its failing case; and
last the ECO's part (`make ci-eco`): the kit update files, the early sign-off
of `stubcomp_eco` on the placed DEF, and the banned-cell check failing on it.
It takes about six minutes. `make signoff` rebuilds the block and its ECO to
GDS, runs the whole sign-off of both levels side by side, the own checks on
each final layout and the integration views of both, and prints each verdict
(3 hours and 16 minutes in run 14, most of it the kit's DRC deck, whose
latch-up rules run on one core for about 170 minutes); give it
`SIGNOFF_ARGS="--record -j 6"`, since the options go to both runs. The
release runs are then `signoff run signoff/stubcomp.toml --release` and the
same for `signoff/stubcomp_eco.toml`, on the build that `make signoff` left;
they compare the figures with `runs/signoff.csv` and leave out the deck's
extra rules (run 15). The flow targets must not be called with `make -j`,
which lets the stages of the stock flow overlap.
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
| `make scan_sim`, `make xsim`, `make xsim_netlist` | scan shift through every chain, four-state reset run of the RTL and of a netlist ([tools/README.rst](tools/README.rst)) |
| `make hold_share` | share of cell area in hold buffers, from the DEF or netlist in `HOLD_DESIGN` |
| `make handoff`, `make handoff_bad` | integration views of the final layout in `build/handoff` (GDS, LEF, netlists, Liberty and SPEF for three corners, SDC for both modes), checked against each other, and the check's failing cases |
| `make worst_paths` | worst setup and hold paths of the routed block, with the parasitics of a sign-off run (`WORST_RUN`) |
| `make eco_kit` | the kit update in `build/eco/kit`: banned cells found by function, RC and extraction rules with Metal2 to Metal5 capacitance 10% higher |
| `make eco_route`, `make eco_gds` (`make eco`) | the ECO on the frozen final database, as the flow variant `eco` |
| `make banned_cells`, `make banned_cells_bad` | no banned instance in the ECO's netlist and DEF; the frozen block must fail |
| `make clock_report_eco`, `make handoff_eco`, `make handoff_eco_bad` | the ECO's clock report and views, held to the frozen block's abstract, and the failing case |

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
| `tb/` | self-checking testbench |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | flow settings and hooks, make targets |
| `eco/` | kit update, ECO stage and banned-cell check |
| `tools/` | everything that names the tools |
| `scripts/` | own checks and generators |
| `signoff/` | sign-off configurations of both levels and the locked limits |
| `doc/` | specification, interface, design review, pin order |
| `runs/` | run table and run records |
| `tests/cases/` | bad inputs that the own checks must fail on |
