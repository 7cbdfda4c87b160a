# ------------------------------------------------------------------------------
# stubcomp.toml
# Sign-off configuration of the stub compressor
# ------------------------------------------------------------------------------

include = ["signoff/stubcomp.limits.toml", "signoff/stubcomp.feeds.toml", "signoff/stubcomp.common.toml",
           "signoff/stubcomp.sram_512x16.toml"]

# The kit deck's latch-up rules run on one core for about three hours on this
# die, the command's time-out, so every time-out is doubled
patience = 2

design = "design.json"

[files]
synth = "build/flow/synth/stubcomp.v"
def   = "build/flow/results/ihp-sg13g2/stubcomp/base/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/stubcomp/base/6_final.gds"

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
