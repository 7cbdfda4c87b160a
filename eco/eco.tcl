# -----------------------------------------------------------------------------
# eco.tcl
# Kit update on the frozen routed block
# -----------------------------------------------------------------------------

# Runs in the layout flow's environment on a copy of the frozen final
# database. The updated wire RC comes in through LAYER_PARASITICS_FILE.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_frozen.odb 6_0_frozen.sdc

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Banned cells
# -----------------------------------------------------------------------------

set banned {}
set handle [open $::env(ECO_BANNED)]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  lappend banned $line
}
close $handle
if {![llength $banned]} {
  error "eco: $::env(ECO_BANNED) names no cell"
}
set_dont_use [concat $::env(DONT_USE_CELLS) $banned]
puts "eco: banned [join $banned {, }]"

# -----------------------------------------------------------------------------
# Parasitics with the updated extraction rules
# -----------------------------------------------------------------------------

# The frozen wires are extracted again with the updated rules. Each corner
# reads them with the capacitance unit that sign-off gives its maximum and
# minimum RC, so that repair sees what sign-off will time.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
set nominal $::env(RESULTS_DIR)/6_0_eco_nominal.spef
write_spef $nominal

# Both modes, as in the flow, each with a scene for each corner
source flow/modes.tcl

proc read_corner_spef {corner nominal scale} {
  set path [file rootname $nominal]_$corner.spef
  set source [open $nominal]
  set target [open $path w]
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> unit dimension]} {
      set line "*C_UNIT [expr {$unit * $scale}] $dimension"
    }
    puts $target $line
  }
  close $source
  close $target
  foreach scene [list $corner shift_$corner] {
    read_spef -corner $scene $path
  }
}
foreach corner $::env(CORNERS) {
  read_corner_spef $corner $nominal $::env(ECO_CAP_SCALE_[string toupper $corner])
}

proc report_state {label} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_fill* [[$inst getMaster] getName]]} { incr cells }
  }
  puts "eco: $label, $cells cells without fillers"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}
report_state "frozen layout with the updated RC"

# -----------------------------------------------------------------------------
# Start of the incremental routing
# -----------------------------------------------------------------------------

set start_state {}
foreach inst [$block getInsts] {
  dict set start_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
remove_fillers
set fills [$block getFills]
foreach fill $fills {
  odb::dbFill_destroy $fill
}
puts "eco: [llength $fills] metal fill shapes removed, to be filled again after routing"

# -----------------------------------------------------------------------------
# Swaps of banned instances
# -----------------------------------------------------------------------------

# The five-input AND-OR-invert becomes its four-input AND-OR-invert and a NOR
# with one inverted input: !((A1&A2)|(B1&B2)|C1) = !(C1 | !and_or).
proc split_a221oi {inst} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set name  [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach pin {A1 A2 B1 B2 C1 Y} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set and_or [odb::dbInst_create $block [$db findMaster sg13g2_a22oi_1] $name]
  set nor    [odb::dbInst_create $block [$db findMaster sg13g2_nor2b_1] ${name}_nor]
  set middle [odb::dbNet_create $block ${name}_and_or]
  foreach pin {A1 A2 B1 B2} {
    [$and_or findITerm $pin] connect [dict get $nets $pin]
  }
  [$and_or findITerm Y] connect $middle
  [$nor findITerm B_N] connect $middle
  [$nor findITerm A] connect [dict get $nets C1]
  [$nor findITerm Y] connect [dict get $nets Y]
  foreach new [list $and_or $nor] {
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus PLACED
  }

  # The narrower cell keeps the original's name and place, so that the
  # start cell does not move; only the NOR is placed beside it.
  $and_or setPlacementStatus LOCKED
  lappend ::anchored $and_or
}
set ::anchored {}

# The shortest delay cell becomes the next delay cell of the same footprint
# and pins; only hold paths carry delay cells, so the longer delay is safe
# there, and the setup side is repaired below where it is not.
proc lengthen_delay {inst} {
  $inst swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd2_1]
}

set swaps {
  sg13g2_a221oi_1      split_a221oi
  sg13g2_dlygate4sd1_1 lengthen_delay
}
foreach master $banned {
  set instances [lsearch -all -inline -exact -index 1 \
    [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getName]}] $master]
  if {![llength $instances]} {
    puts "eco: no instance of $master"
    continue
  }
  if {![dict exists $swaps $master]} {
    error "eco: [llength $instances] instances of $master and no swap for it"
  }
  foreach pair $instances {
    [dict get $swaps $master] [lindex $pair 0]
  }
  puts "eco: [llength $instances] instances of $master swapped ([dict get $swaps $master])"
}
global_connect

# -----------------------------------------------------------------------------
# Placement of the new cells
# -----------------------------------------------------------------------------

# Unchanged cells are locked around each legalization, so that only new and
# resized cells move.
proc unchanged_cells {start_state} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_state $name]} continue
    if {[dict get $start_state $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    lappend cells $inst
  }
  return $cells
}

proc legalize {start_state} {
  set locked [unchanged_cells $start_state]
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

legalize $start_state
report_state "after the swaps"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The constraints' uncertainty is the only margin, so that repair touches
# only paths that fail
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0
legalize $start_state
foreach inst $::anchored {
  $inst setPlacementStatus PLACED
}
report_state "after repair"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Nets that touch a new, resized or moved cell lose their wires and are
# routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_state $name] &&
      [dict get $start_state $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

# -----------------------------------------------------------------------------
# Fill and database
# -----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
density_fill -rules $::env(FILL_CONFIG)
source flow/notch_fill.tcl

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
