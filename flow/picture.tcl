# -----------------------------------------------------------------------------
# picture.tcl
# Layout picture of a placed DEF
# -----------------------------------------------------------------------------

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/$::env(SRAM).lef
read_def $::env(DEF_FILE)

save_image -width 1600 $::env(IMAGE_FILE)
