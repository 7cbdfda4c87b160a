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

![Routed layout, run 18](doc/images/stubcomp_route.png)

The picture is the routed layout of release 1.1, drawn by `make
picture_route` from the final database of run 18 (commit 8122726; metal fill
is not drawn): the L-shaped core with the notch at the northeast for the
link serializer, the two SRAM rows facing the band between them, stub pins
on the west edge, frame pins on the notch's inner edges, and the register
port, clocks and scan on the south edge. The ECO level's layout differs
from it only in the ECO's swapped and added cells and their wires.

## Releases

Each release is named by its commit. Release 1.1 is a drop-in replacement
for release 1.0: the outline, the pins and their order, the SRAM placement,
the port timing and the function are the same, and it adds clock gates to
cut the power (specification, section 2.5).

| Release | Commit | Sign-off | Power, `stubcomp` / `stubcomp_eco` |
|---|---|---|---|
| 1.0 | 6d4d5c7 | runs 14 and 15 ([14](runs/14_signoff.rst), [15](runs/15_release.rst)) | 34.0 / 34.3 mW |
| 1.1 | 8122726 | runs 17, 18 and 19 ([17](runs/17_signoff.rst), [18](runs/18_signoff.rst), [19](runs/19_release.rst)) | 23.25 / 23.46 mW |

At each commit `make signoff` from a clean checkout printed SIGNOFF PASS
for both levels, and `signoff run --release` then passed on both. Release
1.1 was signed off twice, since the build of run 17 was lost with its
machine before the release runs: run 18 repeated it at the same commit with
the same figures, and run 19 is the release runs on its build. The records
of a release are in the commits after it. Release 1.0 rebuilds from its own
commit in a working tree of its own, beside this one, and without
`--record`, so that its own recorded figures are the ones compared:

    git worktree add ../stubcomp-1.0 6d4d5c7 && cd ../stubcomp-1.0
    make signoff NUM_CORES=4 SIGNOFF_ARGS="-j 6"

At that commit the outline is sized from the synthesis report, which gives
release 1.0's outline for its RTL.
Release 1.1 rebuilds the same way from commit 8122726, with its figures
compared against its own `runs/signoff.csv`.

## Status

**Release 1.1 is commit 8122726.** Both levels are **signed off** there
(runs 17 and 18, SIGNOFF PASS, the kit's DRC deck with its extra rules run
to the end), and the release runs of both passed (run 19). The figures
below come from run 18, which equal run 17's.

- `stubcomp`, the block: RTL of release 1.1 frozen at commit dc100a3, the
  outline held at release 1.0's from commit ce45817
  ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). The gates and their power
  are in [runs/16_gating.rst](runs/16_gating.rst).
- `stubcomp_eco`, the kit's yield update taken by an ECO on the block's
  routed database: no banned cell is left, and the outline, pins and macro
  placement are the block's. Its repair now uses no margin of its own and
  added one hold buffer (run 16).

The targets below are the locked limits, the same for both levels, and the
power goal of release 1.1, which both sign-off configurations carry.

| Target | Limit | stubcomp 1.1 (run 18) | stubcomp_eco 1.1 (run 18) |
|---|---|---|---|
| Core clock, setup at the slow corner (1.08 V, 125 C) | 120 MHz, WNS >= 0 | +0.943 ns, TNS 0 | +0.632 ns, TNS 0 |
| Hold, fast corner | >= 0 | +0.047 ns | +0.050 ns |
| Power, `workload` run, typical corner (goal of release 1.1) | at most 25.5 mW | 23.25 mW (1.0: 34.01) | 23.46 mW (1.0: 34.27) |
| Port registers near the mean arrival | within 300 ps | stub 0.064 ns (slow) | stub 0.067 ns (slow) |
| Full scan, clock gate per lane | every flop | 9 chains, 5,375 flops, shift simulation passes; 138 gates open in shift | the same |
| Throughput | 24 stubs per crossing | 24 (bench `workload`) | 24 |
| First frame word after last stub | <= 14 cycles | 11 | 11 |
| Cells | about 33,000 (estimate) | 37,149 synthesized with NUM_TABLES = 2 | the same netlist |
| Outline | 2,834,200 um2 at most | 2185.92 x 1296.54 um, release 1.0's | the same |
| Utilization | 50% | 49.0% of the L-shaped core | 49.1% |
| Signal layers | Metal1 to Metal5 | nothing above Metal5 | nothing above Metal5 |
| Static IR drop | 3% per rail | 0.053% (VSS), 0.047% (VDD) | 0.053% (VSS), 0.048% (VDD) |
| Hold buffers | < 8% of cell area | 0.60% | 0.59% |
| DRC, LVS | clean, no waiver | kit deck with extra rules clean; LVS clean | the same |
| Kit update | no banned cell, all targets | banned cells present (released kit) | none; outline, pins and placement kept |

Closed: the specification with the clock gates and the power budget, the
interface and the design review record with the findings of release 1.1
(G1 to G15); the RTL at full size with NUM_TABLES set and its clock gates;
the reference model and the 12-run bench, locked as in release 1.0 (all
pass, coverage 100% of lines and branches, mutants within their bars); the
extra bench of release 1.1 (`tests/stubcomp_gating_tb.sv`, four runs) and
the gate watch (`make gate_sim`); the constraints of both modes; the flow
from synthesis to GDS with scan, clock tree through the gates, routing,
antenna repair and fill; the whole sign-off of both levels and their own
checks (runs 17 and 18) and the release runs (run 19); the ECO as a stage of make; the
integration views of both levels (`make handoff`, `make handoff_eco`,
[doc/integration.rst](doc/integration.rst)), whose outline, pins and SRAM
placement equal release 1.0's (`make check_release`).

Open, and left as they are at the release: the block's density is left to
the chip for the rules that count the notch or the block's Activ (every
window inside the L passes; [runs/10_density.rst](runs/10_density.rst),
doc/integration.rst section 4). The drop order holds within a cycle only,
since words of earlier cycles are already packed (design review R7). The cell
count is above the estimate at every allowed table count (run 01; 37,149
cells at two tables in release 1.1).

Known weaknesses: the sign-off's mutant draw leaves mutant 93 (an event
counter's gate held open, which only costs power) a survivor, because a
bench that the sign-off runs may use the ports alone; the gate watch, an own
check outside the sign-off, catches it (`make gate_sim_bad`). `scan_en` to
the gates' test enables is not timed in either mode (design review G12).
The clock tree has 1,537 buffers against 905 in release 1.0, since the tree
builder balances the ungated branches against the gated ones (run 16). The
ECO's repair reads its own extraction with the sign-off's corner factors
(1.12 and 0.88), not the sign-off's corner parasitics. The two sign-off runs
inside `make signoff` write `runs/signoff.csv` at their ends without a lock
between them. The density script matched the deck's figures on the windows
compared, not on every window. The timing models leave out the constraints'
`-through` and `-to` exceptions, and the shift mode is not modelled.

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
It takes about six minutes, the gate watch (`make gate_sim`) and its failing
case among the own simulations. `make signoff` rebuilds the block and its ECO to
GDS, runs the whole sign-off of both levels side by side, the own checks on
each final layout and the integration views of both, and prints each verdict
(1 hour and 22 minutes in run 18 and 3 hours and 24 minutes on the slower
machine of run 17, most of it the kit's DRC deck, whose latch-up rules run
on one core); give it
`SIGNOFF_ARGS="--record -j 6"`, since the options go to both runs. The
release runs are then `signoff run signoff/stubcomp.toml --release` and the
same for `signoff/stubcomp_eco.toml`, on the build that `make signoff` left;
they compare the figures with `runs/signoff.csv` and leave out the deck's
extra rules (run 19). The flow targets must not be called with `make -j`,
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
| `eco/` | kit update, ECO stage and banned-cell check |
| `tools/` | everything that names the tools |
| `scripts/` | own checks and generators |
| `signoff/` | sign-off configurations of both levels and the locked limits |
| `doc/` | specification, interface, design review, pin order |
| `runs/` | run table and run records |
| `tests/` | the extra bench, the gate watch (`tests/gating/`), release 1.0's interface (`tests/reference/`) and bad inputs that the own checks must fail on (`tests/cases/`) |
