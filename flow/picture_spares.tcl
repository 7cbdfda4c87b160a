# -----------------------------------------------------------------------------
# picture_spares.tcl
# Spare cell clusters on the outline
# -----------------------------------------------------------------------------

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/$::env(SRAM).lef
read_def $::env(DEF_FILE)

# Only the SRAMs and the spare cells stay in this session, so that the
# clusters show on the outline
set block [ord::get_db_block]
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
foreach net [$block getNets] {
  odb::dbNet_destroy $net
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
  odb::dbInst_destroy $inst
}
puts "picture: [llength [$block getInsts]] cells, SRAMs and spares"

save_image -width 1200 $::env(IMAGE_FILE)
