# -----------------------------------------------------------------------------
# report_timing.tcl
# Slow corner timing of the placed design
# -----------------------------------------------------------------------------

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(SRAM_DIR)/lib/$::env(SRAM)_slow_1p08V_125C.lib
read_db $::env(ODB_FILE)

# Functional mode as sign-off reads it, with scan enable held low
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc constraints/stubcomp_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

with_output_to_variable text {
  puts "Slow corner, functional mode, placement parasitics, ideal clocks"
  puts ""
  check_setup -verbose
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  foreach clock {clk reg_clk} {
    report_checks -path_delay max -group_path_count 1 -to [get_clocks $clock] -format full_clock_expanded -fields {slew cap fanout}
  }
  report_checks -path_delay min -format full_clock_expanded
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set handle [open $::env(REPORT_FILE) w]
puts $handle $text
close $handle
