# -----------------------------------------------------------------------------
# macro_overlap.tcl
# Pushes SRAMs onto a neighbour and out of the core
# -----------------------------------------------------------------------------

# Fails with: overlaps gen_lane[0].u_lane.u_sram.u_macro
# Fails with: overlaps the blockage
# Fails with: outside the core
# Fails with: check_placement failed

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc move_sram {block lane dx dy} {
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq "gen_lane\[$lane\].u_lane.u_sram.u_macro"} {
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
      $inst setPlacementStatus LOCKED
      return
    }
  }
  error "no SRAM in lane $lane"
}

# Lane 2 onto lane 0 and the gap between them, lane 1 below the core
move_sram $block 2 [expr {-100 * $units}] 0
move_sram $block 1 0 [expr {-5 * $units}]

write_db $::env(CASE_ODB)
