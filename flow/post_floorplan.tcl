# -----------------------------------------------------------------------------
# post_floorplan.tcl
# Notch keep-out and scan flop swap
# -----------------------------------------------------------------------------

source flow/notch.tcl
source flow/scan_swap.tcl
