# ------------------------------------------------------------------------------
# stubcomp_metal.toml
# Sign-off configuration of revision B
# ------------------------------------------------------------------------------

include = ["signoff/stubcomp.limits.toml", "signoff/stubcomp.feeds.toml", "signoff/stubcomp.common.toml",
           "signoff/stubcomp.sram_512x16.toml"]
name    = "stubcomp_metal"

# The kit deck's latch-up rules run on one core for about three hours on this
# die, the command's time-out, so every time-out is doubled
patience = 2

# The patched copies of the RTL, model and benches (make metal_sources)
design = "build/metal/src/design.json"

[files]
synth = "build/revision/synth/stubcomp.v"
def   = "build/revision/results/ihp-sg13g2/stubcomp/revision/6_final.def"
gds   = "build/revision/results/ihp-sg13g2/stubcomp/revision/6_final.gds"

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Production wafers carry the kit update, so revision B is laid out and timed
# with its extraction rules (make eco_kit), as the kit-update ECO is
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
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "revision B is laid out anew in the block's floorplan as a drop-in replacement, so its ports, pins and outline are the block's"

# ------------------------------------------------------------------------------
# Extra bench
# ------------------------------------------------------------------------------

# The patched copy of the gating bench: its cases of release 1.1 and the ID
# of revision B, then each counter driven across its wrap with a read and a
# clear in the wrap's cycle. A frame count needs 65,536 frames to wrap, so
# its two cases are separate runs.
[[extra_bench]]
top      = "stubcomp_gating_tb"
files    = ["build/metal/src/tests/stubcomp_gating_tb.sv"]
plusargs = ["+test=tables", "+test=after_reset", "+test=port_reset_sram", "+test=counters", "+test=id",
            "+test=wrap_stub", "+test=wrap_drop", "+test=wrap_parity", "+test=wrap_strobe",
            "+test=wrap_frame_read", "+test=wrap_frame_clear"]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Release 1.1's power goal, 25% below release 1.0's 34.0 mW, on the same
# workload run, mode, corner and power settings
[[goal]]
figure = "power_mw"
max    = 25.5
