# -----------------------------------------------------------------------------
# clock_tree.tcl
# Insertion delay, skew and port register spread per corner
# -----------------------------------------------------------------------------

set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
define_corners {*}[dict keys $corners]
dict for {corner names} $corners {
  read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/[lindex $names 0].lib
  read_liberty -corner $corner $::env(SRAM_DIR)/lib/$::env(SRAM)_[lindex $names 1].lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Parasitics
# A routed database has its extracted SPEF, which then serves both corners.
# Before routing, the wires are estimated from the placement.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

# Tree
# A register clock pin on the clock's own source net has no tree above it
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set direct [get_pins -quiet -of_objects [get_nets [get_full_name $source]] -filter is_register_clock]
    if {[llength $direct]} {
      error "[get_name $clock] has no tree: [llength $direct] clock pins on its source net"
    }
  }
}

# Register groups
# A register counts as a port register where a port reaches its data pin, or
# its output reaches a port, through logic alone.
proc clock_pins {pins} {
  set cells [get_cells -quiet -of_objects $pins]
  if {![llength $cells]} { return {} }
  return [get_pins -quiet -of_objects $cells -filter is_register_clock]
}

# The SRAMs' clock pins are no part of the mean, as for the port budgets
proc flops {clock} {
  set cells [lmap cell [all_registers -clock $clock -edge_triggered] {
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
    set cell
  }]
  get_pins -of_objects $cells -filter is_register_clock
}

proc input_registers {ports} {
  clock_pins [get_fanout -flat -endpoints_only -from [get_ports $ports]]
}

proc output_registers {ports} {
  clock_pins [get_fanin -flat -startpoints_only -to [get_ports $ports]]
}

set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == $::env(SRAM)" *] -filter "name == A_CLK"]

set groups [list \
  clk     "all flops"              [flops clk] \
  clk     "stub input registers"   [input_registers {stub_ch* stub_strobe}] \
  clk     "frame output registers" [output_registers {frame_*}] \
  clk     "SRAM clock pins"        $sram_clocks \
  reg_clk "all flops"              [flops reg_clk] \
  reg_clk "port input registers"   [input_registers {reg_req reg_write reg_addr* reg_wdata*}] \
  reg_clk "port output registers"  [output_registers {reg_ack reg_rdata*}] \
]

# Arrival of the rising clock edge at a pin, midway between early and late,
# as the port budgets take it
proc arrival {pin clock corner} {
  with_output_to_variable report [list report_arrival -scene $corner -digits 4 $pin]
  set head "($clock ^) r "
  set at [string first $head $report]
  if {$at < 0 || [scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising $clock arrival at [get_full_name $pin] in $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Figures
# The spread is the largest distance of a group's arrivals from the mean
# arrival over all flops of its clock, where the port budgets count from.
set limit 0.30
set lines {}
lappend lines [format "%-8s %-5s %-24s %6s %8s %8s %8s %8s %8s" \
  clock corner group pins min max mean skew spread]
foreach corner [dict keys $corners] {
  set means {}
  foreach {clock name pins} $groups {
    if {![llength $pins]} { error "$clock $name: no pins found" }
    set times [lmap pin $pins { arrival $pin $clock $corner }]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    if {$name eq "all flops"} { dict set means $clock [mean $times] }
    set centre [dict get $means $clock]
    set spread [expr {max($high - $centre, $centre - $low)}]
    set mark ""
    if {$name ne "all flops" && $name ne "SRAM clock pins" && $spread > $limit} { set mark " over $limit" }
    lappend lines [format "%-8s %-5s %-24s %6d %8.3f %8.3f %8.3f %8.3f %8.3f%s" \
      $clock $corner $name [llength $pins] $low $high [mean $times] [expr {$high - $low}] $spread $mark]
  }
}

# Clock gates
# Each gate's registers are found through the buffers and inverters on its
# output, and the gate's distance to their centre shows whether it was placed
# by them. The tree builder may build a branch of inverter pairs.
proc gated_pins {pin} {
  set found {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set master [get_property $cell ref_name]
    if {[get_property $load is_register_clock]} {
      lappend found $load
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      set found [concat $found [gated_pins [get_pins -of_objects $cell -filter "direction == output"]]]
    }
  }
  return $found
}

proc location {pin} {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$box xCenter] / double($micron)}] [expr {[$box yCenter] / double($micron)}]
}

set gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]
set gate_lines {}
lappend gate_lines [format "%-60s %5s %8s %8s %8s %8s" gate flops x y distance arrival]
set gated 0
foreach gate [lsort [lmap cell $gates { get_full_name $cell }]] {
  set output [get_pins $gate/GCLK]
  set pins [gated_pins $output]
  if {![llength $pins]} { error "clock gate $gate drives no register" }
  incr gated [llength $pins]
  lassign [location $output] x y
  set xs [lmap pin $pins { lindex [location $pin] 0 }]
  set ys [lmap pin $pins { lindex [location $pin] 1 }]
  set distance [expr {abs($x - [mean $xs]) + abs($y - [mean $ys])}]
  lappend gate_lines [format "%-60s %5d %8.1f %8.1f %8.1f %8.3f" $gate [llength $pins] $x $y $distance \
    [arrival [get_pins $gate/CLK] clk slow]]
}

set buffers [concat [get_cells -quiet -filter "ref_name =~ sg13g2_buf*" *] [get_cells -quiet -filter "ref_name =~ sg13g2_inv*" *]]
set tree_buffers [lmap cell $buffers {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {![llength [get_property $output clocks]]} continue
  set cell
}]

set handle [open $::env(REPORT_FILE) w]
puts $handle "Clock arrivals in ns, rising edge, midway between early and late"
puts $handle ""
puts $handle [join $lines \n]
puts $handle ""
puts $handle "Clock tree: [llength $tree_buffers] buffers and inverters, [llength $gates] clock gates driving $gated register and SRAM clock pins"
puts $handle ""
puts $handle "Clock gates: registers driven, placement in um, Manhattan distance to the registers' centre, clk arrival at the gate (slow)"
puts $handle ""
puts $handle [join $gate_lines \n]
close $handle
