# ------------------------------------------------------------------------------
# stubcomp_eco.toml
# Sign-off configuration of the kit-update ECO
# ------------------------------------------------------------------------------

include = ["signoff/stubcomp.limits.toml", "signoff/stubcomp.feeds.toml", "signoff/stubcomp.common.toml",
           "signoff/stubcomp.sram_512x16.toml"]
name    = "stubcomp_eco"

# The kit deck's latch-up rules run on one core for about three hours on this
# die, the command's time-out, so every time-out is doubled
patience = 2

design = "design.json"

[files]
synth = "build/flow/synth/stubcomp.v"
def   = "build/flow/results/ihp-sg13g2/stubcomp/eco/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/stubcomp/eco/6_final.gds"

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The kit update raises the wire capacitance of Metal2 to Metal5 by 10%. The
# extraction rules with that change are written at build time (make eco_kit).
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rcx  = "build/eco/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rcx  = "build/eco/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rcx  = "build/eco/kit/IHP_rcx_patterns.rules"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------

[frozen]
start  = "build/flow/results/ihp-sg13g2/stubcomp/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the ECO swaps banned cells and repairs on the routed frozen block, whose outline, pins and SRAM placement stay"

# ------------------------------------------------------------------------------
# Extra bench
# ------------------------------------------------------------------------------

# Cases around the clock gates of release 1.1 that the locked bench leaves
# out: whole code tables written and read back, the first access after each
# reset, a port reset swept around a window table write, the event counters
[[extra_bench]]
top      = "stubcomp_gating_tb"
files    = ["tests/stubcomp_gating_tb.sv"]
plusargs = ["+test=tables", "+test=after_reset", "+test=port_reset_sram", "+test=counters"]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Release 1.1: 25% below release 1.0's 34.0 mW, on the same workload run, mode,
# corner and power settings
[[goal]]
figure = "power_mw"
max    = 25.5
