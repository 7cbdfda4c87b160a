# -----------------------------------------------------------------------------
# synth.tcl
# Synthesis of stubcomp to the slow corner cells
# -----------------------------------------------------------------------------

# Inputs
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set design_json  [setting DESIGN_JSON design.json]
set output_dir   [setting SYNTH_DIR build/flow/synth]
set sdc_file     [setting SYNTH_SDC constraints/stubcomp_func.sdc]
set num_tables   [setting NUM_TABLES ""]
set threads      [setting NUM_CORES 4]
set dont_use     [setting SYNTH_DONT_USE ""]
set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)
set sram         [setting SRAM RM_IHPSG13_1P_512x16_c2_bm_bist]
file mkdir $output_dir

# File list from the design description
set handle [open $design_json]
set description [read $handle]
close $handle
proc json_list {text key} {
  if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $text -> body]} { return {} }
  return [regexp -all -inline {[^",\s]+} $body]
}
regexp {"top"\s*:\s*"([^"]+)"} $description -> top
set sources  [json_list $description files]
set includes [json_list $description inc]

# Libraries
# The cell library goes first, as it sets the time unit.
set_thread_count $threads
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
read_lef -tech $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram.lef
if {$dont_use ne ""} { set_dont_use $dont_use }

# Register names and polarity stay as written, so that sign-off can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units are kept for their names alone, and logic is optimised across them
set_keep_hierarchy -all -across

# Sources
set read_options [list -top $top]
foreach folder $includes { lappend read_options -include $folder }
if {$num_tables ne ""} { lappend read_options -parameter NUM_TABLES=$num_tables }
read_rtl {*}$read_options {*}$sources

# Constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates stay, also where an enable looks constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# Instantiated reset selects stay as single cells, so that the test path keeps
# out of the functional reset logic
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1"]

synthesize
report_results

# Netlist
set netlist $output_dir/$top.v
write_netlist -flat -paths $netlist

# Cell count by top-level unit
# Cell areas come from the Liberty files, unit names from the flat cell names.
set areas {}
foreach library [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram}_slow_1p08V_125C.lib] {
  set handle [open $library]
  set text [read $handle]
  close $handle
  set headers [regexp -all -indices -inline {\mcell\s*\(\s*"?\w+"?\s*\)} $text]
  lappend headers [list [string length $text] 0]
  foreach this [lrange $headers 0 end-1] next [lrange $headers 1 end] {
    set body [string range $text [lindex $this 0] [lindex $next 0]]
    if {[regexp {cell\s*\(\s*"?(\w+)"?\s*\).*?\marea\s*:\s*([0-9.]+)} $body -> cell area]} {
      dict set areas $cell $area
    }
  }
}
set handle [open $netlist]
set counts {}
while {[gets $handle line] >= 0} {
  if {![regexp {^\s*(\w+)\s+\\?(\S+)\s*\(} $line -> cell name]} continue
  if {![dict exists $areas $cell]} continue
  # A unit is the path down to its first u_ instance, such as gen_lane[3].u_encoder
  set unit top
  set path {}
  foreach part [lrange [split $name .] 0 end-1] {
    lappend path $part
    if {[string match u_* $part]} {
      set unit [join $path .]
      break
    }
  }
  if {[string match RM_IHPSG13_* $cell]} {
    set kinds {macros macro_area}
  } elseif {[regexp {^sg13g2_s?df} $cell]} {
    set kinds {cells flops cell_area flop_area}
  } else {
    set kinds {cells cell_area}
  }
  foreach kind $kinds {
    set step [expr {[string match *_area $kind] ? [dict get $areas $cell] : 1}]
    set total [expr {[dict exists $counts $unit $kind] ? [dict get $counts $unit $kind] : 0}]
    dict set counts $unit $kind [expr {$total + $step}]
  }
}
close $handle

set handle [open $output_dir/units.rpt w]
set columns {cells flops macros cell_area flop_area macro_area}
puts $handle [format "%-24s %8s %8s %7s %12s %12s %12s" unit {*}$columns]
set sums {}
foreach unit [lsort -dictionary [dict keys $counts]] {
  set row {}
  foreach kind $columns {
    set value [expr {[dict exists $counts $unit $kind] ? [dict get $counts $unit $kind] : 0}]
    lappend row $value
    dict set sums $kind [expr {([dict exists $sums $kind] ? [dict get $sums $kind] : 0) + $value}]
  }
  puts $handle [format "%-24s %8d %8d %7d %12.1f %12.1f %12.1f" $unit {*}$row]
}
puts $handle [format "%-24s %8d %8d %7d %12.1f %12.1f %12.1f" total {*}[lmap kind $columns {dict get $sums $kind}]]
close $handle
