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

![Routed layout, run 08](doc/images/stubcomp_route.png)

The picture is the routed layout of run 08 (commit aa0d126): the L-shaped core
with the notch at the northeast for the link serializer, the two SRAM rows facing
the band between them, stub pins on the west edge, frame pins on the notch's
inner edges, and the register port, clocks and scan on the south edge.

## Status

The block is **not signed off** yet: no whole run has printed SIGNOFF PASS.
The RTL is frozen at commit 0b3a3e9 ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).
The whole sign-off was run on the routed layout at commit aa0d126 (run 08,
[runs/08_signoff.rst](runs/08_signoff.rst)): every check passed, the kit's DRC
deck with its extra rules found no violation, and the own checks passed. Its
verdict was SIGNOFF FAIL only because the pending list still held the `drc`
row written when the deck of run 06 had not finished; the row is removed and
the list is empty. A whole run at the current commit, which takes over three
hours because of the deck, has not been made. The figures below come from
run 08 unless a row names another source.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at the slow corner (1.08 V, 125 C) | 120 MHz, WNS >= 0 | +0.745 ns, TNS 0, func; shift +5.90 ns | run 08, `slack` |
| Hold, fast corner | >= 0 | +0.061 ns, func and shift | run 08, `slack` |
| Register-port clock | 10 MHz, asynchronous | crossings listed and bounded | run 08, `crossings`, `constrained` |
| Setup / hold uncertainty | 250 ps / 50 ps | in the constraints of both modes | run 08, `sdc` |
| Port delays | stubs 3.75 ns, frames 2.9 ns, register port 50 ns | met from the mean clock arrival | run 08, `sdc`, `slack` |
| Port registers near the mean arrival | within 300 ps | stub 0.05, frame 0.02, register 0.01 ns (slow) | run 08, `clocks`, clock report |
| Modes | func and scan shift at 25 MHz | both timed at every corner | run 08, `corners` |
| Full scan, clock gate per lane | every flop | 9 chains, 5,375 flops, shift simulation passes | run 08, scan simulation |
| Throughput | 24 stubs per crossing | 24 | bench `workload` |
| First frame word after last stub | <= 14 cycles | 11 | bench `workload` |
| Table for crossing n+1 counts words up to n-1 | exact | checked in every frame | bench `budget` |
| Cells | about 33,000 (estimate) | 40,022 with NUM_TABLES = 2 | run 01 |
| Utilization at RTL freeze | 50% | 49.7% of the L-shaped core | run 08, floorplan check |
| Signal layers | Metal1 to Metal5 | nothing above Metal5 | run 08, `routing` |
| Grid | Metal5 and TopMetal1 | Metal1 rails, Metal5 and TopMetal1 straps | run 08, `grid` |
| Static IR drop | 3% per rail | 0.064% (0.77 mV) on the worse rail at 34.0 mW | run 08, `ir`, `power` |
| Hold buffers | < 8% of cell area | 0.62% | run 08, hold share |
| DRC, LVS | clean, no waiver | 0 markers from all 862 rules of the kit deck, extra rules included; LVS clean | run 08, `drc`, `lvs` |
| Kit update ECO | no banned cell, all targets | not started | |

Closed: the specification, interface and design review table; the RTL at full
size with NUM_TABLES set, frozen; the reference model and the 12-run bench (all
pass, coverage 100% of lines and branches, mutants 30 of 30 and 20 of 20); the
constraints of both modes; the flow from synthesis to GDS with scan, clock tree,
routing, antenna repair and fill; every sign-off check in run 08, DRC with the
extra rules included; the own checks (utilization, hold share, clock report,
scan shift and four-state simulations); the integration views of the frozen
block (`make handoff`, [doc/integration.rst](doc/integration.rst)).

Open: SIGNOFF PASS from a whole run at the current commit; the kit update ECO
and its views. The block's density is open: the kit's density rules, which the
sign-off configuration does not run, fail on the final layout (Activ 29.5% and
Metal2 34.9% of the L against 35%, no Activ fill, TopMetal2 left to the chip;
[runs/09_density.rst](runs/09_density.rst)). The drop order holds within a cycle
only, since words of earlier cycles are already packed (design review R7). The
cell count is above the estimate at every allowed table count (run 01).

## Build and test

The test command, which CI runs:

    make ci

It runs `signoff run signoff/stubcomp.toml --only lock,design,bench,coverage,mutants`,
then the flow through placement (`make ci-flow`): synthesis, floorplan,
placement, the placed-design checks with their failing cases, the floorplan
check with its failing case, equivalence of the placed netlist with the RTL, and
early sign-off on the placed DEF; then the scan shift and four-state simulations
of the placed netlist and the hold-share check, each with its failing case. It
takes about five minutes. `make signoff` rebuilds the block to GDS, runs the
whole sign-off and the own checks on the final layout, writes the integration
views, and prints each verdict (about 30 minutes, plus three hours for the
kit's DRC deck, whose latch-up rules run on one core). The flow targets must
not be called with `make -j`, which lets the stages of the stock flow overlap.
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
| `make handoff`, `make handoff_bad` | integration views of the final layout in `build/handoff` (GDS, LEF, netlists, Liberty and SPEF for three corners, SDC for both modes), checked against each other, and the check's failing case |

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
| `tools/` | everything that names the tools |
| `scripts/` | own checks and generators |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, pin order |
| `runs/` | run table and run records |
| `tests/cases/` | bad inputs that the own checks must fail on |
