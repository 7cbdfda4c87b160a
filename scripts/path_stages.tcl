# -----------------------------------------------------------------------------
# path_stages.tcl
# The worst paths of a routed block taken apart stage by stage
# -----------------------------------------------------------------------------

# Times the final layout with the sign-off's parasitics of one corner in one
# mode, as scripts/worst_paths.tcl does, and writes the worst paths with what
# scripts/path_stages.py needs to list each stage: the paths as the timer's
# JSON (instance, cell, pin, net, place, arrival, slew and load of each
# point), and for each net on them its fanout and its load split into pin
# and wire capacitance. A text report of the same paths
# (report_checks -format full_clock_expanded with slew, cap, input pins and
# fanout) goes beside it. This is a report for the run records; the sign-off's
# own timing decides. The delays carry the SDC's derates
# (constraints/stubcomp_common.sdc).
#
# Environment: ODB_FILE (the layout tool's database) or DEF_FILE (a DEF, for
# openroad; the technology and cell LEFs are taken from PLATFORM_DIR and
# SRAM_DIR, or TECH_LEF and CELL_LEFS), SPEF_FILE, MODE (func or shift),
# CORNER (slow, typ or fast), DELAY (max or min, max if unset), COUNT (paths,
# 1 if unset), JSON_FILE, REPORT_FILE (text report, optional), PLATFORM_DIR,
# SRAM, SRAM_DIR; FROM_CELLS, THROUGH_CELLS and TO_CELLS, patterns of
# instances that the paths start at, pass through (their outputs) and end at,
# are optional. Exits 1 where an input cannot be read or no path is found.

proc fail {message} {
  puts stderr "path_stages: $message"
  exit 1
}

proc env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "environment variable $name is not set" }
  return $default
}

proc readable {file what} {
  if {![file readable $file] || [file size $file] == 0} { fail "$what $file cannot be read or is empty" }
  return $file
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set corner [env CORNER]
if {![dict exists $libraries $corner]} { fail "unknown corner $corner (slow, typ or fast)" }
set mode   [env MODE]
set delay  [env DELAY max]
set count  [env COUNT 1]
if {$delay ni {max min}} { fail "DELAY is $delay, not max or min" }
if {![string is integer -strict $count] || $count < 1} { fail "COUNT is $count, not a positive number" }
set json_file [env JSON_FILE]
set sdc_file  [readable constraints/stubcomp_$mode.sdc "constraints of mode $mode"]
set spef_file [readable [env SPEF_FILE] parasitics]

lassign [dict get $libraries $corner] cell_lib sram_lib
read_liberty [readable [env PLATFORM_DIR]/lib/$cell_lib.lib Liberty]
read_liberty [readable [env SRAM_DIR]/lib/[env SRAM]_$sram_lib.lib "SRAM Liberty"]

if {[info exists ::env(DEF_FILE)] && $::env(DEF_FILE) ne ""} {
  set tech_lef [env TECH_LEF [env PLATFORM_DIR]/lef/sg13g2_tech.lef]
  set cell_lefs [env CELL_LEFS "[env PLATFORM_DIR]/lef/sg13g2_stdcell.lef [env SRAM_DIR]/lef/[env SRAM].lef"]
  read_lef [readable $tech_lef "technology LEF"]
  foreach lef $cell_lefs { read_lef [readable $lef LEF] }
  read_def [readable $::env(DEF_FILE) DEF]
  set layout $::env(DEF_FILE)
} else {
  set layout [readable [env ODB_FILE] database]
  read_db $layout
}
if {[catch {read_spef $spef_file} message]} { fail "parasitics $spef_file unreadable: $message" }

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set select {}
if {[info exists ::env(FROM_CELLS)] && $::env(FROM_CELLS) ne ""} {
  set cells [get_cells $::env(FROM_CELLS)]
  if {![llength $cells]} { fail "FROM_CELLS $::env(FROM_CELLS) names no instance" }
  lappend select -from $cells
}
if {[info exists ::env(THROUGH_CELLS)] && $::env(THROUGH_CELLS) ne ""} {
  set pins [get_pins -of_objects [get_cells $::env(THROUGH_CELLS)] -filter "direction == output"]
  if {![llength $pins]} { fail "THROUGH_CELLS $::env(THROUGH_CELLS) names no instance output" }
  lappend select -through $pins
}
if {[info exists ::env(TO_CELLS)] && $::env(TO_CELLS) ne ""} {
  set cells [get_cells $::env(TO_CELLS)]
  if {![llength $cells]} { fail "TO_CELLS $::env(TO_CELLS) names no instance" }
  lappend select -to $cells
}
set paths [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
  -sort_by_slack {*}$select]
if {![llength $paths]} { fail "no $delay path found in mode $mode at corner $corner" }
set paths [lrange $paths 0 [expr {$count - 1}]]

# What is needed of the path objects is taken at once: a later report may
# search anew and leave them stale
set ends {}
set path_pins {}
foreach path $paths {
  lappend ends [list [get_property $path startpoint] [get_property $path endpoint]]
  foreach point [get_property $path points] { lappend path_pins [get_property $point pin] }
}
set worst_slack [get_property [lindex $paths 0] slack]
unset paths

# Each path once more by its own start and end, as JSON and as text
set tmp_json $json_file.checks
set checks {}
if {[info exists ::env(REPORT_FILE)] && $::env(REPORT_FILE) ne ""} {
  set report [open $::env(REPORT_FILE) w]
  close $report
}
set through {}
if {[set at [lsearch -exact $select -through]] >= 0} { set through [lrange $select $at [expr {$at + 1}]] }
foreach end $ends {
  lassign $end from to
  set args [list -path_delay $delay -from $from {*}$through -to $to -group_path_count 1 -endpoint_path_count 1]
  report_checks {*}$args -format json > $tmp_json
  set stream [open $tmp_json]
  set text [string trim [read $stream]]
  close $stream
  file delete $tmp_json
  if {![regexp {"checks"\s*:\s*\[(.*)\]\s*\}$} $text -> inner] || [string trim $inner] eq ""} {
    fail "the timer gave no JSON path from [get_full_name $from] to [get_full_name $to]"
  }
  lappend checks [string trim $inner]
  if {[info exists report]} {
    report_checks {*}$args -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 4 \
      >> $::env(REPORT_FILE)
  }
}

# Fanout and load of each net on the paths, and the place of each instance.
# The layout tool has the loads as properties of a net, in user units;
# openroad's timer has them as methods of a net by scene, in farads.
set cap_unit [sta::capacitance_ui_sta 1.0]
proc net_caps {net} {
  if {![catch {
    set caps {}
    foreach kind {pin_capacitance wire_capacitance capacitance} {
      lappend caps [expr {[get_property $net $kind] * $::cap_unit}]
    }
  }]} { return $caps }
  if {[catch {
    set scene [sta::cmd_scene]
    set caps [list [$net pin_capacitance $scene max] [$net wire_capacitance $scene max] [$net capacitance $scene max]]
  } message]} { fail "cannot read the load of net [get_full_name $net]: $message" }
  return $caps
}
set nets {}
set instances {}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach pin $path_pins {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && ![dict exists $nets [get_full_name $net]]} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    set drivers [llength [get_pins -quiet -of_objects $net -filter "direction == output"]]
    incr drivers [llength [get_ports -quiet -of_objects $net -filter "direction == input"]]
    dict set nets [get_full_name $net] [format \
      {{"fanout": %d, "drivers": %d, "pin_cap": %.6g, "wire_cap": %.6g, "total_cap": %.6g}} \
      $loads $drivers {*}[net_caps $net]]
  }
  if {![get_property $pin is_port]} {
    set instance [get_cells -of_objects $pin]
    set name [get_full_name $instance]
    if {![dict exists $instances $name]} {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        lassign [$inst getLocation] x y
        set box [$inst getBBox]
        dict set instances $name [format {{"master": %s, "x_um": %.3f, "y_um": %.3f, "width_um": %.3f, "orient": %s}} \
          [json_string [[$inst getMaster] getName]] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
          [expr {double([$box getDX]) / $dbu}] [json_string [$inst getOrient]]]
      }
    }
  }
}

set stream [open $json_file w]
puts $stream "{"
puts $stream "  \"layout\": [json_string $layout],"
puts $stream "  \"spef\": [json_string $spef_file],"
puts $stream "  \"mode\": [json_string $mode], \"corner\": [json_string $corner], \"delay\": [json_string $delay],"
puts $stream "  \"units\": {\"time\": \"s\", \"capacitance\": \"F\", \"place\": \"um\"},"
puts $stream "  \"checks\": \[\n[join $checks ",\n"]\n  \],"
set entries {}
dict for {name value} $nets { lappend entries "    [json_string $name]: $value" }
puts $stream "  \"nets\": {\n[join $entries ",\n"]\n  },"
set entries {}
dict for {name value} $instances { lappend entries "    [json_string $name]: $value" }
puts $stream "  \"instances\": {\n[join $entries ",\n"]\n  }"
puts $stream "}"
close $stream
puts "path_stages: [llength $checks] path(s) written to $json_file, worst slack [format %.4f $worst_slack] ns"
