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
# Rows that no strap reaches
# -----------------------------------------------------------------------------

# Rails join the grid only by via stacks to TopMetal1 straps of their own net
# that lie across them in full. A channel between two SRAMs narrower than the
# strap period plus a strap holds straps of one net only (the compact's 48.3 um
# channels), so the other net's rails there would be pieces cut off from the
# grid. Rows are removed, before the grid is built, while one of their rails
# lies in a run of abutting rails of its net that no strap of that net crosses
# in full and no instance stands on them. Where every run is reached, as at the
# block, no row is touched. Straps alternate from the core's west edge, ground
# first (define_pdn_grid's default).
proc unreached_rows {block units core_x0 core_x1 offset period width} {
  set straps {VSS {} VDD {}}
  for {set k 0} {1} {incr k} {
    set x [expr {$core_x0 + $offset + $k * $period}]
    if {$x + $width / 2 > $core_x1} break
    dict lappend straps [expr {$k % 2 ? "VDD" : "VSS"}] $x
  }
  # Rails by net and height: row edges in microns
  set rails {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    switch [$row getOrient] {
      R0 { set nets {VSS VDD} }
      MX { set nets {VDD VSS} }
      default { error "row [$row getName] has orientation [$row getOrient]" }
    }
    set x0 [expr {double([$box xMin]) / $units}]
    set x1 [expr {double([$box xMax]) / $units}]
    foreach net $nets y [list [$box yMin] [$box yMax]] {
      dict lappend rails [list $net $y] [list $x0 $x1 $row]
    }
  }
  # Runs of abutting rails; a run that no strap crosses in full marks its rows
  set unreached {}
  dict for {key segments} $rails {
    set net [lindex $key 0]
    set runs {}
    foreach segment [lsort -real -index 0 $segments] {
      lassign $segment x0 x1 row
      if {[llength $runs] && $x0 <= [lindex $runs end 1]} {
        lset runs end 1 [expr {max([lindex $runs end 1], $x1)}]
        lset runs end 2 [concat [lindex $runs end 2] [list $row]]
      } else {
        lappend runs [list $x0 $x1 [list $row]]
      }
    }
    foreach run $runs {
      lassign $run x0 x1 rows
      set reached 0
      foreach x [dict get $straps $net] {
        if {$x - $width / 2 >= $x0 && $x + $width / 2 <= $x1} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        lappend unreached {*}$rows
      }
    }
  }
  return [lsort -unique $unreached]
}

set removed_rows {}
while {1} {
  set rows [unreached_rows $block $units [dict get $geometry core_x0] [dict get $geometry core_x1] \
    $top_offset $period $top_width]
  if {![llength $rows]} break
  # Rows with an instance on them stay
  set occupied {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach row $rows {
      set row_box [$row getBBox]
      if {[$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin] &&
          [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
        dict set occupied $row [$inst getName]
      }
    }
  }
  set progress 0
  foreach row $rows {
    if {[dict exists $occupied $row]} continue
    lappend removed_rows [$row getName]
    odb::dbRow_destroy $row
    set progress 1
  }
  if {!$progress} {
    puts "pdn: [llength $rows] rows that no strap reaches hold instances, such as [dict get $occupied [lindex $rows 0]]"
    break
  }
}
if {[llength $removed_rows]} {
  puts "pdn: removed [llength $removed_rows] rows that no strap of one of their nets reaches, the first [lindex $removed_rows 0]"
}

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
