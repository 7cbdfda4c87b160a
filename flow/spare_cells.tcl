# -----------------------------------------------------------------------------
# spare_cells.tcl
# Spare cell clusters on a grid over the core
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Cluster contents
# Cell, name and input pins. Every input is tied low, at most eight to a tie
# cell (the cells' fanout limit). The tie-high cell is left unloaded as a
# constant for an ECO.
set cluster_cells {
  sg13g2_inv_1     inv_0   {A}
  sg13g2_inv_1     inv_1   {A}
  sg13g2_nand2_1   nand2   {A B}
  sg13g2_nor2_1    nor2    {A B}
  sg13g2_a21oi_1   a21oi   {A1 A2 B1}
  sg13g2_o21ai_1   o21ai   {A1 A2 B1}
  sg13g2_mux2_1    mux2    {A0 A1 S}
  sg13g2_buf_1     buf     {A}
  sg13g2_sdfrbp_1  flop    {D SCD SCE CLK RESET_B}
}
set tie_low_cell   sg13g2_tielo
set tie_high_cell  sg13g2_tiehi
set tie_fanout     8
set grid_pitch_um  200.0

# A floorplan whose SRAMs leave wider gaps in the grid sets its largest
# pitches across and up (SPARE_PITCH_X, SPARE_PITCH_Y) in um
set pitch_x_um $grid_pitch_um
set pitch_y_um $grid_pitch_um
if {[info exists ::env(SPARE_PITCH_X)]} { set pitch_x_um [expr {double($::env(SPARE_PITCH_X))}] }
if {[info exists ::env(SPARE_PITCH_Y)]} { set pitch_y_um [expr {double($::env(SPARE_PITCH_Y))}] }

# Grid over the core
# Points on an SRAM, in a channel between SRAMs or in the notch (all of them
# placement blockages or macros in the database) are left out.
set core   [$block getCoreArea]
set width  [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil($width / ($pitch_x_um * $units)))}]
set rows    [expr {int(ceil($height / ($pitch_y_um * $units)))}]
set step_x  [expr {$width / double($columns)}]
set step_y  [expr {$height / double($rows)}]

set keep_out {}
foreach blockage [$block getBlockages] {
  lappend keep_out [$blockage getBBox]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend keep_out [$inst getBBox] }
}

proc inside {box x y} {
  expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}
}

set points {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + $step_x * ($column + 0.5))}]
    set y [expr {round([$core yMin] + $step_y * ($row + 0.5))}]
    set free 1
    foreach box $keep_out {
      if {[inside $box $x $y]} { set free 0; break }
    }
    if {$free} { lappend points [list $x $y] }
  }
}

# Site and row of a point
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc snapped {value origin pitch} {
  expr {$origin + int(($value - $origin) / $pitch) * $pitch}
}

# Clusters
# The cells of a cluster stand side by side in one row, centred on the point.
# Detailed placement legalizes them with the rest.
proc spare_inst {block db master_name name x y} {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "spare cells: no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set cluster 0
set untouched {}
set spare_count 0
set spare_area 0
foreach point $points {
  lassign $point x y
  set label [format "spare_%02d" $cluster]

  set total_width 0
  foreach {master_name name pins} $cluster_cells {
    incr total_width [[$db findMaster $master_name] getWidth]
  }
  incr total_width [expr {4 * [[$db findMaster $tie_low_cell] getWidth]}]
  set place_x [snapped [expr {$x - $total_width / 2}] [$core xMin] $site_width]
  set place_y [snapped $y [$core yMin] $site_height]

  # Gates and flop
  set inputs {}
  foreach {master_name name pins} $cluster_cells {
    set inst [spare_inst $block $db $master_name ${label}_$name $place_x $place_y]
    incr place_x [[$inst getMaster] getWidth]
    foreach pin $pins { lappend inputs [$inst findITerm $pin] }
    if {$name ne "flop"} { lappend untouched $inst }
    incr spare_count
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }

  # Tie cells
  set ties [expr {int(ceil([llength $inputs] / double($tie_fanout)))}]
  for {set tie 0} {$tie < $ties} {incr tie} {
    set inst [spare_inst $block $db $tie_low_cell ${label}_tielo_$tie $place_x $place_y]
    incr place_x [[$inst getMaster] getWidth]
    set net [odb::dbNet_create $block ${label}_low_$tie]
    [$inst findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$tie * $tie_fanout}] [expr {($tie + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend untouched $inst $net
    incr spare_count
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
  set inst [spare_inst $block $db $tie_high_cell ${label}_tiehi $place_x $place_y]
  lappend untouched $inst
  incr spare_count
  set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]

  incr cluster
}

# Supplies, then dont_touch, which bars any later connection
global_connect
foreach object $untouched {
  $object setDoNotTouch 1
}

# Share of the standard-cell area
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
puts [format "spare cells: %d clusters of %d cells on a %d x %d grid, %.0f um2, %.2f%% of %.0f um2" \
  $cluster [expr {$spare_count / $cluster}] $columns $rows \
  [expr {$spare_area / double($units * $units)}] [expr {100.0 * $spare_area / $cell_area}] \
  [expr {$cell_area / double($units * $units)}]]
