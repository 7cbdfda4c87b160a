# ------------------------------------------------------------------------------
# stubcomp.toml
# Sign-off configuration of the stub compressor
# ------------------------------------------------------------------------------

include = "signoff/stubcomp.limits.toml"
design  = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["constraints/stubcomp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/stubcomp_shift.sdc"]
