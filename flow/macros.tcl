# -----------------------------------------------------------------------------
# macros.tcl
# SRAM rows placed by lane
# -----------------------------------------------------------------------------

source flow/geometry.tcl
set geometry [floorplan_geometry]
set block    [ord::get_db_block]
set units    [$block getDbUnitsPerMicron]

# SRAMs by master, lanes by the instance path (u_lane[i], u_lane_i or gen_lane[i])
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM)} continue
  set path [string map {\\ {}} [$inst getName]]
  if {![regexp {(?:^|[./])(?:u|gen)_lane(?:\[|_)([0-9]+)} $path -> lane]} {
    error "SRAM $path lies in no lane"
  }
  if {[dict exists $srams $lane]} {
    error "lane $lane holds two SRAMs"
  }
  dict set srams $lane $inst
}
if {[lsort -integer [dict keys $srams]] ne {0 1 2 3 4 5 6 7}} {
  error "SRAMs found for lanes [lsort -integer [dict keys $srams]], not 0 to 7"
}

# Even lanes in the north row, pins facing south, odd lanes mirrored in the
# south row, pins facing north. Lanes 2k and 2k+1 share column k from the west,
# so that the pairs that the compaction network merges first face each other.
dict for {lane inst} $srams {
  set column [expr {$lane / 2}]
  set x [expr {[dict get $geometry core_x0] + $column * [dict get $geometry sram_pitch]}]
  if {$lane % 2 == 0} {
    set y [dict get $geometry north_row_y]
    set orientation R0
  } else {
    set y [dict get $geometry south_row_y]
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

# Gaps between SRAMs of a row hold no cells, since nothing there reaches a pin
set width [dict get $geometry sram_width]
set height [dict get $geometry sram_height]
foreach y0 [list [dict get $geometry south_row_y] [dict get $geometry north_row_y]] {
  for {set column 0} {$column < 3} {incr column} {
    set x0 [expr {[dict get $geometry core_x0] + $column * [dict get $geometry sram_pitch] + $width}]
    set x1 [expr {$x0 + [dict get $geometry sram_gap]}]
    odb::dbBlockage_create $block [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
      [expr {round($x1 * $units)}] [expr {round(($y0 + $height) * $units)}]
  }
}
