# -----------------------------------------------------------------------------
# worst_paths.tcl
# Worst paths of the routed block, as a record
# -----------------------------------------------------------------------------

# Times the final database with the sign-off's parasitics of one corner in one
# mode, and writes the worst paths as JSON for scripts/worst_paths.py. This is
# a report for the run records; the sign-off's own timing decides.
#
# Environment: ODB_FILE, SPEF_FILE, MODE (func or shift), CORNER (slow, typ or
# fast), DELAY (max or min), COUNT (paths per group), JSON_FILE, PLATFORM_DIR,
# SRAM, SRAM_DIR; FROM_CELLS, a pattern of instances that the paths must
# start from, and THROUGH_CELLS, a pattern of instances whose outputs the
# paths must pass, are optional.

set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $libraries $::env(CORNER)] cell_lib sram_lib
read_liberty $::env(PLATFORM_DIR)/lib/$cell_lib.lib
read_liberty $::env(SRAM_DIR)/lib/$::env(SRAM)_$sram_lib.lib
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc constraints/stubcomp_$::env(MODE).sdc
set_propagated_clock [all_clocks]

set from {}
if {[info exists ::env(FROM_CELLS)] && $::env(FROM_CELLS) ne ""} {
  set from [list -from [get_cells $::env(FROM_CELLS)]]
}
if {[info exists ::env(THROUGH_CELLS)] && $::env(THROUGH_CELLS) ne ""} {
  lappend from -through [get_pins -of_objects [get_cells $::env(THROUGH_CELLS)] -filter "direction == output"]
}
report_checks -path_delay $::env(DELAY) -group_path_count $::env(COUNT) -endpoint_path_count 1 \
  {*}$from -format json > $::env(JSON_FILE)
report_wns
report_tns
