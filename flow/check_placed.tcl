# -----------------------------------------------------------------------------
# check_placed.tcl
# Placement, macros and supply pins of the placed design
# -----------------------------------------------------------------------------

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]

set passed 0
set failed 0
proc report {ok name text} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $text"
  } else {
    incr ::failed
    puts "FAIL $name: $text"
  }
}

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}
}

proc microns {box} {
  join [lmap value $box {format %.3f [expr {double($value) / $::units}]}]
}

# Legal placement
if {[catch {check_placement -verbose} message]} {
  report 0 "placement" "check_placement failed ($message)"
} else {
  report 1 "placement" "every cell on a site, without overlap"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set core [corners [$block getCoreArea]]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]

set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [corners [$blockage getBBox]]
}
foreach obstruction [$block getObstructions] {
  lappend blockages [corners [$obstruction getBBox]]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] $inst
  }
}
report [expr {[dict size $macros] > 0}] "macros" "[dict size $macros] macros"

# Lane rule of the macro placement: even lanes R0 in the north row, odd lanes
# MX in the south row
set lanes {}
dict for {name inst} $macros {
  set box [corners [$inst getBBox]]
  set faults {}

  lassign $core cx0 cy0 cx1 cy1
  lassign $box x0 y0 x1 y1
  if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
    lappend faults "outside the core"
  }

  dict for {other other_inst} $macros {
    if {$other ne $name && [overlap $box [corners [$other_inst getBBox]]]} {
      lappend faults "overlaps $other"
    }
  }

  foreach blockage $blockages {
    if {[overlap $box $blockage]} {
      lappend faults "overlaps the blockage at [microns $blockage]"
    }
  }

  foreach value $box {
    if {$value % $grid} {
      lappend faults "off the manufacturing grid"
      break
    }
  }

  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED}} {
    lappend faults "is $status, not FIXED or LOCKED"
  }

  if {[regexp {(?:^|[./])(?:u|gen)_lane(?:\[|_)([0-9]+)} $name -> lane]} {
    lappend lanes $lane
    set orientation [expr {$lane % 2 ? "MX" : "R0"}]
    if {[$inst getOrient] ne $orientation} {
      lappend faults "is [$inst getOrient], not $orientation"
    }
  } else {
    lappend faults "lies in no lane"
  }

  report [expr {[llength $faults] == 0}] "macro" \
    "$name at [microns $box][expr {[llength $faults] ? ": [join $faults {, }]" : ""}]"
}
report [expr {[lsort -integer $lanes] eq {0 1 2 3 4 5 6 7}}] "macros" \
  "lanes [lsort -integer $lanes] hold one macro each"

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set stray {}
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER"} {
      set supply VDD
    } elseif {$type eq "GROUND"} {
      set supply VSS
    } else {
      continue
    }
    incr pins
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {$name ne $supply} {
      lappend stray "[$inst getName]/[[$iterm getMTerm] getName] on $name"
    }
  }
}
report [expr {$pins > 0 && [llength $stray] == 0}] "supply pins" \
  "[llength $stray] of $pins instance supply pins not on VDD or VSS"
foreach pin [lrange $stray 0 19] { puts "  $pin" }

foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} connected]} {
    report 0 "grid" "$supply: check_power_grid failed ($connected)"
  } else {
    report [expr {$connected == 1}] "grid" "$supply: check_power_grid [expr {$connected == 1 ? "passed" : "failed"}]"
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
