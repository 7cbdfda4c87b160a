# -----------------------------------------------------------------------------
# cut_strap.tcl
# Takes away every via under the westmost TopMetal1 strap of VSS
# -----------------------------------------------------------------------------

# Fails with: FAIL VSS: piece cut off from the main one: (
# Fails with: 1 shapes on TopMetal1

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal1]

# The westmost upright strap, then the vias whose centre lies on it
set strap {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getDX] >= [$box getDY]} continue
    if {$strap eq {} || [$box xMin] < [$strap xMin]} {
      set strap $box
    }
  }
}
if {$strap eq {}} {
  error "no upright TopMetal1 strap of VSS"
}
set cut 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} continue
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= [$strap xMin] && $x <= [$strap xMax] && $y >= [$strap yMin] && $y <= [$strap yMax]} {
      odb::dbSBox_destroy $box
      incr cut
    }
  }
}
puts "cut_strap: $cut vias taken from the VSS strap at x [expr {([$strap xMin] + [$strap xMax]) / 2}]"
write_def $::env(CASE_DEF)
