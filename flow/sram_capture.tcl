# -----------------------------------------------------------------------------
# sram_capture.tcl
# SRAM output registers placed at the data pins
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The 1024x16's read leaves about 0.6 ns for the wire and the register's
# setup, so each register that a data pin drives stands in that pin's column,
# one row outside the pin edge, and is legalized from there
set moved 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $::env(SRAM)} continue
  set box [$sram getBBox]
  if {[$sram getOrient] eq "R0"} {
    set y [expr {[$box yMin] - 2 * $row_height}]
  } else {
    set y [expr {[$box yMax] + $row_height}]
  }
  foreach iterm [$sram getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$sram getName] [[$iterm getMTerm] getName] drives nothing"
    }
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    set loads 0
    foreach load [$net getITerms] {
      if {[$load getInst] eq $sram} continue
      set register [$load getInst]
      if {![[$register getMaster] isSequential]} {
        error "[$sram getName] [[$iterm getMTerm] getName] drives [$register getName] ([[$register getMaster] getName]), no register"
      }
      $register setLocation [expr {$pin_x - [[$register getMaster] getWidth] / 2}] $y
      $register setPlacementStatus PLACED
      incr loads
      incr moved
    }
    if {$loads != 1} {
      error "[$sram getName] [[$iterm getMTerm] getName] drives $loads registers, not one"
    }
  }
}
if {!$moved} {
  error "no SRAM output registers found"
}
puts "sram capture: $moved output registers at their data pins"
