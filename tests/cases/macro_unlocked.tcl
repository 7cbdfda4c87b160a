# -----------------------------------------------------------------------------
# macro_unlocked.tcl
# Leaves an SRAM off the grid, unlocked and unmirrored
# -----------------------------------------------------------------------------

# Fails with: off the manufacturing grid
# Fails with: is PLACED, not FIXED or LOCKED
# Fails with: is R0, not MX

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Lane 5 belongs to the south row, mirrored. It is moved 2 nm east, half the
# manufacturing grid, turned R0 and left PLACED.
set sram {}
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq "gen_lane\[5\].u_lane.u_sram.u_macro"} {
    set sram $inst
  }
}
if {$sram eq ""} { error "no SRAM in lane 5" }
lassign [$sram getLocation] x y
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setLocation [expr {$x + 2}] $y

write_db $::env(CASE_ODB)
