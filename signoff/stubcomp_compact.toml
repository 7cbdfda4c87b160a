# ------------------------------------------------------------------------------
# stubcomp_compact.toml
# Sign-off configuration of the compact derivative
# ------------------------------------------------------------------------------

include = ["signoff/stubcomp.limits.toml", "signoff/stubcomp_compact.feeds.toml", "signoff/stubcomp.common.toml",
           "signoff/stubcomp.sram_512x16.toml"]
name    = "stubcomp_compact"

# The kit deck's latch-up rules take hours on one core at this size, so every
# time-out is doubled, as at the other levels
patience = 2

# Revision B's patched copies of the RTL, model and benches (make metal_sources)
design = "build/metal/src/design.json"

[files]
synth = "build/compact/synth/stubcomp.v"
def   = "build/compact/results/ihp-sg13g2/stubcomp/compact/6_final.def"
gds   = "build/compact/results/ihp-sg13g2/stubcomp/compact/6_final.gds"

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Production wafers carry the kit update, which the derivative takes from
# synthesis on, so every corner is timed with its extraction rules (make eco_kit)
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
# Extra bench
# ------------------------------------------------------------------------------

# Revision B's patched gating bench, as at stubcomp_metal
[[extra_bench]]
top      = "stubcomp_gating_tb"
files    = ["build/metal/src/tests/stubcomp_gating_tb.sv"]
plusargs = ["+test=tables", "+test=after_reset", "+test=port_reset_sram", "+test=counters", "+test=id",
            "+test=wrap_stub", "+test=wrap_drop", "+test=wrap_parity", "+test=wrap_strobe",
            "+test=wrap_frame_read", "+test=wrap_frame_clear"]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# The derivative's slot: a bounding box 19% below the block's (specification 10.1)
[[goal]]
figure = "die_area_um2"
max    = 2300000

# Release 1.1's power goal, 25% below release 1.0's 34.0 mW
[[goal]]
figure = "power_mw"
max    = 25.5
