# -----------------------------------------------------------------------------
# notch.tcl
# Keep-out of cells and wires in the northeast notch
# -----------------------------------------------------------------------------

# The core is a rectangle with rows cut out of its northeast corner, because the
# floorplan commands take rectangles only. A placement blockage and routing
# obstructions keep the notch free for the serializer.
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set units  [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
lassign $::env(NOTCH_AREA) notch_x0 notch_y0 notch_x1 notch_y1
set notch_x0 [expr {round($notch_x0 * $units)}]
set notch_y0 [expr {round($notch_y0 * $units)}]
set notch_x1 [expr {round($notch_x1 * $units)}]
set notch_y1 [expr {round($notch_y1 * $units)}]

# Core side of the notch, one core margin back from its edges
set keep_x [expr {$notch_x0 - ([$core xMin] - [$die xMin])}]
set keep_y [expr {$notch_y0 - ([$core yMin] - [$die yMin])}]

# Rows
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $keep_y || [$box xMax] <= $keep_x} continue
  set site   [$row getSite]
  set origin [$row getOrigin]
  set name   [$row getName]
  set orient [$row getOrient]
  set count  [expr {($keep_x - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$count > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $count [$site getWidth]
  }
  incr cut
}

# Placement blockage
odb::dbBlockage_create $block $keep_x $keep_y [$die xMax] [$die yMax]

# Routing obstructions, the supply layer included
# The frame pins end on the notch edge, and a pin that touches an obstruction
# is a short to the router. Each obstruction therefore starts one spacing of
# its layer inside the notch, which still keeps every wire out of it.
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set layer   [$tech findLayer $name]
  set spacing [$layer getSpacing]
  odb::dbObstruction_create $block $layer \
    [expr {$notch_x0 + $spacing}] [expr {$notch_y0 + $spacing}] $notch_x1 $notch_y1
}
puts "notch: $cut rows cut at x [expr {double($keep_x) / $units}] um, keep-out above y [expr {double($keep_y) / $units}] um"
