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

![Placed layout, run 04](doc/images/stubcomp_place.png)

The picture is the detailed placement of run 04 (commit f61a1ab): the L-shaped
core with the notch at the northeast for the link serializer, the two SRAM rows
facing the band between them, stub pins on the west edge and the register port,
clocks and scan on the south edge.

## Status

The block is **not signed off**. The RTL, the testbench and the layout flow
through detailed placement are in place; the clock tree, routing and the whole
sign-off run have not been made yet, so no item of the final sign-off is
claimed. The figures below come from commit f61a1ab unless a row names another
run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 120 MHz, WNS >= 0 at sign-off | placed WNS +0.88 ns, TNS 0 (ideal clocks) | run 04 |
| Register-port clock | 10 MHz, asynchronous | constrained, crossings bounded | early sign-off, run 04 |
| Setup / hold uncertainty | 250 ps / 50 ps | in the constraints of both modes | early sign-off `sdc` |
| Port delays | stubs 3.75 ns, frames 2.9 ns, register port 50 ns | in the constraints; not yet timed on a routed layout | early sign-off `sdc` |
| Hold, fast corner | >= 0 | -0.34 ns before the clock tree, not repaired yet | run 04 |
| Throughput | 24 stubs per crossing | 24 | bench `workload` |
| First frame word after last stub | <= 14 cycles | 11 | bench `workload` |
| Table for crossing n+1 counts words up to n-1 | exact | checked in every frame | bench `budget` |
| Cells | about 33,000 (estimate) | 40,022 with NUM_TABLES = 2 | run 01, run 04 |
| Utilization at RTL freeze | 50% | 45.4% at placement, no freeze yet | run 04 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 routing set | floorplan check |
| Grid | Metal5 and TopMetal1 | Metal1 rails, Metal5 and TopMetal1 straps | run 02 |
| Static IR drop | 3% per rail | 0.46% (estimate, vectorless, four tables) | run 02 |
| Hold buffers | < 8% of cell area | not measured, no clock tree yet | |
| Scan | full scan, clock gate per lane | 9 chains, every flop scanned | floorplan check |
| Kit update ECO | no banned cell, all targets | not started | |

Closed: the specification and interface, the design review table, the RTL at
full size with NUM_TABLES set, the reference model and the 12-run bench (all
pass, coverage and mutants in CI), the constraints of both modes, the flow
through placement with its checks, equivalence of the placed netlist with the
RTL, early sign-off, and the scan shift and four-state reset simulations of the
placed netlist.

Open: the clock tree, routing, GDS and the whole sign-off in both modes; RTL
freeze; the ECO and the hand-off views. The drop order holds within a cycle
only, since words of earlier cycles are already packed (design review R7). The cell count is above the estimate at
every allowed table count (run 01).

## Build and test

The test command, which CI runs:

    make ci

It runs `signoff run signoff/stubcomp.toml --only lock,design,bench,coverage,mutants`,
then the flow through placement (`make ci-flow`): synthesis, floorplan,
placement, the placed-design checks with their failing cases, the floorplan
check with its failing case, equivalence of the placed netlist with the RTL, and
early sign-off on the placed DEF. Other targets:

| Target | Result |
|---|---|
| `make bench` | the testbench alone |
| `make synth`, `make floorplan`, `make place` | the flow stages, under `build/flow` |
| `make picture`, `make pin_table` | layout picture and pin order |
| `make check_floorplan`, `make check_placed` | floorplan and placed-design checks |
| `make equiv`, `make early` | equivalence and early sign-off |
| `make scan_sim`, `make xsim`, `make xsim_netlist` | scan shift through every chain, four-state reset run of the RTL and of a netlist ([tools/README.rst](tools/README.rst)) |
| `make hold_share` | share of cell area in hold buffers, from the DEF or netlist in `HOLD_DESIGN` |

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
