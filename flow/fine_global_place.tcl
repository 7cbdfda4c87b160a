# -----------------------------------------------------------------------------
# fine_global_place.tcl
# Spares and SRAM output registers after global placement
# -----------------------------------------------------------------------------

source flow/spare_cells.tcl
source flow/sram_capture.tcl
