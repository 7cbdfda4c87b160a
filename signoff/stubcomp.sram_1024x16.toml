# ------------------------------------------------------------------------------
# stubcomp.sram_1024x16.toml
# Window table SRAM of the levels that use it
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"
