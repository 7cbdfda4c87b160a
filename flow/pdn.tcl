# -----------------------------------------------------------------------------
# pdn.tcl
# Power grid on Metal1, Metal5 and TopMetal1
# -----------------------------------------------------------------------------

source flow/geometry.tcl
set geometry [floorplan_geometry]
set block    [ord::get_db_block]
set units    [$block getDbUnitsPerMicron]

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Strap positions
# -----------------------------------------------------------------------------

# Offset among the candidates whose straps, every period from the start, keep
# farthest from all edges
proc clear_offset {start period candidates edges} {
  set best_offset    {}
  set best_clearance -1.0
  foreach offset $candidates {
    set clearance $period
    foreach edge $edges {
      set distance [expr {fmod($edge - $start - $offset, $period)}]
      if {$distance < 0} {
        set distance [expr {$distance + $period}]
      }
      set clearance [expr {min($clearance, $distance, $period - $distance)}]
    }
    if {$clearance > $best_clearance} {
      set best_offset    $offset
      set best_clearance $clearance
    }
  }
  return [list $best_offset $best_clearance]
}

# Edges where rails or straps end
set edges_x [dict values [dict filter $geometry key core_x* notch_x core_notch_x]]
set edges_y [dict values [dict filter $geometry key core_y* notch_y core_notch_y]]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend edges_x [expr {double([$box xMin]) / $units}] [expr {double([$box xMax]) / $units}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM)} continue
  set box [$inst getBBox]
  lappend edges_x [expr {double([$box xMin]) / $units}] [expr {double([$box xMax]) / $units}]
  lappend edges_y [expr {double([$box yMin]) / $units}] [expr {double([$box yMax]) / $units}]
}
set edges_x [lsort -real -unique $edges_x]
set edges_y [lsort -real -unique $edges_y]

# Straps of the two nets alternate at half the pitch. A TopMetal1 strap that
# straddles the end of a rail or of a Metal5 strap gets no via there (PDN-0110),
# so both offsets keep the straps clear of the edges above.
set pitch         75.60
set period        [expr {$pitch / 2}]
set row_height    [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $units}]
set top_width     2.20
set metal5_width  2.00

set candidates {}
for {set step 0} {$step < round($period * 10)} {incr step} {
  lappend candidates [expr {$step / 10.0}]
}
lassign [clear_offset [dict get $geometry core_x0] $period $candidates $edges_x] top_offset top_clearance

# A rail under a Metal5 strap of either net gets no via stack to TopMetal1,
# since the strap runs along it over every crossing, and pdngen then stops on
# unrepaired channels (PDN-0179). A Metal1 to Metal5 connect is no cure, as it
# lays a via bar the length of the core. Metal5 straps lie midway between rails.
set candidates {}
for {set row 0} {$row < round($period / $row_height)} {incr row} {
  lappend candidates [expr {($row + 0.5) * $row_height}]
}
lassign [clear_offset [dict get $geometry core_y0] $period $candidates $edges_y] metal5_offset metal5_clearance

foreach {layer clearance width} [list TopMetal1 $top_clearance $top_width Metal5 $metal5_clearance $metal5_width] {
  if {$clearance < $width / 2 + 1.0} {
    error "$layer straps keep only [format %.2f $clearance] um from the end of a rail or strap"
  }
}
puts [format "pdn: TopMetal1 offset %.2f um, %.2f um clear; Metal5 offset %.2f um, %.2f um clear" \
  $top_offset $top_clearance $metal5_offset $metal5_clearance]

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# The TopMetal1 straps are the block's supply pins. Rails reach them by via
# stacks, and the Metal5 straps join them at every crossing.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer Metal5    -width $metal5_width -pitch $pitch -offset $metal5_offset
add_pdn_stripe  -grid core -layer TopMetal1 -width $top_width    -pitch $pitch -offset $top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------

# The SRAM's VDD!, VDDARRAY! and VSS! pins run upright on Metal4, VDD! only in the
# 38.8 um next to the pin edge. VDD straps at 5 um and every 30 um from the
# instance's lower edge put two across VDD! in both the R0 and the MX row.
define_pdn_grid -name sram -macro -cells $::env(SRAM) -voltage_domains CORE
add_pdn_stripe  -grid sram -layer Metal5 -width 2.00 -pitch 30.0 -spacing 13.0 -offset 5.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
