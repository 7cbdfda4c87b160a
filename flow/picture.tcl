# -----------------------------------------------------------------------------
# picture.tcl
# Layout picture of a placed DEF
# -----------------------------------------------------------------------------

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/$::env(SRAM).lef
read_def $::env(DEF_FILE)

# Width in pixels, 1600 unless the caller asks for a smaller one
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width $::env(IMAGE_FILE)
