# -----------------------------------------------------------------------------
# fine_floorplan.tcl
# Notch, scan swap and unbuffered SRAM data nets
# -----------------------------------------------------------------------------

source flow/notch.tcl
source flow/scan_swap.tcl

# The SRAM output registers are moved to their data pins after global
# placement (flow/sram_capture.tcl), so the data nets are kept free of the
# buffers that timing-driven placement and repair would put on them
set data_nets 0
foreach sram [[ord::get_db_block] getInsts] {
  if {[[$sram getMaster] getName] ne $::env(SRAM)} continue
  foreach iterm [$sram getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$sram getName] [[$iterm getMTerm] getName] drives nothing"
    }
    $net setDoNotTouch 1
    incr data_nets
  }
}
puts "fine floorplan: $data_nets SRAM data nets kept unbuffered"
