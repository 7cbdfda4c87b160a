# -----------------------------------------------------------------------------
# cts.tcl
# Small clocks, port budgets and repair after the tree
# -----------------------------------------------------------------------------

# Small clocks
# The tree builder can leave a clock of ten registers or fewer without a tree,
# its port wired straight to the clock pins. Such a clock gets one buffer.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [get_nets [get_full_name $source]]
    set registers [get_pins -quiet -of_objects $net -filter is_register_clock]
    if {![llength $registers]} continue
    puts "cts: [get_name $clock] drives [llength $registers] clock pins from its source, buffered"
    insert_buffer -net $net -buffer_cell sg13g2_buf_8 \
      -buffer_name [get_name $clock]_root_buffer -net_name [get_name $clock]_root
  }
}

# Port budgets
# The port delays count from the mean clock arrival at the registers, which is
# known only once the tree stands, so the constraints are read again here.
source [file join [file dirname [info script]] modes.tcl]

# Repair
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
