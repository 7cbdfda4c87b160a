# -----------------------------------------------------------------------------
# check_constraints.tcl
# One mode's constraints held against the placed design
# -----------------------------------------------------------------------------

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(SRAM_DIR)/lib/$::env(SRAM)_slow_1p08V_125C.lib
read_db $::env(ODB_FILE)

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

# Constraints
# Scan enable is held as sign-off holds it, so the flow's free setting is dropped.
# A name that matches nothing, or an exception left with an empty list, is only
# a warning of the timer, so every message printed while reading fails.
unset -nocomplain ::env(SCAN_EN_FREE)
set sdc_file $::env(SDC_FILE)
with_output_to_variable text { read_sdc $sdc_file }
set messages [lsearch -all -inline -regexp [split $text \n] {\S}]
set count [llength $messages]
report [expr {$count == 0}] "sdc" \
  "$count message[expr {$count == 1 ? "" : "s"}] while reading $sdc_file"
foreach line $messages { puts "  $line" }

# Unconstrained endpoints
# check_setup also lists data pins that only a set_max_delay reaches, such as
# the first stage of a reset synchronizer, so each listed endpoint is passed
# when a path delay or a clocked check still ends on it.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set listed {}
set expected 0
foreach line [split $text \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> expected]} {
    continue
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend listed $name
  } elseif {[string trim $line] ne ""} {
    report 0 "endpoints" "unread line of check_setup: $line"
  }
}
if {[llength $listed] != $expected} {
  report 0 "endpoints" "check_setup counts $expected unconstrained endpoints and lists [llength $listed]"
}

set open {}
foreach name $listed {
  if {[string first / $name] >= 0} {
    set objects [get_pins -quiet $name]
  } else {
    set objects [get_ports -quiet $name]
  }
  set bounded 0
  if {$objects ne ""} {
    foreach end [find_timing_paths -to $objects -path_delay max] {
      if {![$end is_unconstrained]} { set bounded 1 }
    }
  }
  if {!$bounded} { lappend open $name }
}
report [expr {[llength $open] == 0}] "endpoints" \
  "[llength $open] unconstrained, [expr {[llength $listed] - [llength $open]}] more listed by check_setup but bounded"
foreach name [lrange $open 0 19] { puts "  $name" }

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
