# -----------------------------------------------------------------------------
# metal.tcl
# Metal-only change on the kit-update ECO's routed block
# -----------------------------------------------------------------------------

# Runs in the layout flow's environment on a copy of the kit-update ECO's
# final database. The reconnections come from eco/metal_map.py.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

set start_state {}
foreach inst [$block getInsts] {
  dict set start_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Wire signature of every signal net, to find the nets that routing changes
proc wire_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    dict set signatures [$net getName] [list [$wire length] [$wire count] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $signatures
}
set start_wires [wire_signatures $block]

# -----------------------------------------------------------------------------
# Spare clusters
# -----------------------------------------------------------------------------

# A spare gate is free while its output is unconnected. A cluster's place is
# that of its first tie cell.
set clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster role]} continue
  dict set clusters $cluster $role $inst
}
if {![dict size $clusters]} {
  error "metal: the database has no spare cells"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "metal: [$inst getName] has no output"
}

proc is_free {inst} {
  expr {[[output_pin $inst] getNet] eq "NULL"}
}

# Nearest cluster, from a point, whose spare of a role ('inv' takes either
# inverter) is free; with 'tiehi' or 'tielo' one whose tie net has room
proc nearest {x y role} {
  set best ""
  set best_distance 0
  dict for {cluster cells} $::clusters {
    set found ""
    dict for {name inst} $cells {
      if {$role eq "inv" && ![string match inv_* $name]} continue
      if {$role ne "inv" && ![string match ${role}* $name]} continue
      if {$role in {tiehi tielo}} {
        set net [[output_pin $inst] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > $::max_fanout} continue
      } elseif {![is_free $inst]} {
        continue
      }
      set found $inst
      break
    }
    if {$found eq ""} continue
    lassign [centre $found] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $found
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "metal: no free spare $role left" }
  return $best
}
set ::max_fanout 8

# A tie net's driver counts among its terminals, so a net with room has at
# most eight of them before the new load
proc constant_net {x y level} {
  set tie [nearest $x $y [expr {$level ? "tiehi" : "tielo"}]]
  set pin [output_pin $tie]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [regsub {_tiehi$} [$tie getName] {_high}]]
    $tie setDoNotTouch 0
    $pin connect $net
    $tie setDoNotTouch 1
  }
  return $net
}

# Reconnection of a pin of a dont_touch spare or of any other cell
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    lappend ::touched $old
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
  lappend ::touched $net
}
set ::touched {}

# -----------------------------------------------------------------------------
# Reconnections
# -----------------------------------------------------------------------------

global_route -start_incremental

set edits [open $::env(METAL_EDITS)]
set count 0
set used {}
foreach line [split [read $edits] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  set words [split $line]
  set kind [lindex $words 0]
  set inst [$block findInst [lindex $words 1]]
  if {$inst eq "NULL"} { error "metal: no instance [lindex $words 1]" }
  set iterm [$inst findITerm [lindex $words 2]]
  if {$iterm eq "NULL"} { error "metal: no pin [lindex $words 2] on [lindex $words 1]" }
  lassign [centre $inst] x y

  switch $kind {
    tie {
      reconnect $iterm [constant_net $x $y [lindex $words 3]]
    }
    wire {
      reconnect $iterm [$block findNet [lindex $words 3]]
    }
    gate {
      lassign [lrange $words 3 5] function inverted
      set gate [nearest $x $y $function]
      lappend used $gate
      set inputs [lrange $words 5 end]
      # Inputs in the order of the function's pins
      set order [dict get {nand2 {A B} nor2 {A B} a21oi {A1 A2 B1} o21ai {A1 A2 B1} mux2 {S A0 A1}} $function]
      foreach pin_name $order source $inputs {
        if {[string index $source 0] eq "!"} {
          set inverter [nearest $x $y inv]
          lappend used $inverter
          set net [odb::dbNet_create $block revision_b_${count}_[string tolower $pin_name]_n]
          reconnect [$inverter findITerm A] [$block findNet [string range $source 1 end]]
          reconnect [output_pin $inverter] $net
        } else {
          set net [$block findNet $source]
        }
        if {$net eq "NULL"} { error "metal: no net $source" }
        reconnect [$gate findITerm $pin_name] $net
      }
      set result [odb::dbNet_create $block revision_b_$count]
      reconnect [output_pin $gate] $result
      if {$inverted} {
        set inverter [nearest $x $y inv]
        lappend used $inverter
        reconnect [$inverter findITerm A] $result
        set result [odb::dbNet_create $block revision_b_${count}_out]
        reconnect [output_pin $inverter] $result
      }
      reconnect $iterm $result
    }
    default {
      error "metal: unknown edit '$line'"
    }
  }
  incr count
}
close $edits
puts "metal: $count edits, [llength $used] spare gates used: [join [lmap inst $used {$inst getName}] {, }]"

# -----------------------------------------------------------------------------
# Cells unchanged
# -----------------------------------------------------------------------------

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_state $name]} {
    puts "metal: new cell $name"
    incr changed
  } elseif {[dict get $start_state $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "metal: cell $name changed"
    incr changed
  }
}
if {$changed || [dict size $start_state] != [llength [$block getInsts]]} {
  error "metal: $changed cells added, moved or resized, or cells removed"
}

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------

set reroute {}
foreach net $::touched {
  dict set reroute [$net getName] $net
}
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal: [dict size $reroute] nets to route again"

# No layer range is set: the detailed router then treats every wire above
# its top layer as a violation and reroutes the whole block, and guides kept
# to the lower layers held no more masks than the router's own choice.
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/6_0_metal_route_drc.rpt -drc_report_iter_step 5 -verbose 1

# Diodes would be new cells, so an antenna violation is left to sign-off
check_antennas

# -----------------------------------------------------------------------------
# Metal fill
# -----------------------------------------------------------------------------

# Only fill shapes within a micron of a changed wire go; the rest of the fill
# and every cell stay, so the changed masks are those of the new wiring.
set end_wires [wire_signatures $block]
set changed_nets {}
dict for {name signature} $end_wires {
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $signature} {
    lappend changed_nets [$block findNet $name]
  }
}
puts "metal: [llength $changed_nets] nets with changed wiring: [join [lmap net $changed_nets {$net getName}] {, }]"

set margin [expr {round(1.0 * $units)}]
set tile   [expr {20 * $units}]
set keep_clear {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    set box [list [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
      [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
    foreach layer $layers {
      for {set tx [expr {[lindex $box 0] / $tile}]} {$tx <= [lindex $box 2] / $tile} {incr tx} {
        for {set ty [expr {[lindex $box 1] / $tile}]} {$ty <= [lindex $box 3] / $tile} {incr ty} {
          dict lappend keep_clear "$layer,$tx,$ty" $box
        }
      }
    }
  }
}

set removed {}
foreach fill [$block getFills] {
  set rect  [$fill getRect]
  set layer [[$fill getTechLayer] getName]
  set hit 0
  for {set tx [expr {[$rect xMin] / $tile}]} {!$hit && $tx <= [$rect xMax] / $tile} {incr tx} {
    for {set ty [expr {[$rect yMin] / $tile}]} {!$hit && $ty <= [$rect yMax] / $tile} {incr ty} {
      if {![dict exists $keep_clear "$layer,$tx,$ty"]} continue
      foreach box [dict get $keep_clear "$layer,$tx,$ty"] {
        if {[$rect xMax] > [lindex $box 0] && [$rect xMin] < [lindex $box 2] &&
            [$rect yMax] > [lindex $box 1] && [$rect yMin] < [lindex $box 3]} {
          set hit 1
          break
        }
      }
    }
  }
  if {$hit} {
    dict incr removed $layer
    odb::dbFill_destroy $fill
  }
}
puts "metal: fill shapes removed by layer: $removed"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
