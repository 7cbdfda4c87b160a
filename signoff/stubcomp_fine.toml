# ------------------------------------------------------------------------------
# stubcomp_fine.toml
# Sign-off configuration of the fine-zone derivative
# ------------------------------------------------------------------------------

include = ["signoff/stubcomp.limits.toml", "signoff/stubcomp_fine.feeds.toml", "signoff/stubcomp.common.toml",
           "signoff/stubcomp.sram_1024x16.toml"]
name    = "stubcomp_fine"

# The kit deck's latch-up rules take hours on one core at this size, so every
# time-out is doubled, as at the other levels
patience = 2

# Revision B's copies with the derivative's patch (make fine_sources)
design = "build/fine/src/design.json"

[files]
synth = "build/fine/synth/stubcomp.v"
def   = "build/fine/results/ihp-sg13g2/stubcomp/fine/6_final.def"
gds   = "build/fine/results/ihp-sg13g2/stubcomp/fine/6_final.gds"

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

# The derivative's patched copy of the gating bench: revision B's cases, then
# the fine zones, an entry above 511 through the port, and the ID
[[extra_bench]]
top      = "stubcomp_gating_tb"
files    = ["build/fine/src/tests/stubcomp_gating_tb.sv"]
plusargs = ["+test=tables", "+test=after_reset", "+test=port_reset_sram", "+test=counters", "+test=id",
            "+test=wrap_stub", "+test=wrap_drop", "+test=wrap_parity", "+test=wrap_strobe",
            "+test=wrap_frame_read", "+test=wrap_frame_clear", "+test=fine_zone", "+test=entry_high"]

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Release 1.1's power goal, 25% below release 1.0's 34.0 mW
[[goal]]
figure = "power_mw"
max    = 25.5
