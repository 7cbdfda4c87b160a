# ------------------------------------------------------------------------------
# stubcomp.sram_512x16.toml
# Window table SRAM of the levels that use it
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
