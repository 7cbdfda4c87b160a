# -----------------------------------------------------------------------------
# picture_congestion.tcl
# Global route overflow drawn over a placed DEF
# -----------------------------------------------------------------------------

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/$::env(SRAM).lef
read_def $::env(DEF_FILE)

# Each gcell edge that the router's congestion report lists becomes a
# TopMetal2 obstruction, a layer the block never uses, so that it is drawn
# in that layer's colour over the cells. The database is not written.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set handle [open $::env(CONGESTION_REPORT)]
set edges 0
foreach line [split [read $handle] "\n"] {
  if {![regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} continue
  odb::dbObstruction_create $block $layer [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
    [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]
  incr edges
}
close $handle
puts "congestion: $edges congested gcell edges drawn"

set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width $::env(IMAGE_FILE)
