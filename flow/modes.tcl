# -----------------------------------------------------------------------------
# modes.tcl
# Functional and shift constraints for repair
# -----------------------------------------------------------------------------

# The functional constraints leave scan enable free, so that repair sees the
# shift paths, but they drop hold on the reset ports, which shift mode times
# against the tester. Shift mode is therefore timed beside functional mode from
# the tree on. Naming the first mode drops the constraints read so far, so the
# functional ones are read again into it. Both count their port delays from
# the tree's mean arrival.
set ::clock_tree_built 1

set_mode func
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

set_mode shift
source $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}

# Later steps and the written constraints are functional
set_mode func
