# -----------------------------------------------------------------------------
# clock_gates.tcl
# Clock gates placed at their registers
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Each gate moves to the median of its registers' places, so that its gated
# branch starts among them and not where its enable logic pulls it
set moved    0
set distance 0.0
set groups   {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    error "clock gate [$inst getName] drives nothing"
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    if {[$iterm getInst] eq $inst} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    error "clock gate [$inst getName] has no registers"
  }
  lassign [$inst getLocation] old_x old_y
  set x [median $xs]
  set y [median $ys]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set distance [expr {$distance + (abs($x - $old_x) + abs($y - $old_y)) / double($units)}]
  incr moved
  set spread_x [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($units)}]
  set spread_y [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
  lappend groups [list [$inst getName] [llength $xs] $spread_x $spread_y]
}
if {!$moved} {
  error "no clock gates found"
}
puts [format "clock gates: %d moved to their registers, %.0f um in all" $moved $distance]

# Group sizes and spreads, for the record
set handle [open $::env(REPORTS_DIR)/clock_gates.txt w]
puts $handle [format "%-70s %9s %9s %9s" gate registers spread_x spread_y]
foreach group [lsort -index 1 -integer $groups] {
  lassign $group name count spread_x spread_y
  puts $handle [format "%-70s %9d %9.1f %9.1f" $name $count $spread_x $spread_y]
}
close $handle

detailed_placement
check_placement -verbose
