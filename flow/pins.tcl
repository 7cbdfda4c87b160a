# -----------------------------------------------------------------------------
# pins.tcl
# Port pins by interface and edge
# -----------------------------------------------------------------------------

source flow/geometry.tcl
set geometry [floorplan_geometry]

# Bits of a port, lowest first, found by name in the design
proc bus {name} {
  set pattern [format {^%s\[([0-9]+)\]$} $name]
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} { return [list $port] }
    if {[regexp $pattern $port -> bit]} { lappend found [list $bit $port] }
  }
  if {![llength $found]} { error "no port named $name" }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Horizontal pins on Metal3 cross the vertical edges, vertical pins on Metal2
# the horizontal ones, each 1 um long and on its layer's track.
set track_y  0.42
set track_x  0.48
set length   1.0
set across   [list $length 0.2]
set upright  [list 0.2 $length]

# West edge: the stub channels, centred on the band between the SRAM rows. Even
# channels lie north of the strobe and odd ones south, each nearer its SRAM row.
set west {}
foreach channel {0 2 4 6} { lappend west {*}[bus stub_ch$channel] }
lappend west stub_strobe
foreach channel {7 5 3 1} { lappend west {*}[bus stub_ch$channel] }
set band_y0 [dict get $geometry pin_band_y0]
set band_y1 [dict get $geometry pin_band_y1]
set pitch [expr {floor(($band_y1 - $band_y0) / ([llength $west] + 1) / $track_y) * $track_y}]
set top [snap [expr {($band_y0 + $band_y1) / 2 + ([llength $west] - 1) / 2.0 * $pitch}] $track_y]
foreach pin $west {
  place_pin -pin_name $pin -layer Metal3 -location [list [expr {[dict get $geometry die_x0] + $length / 2}] $top] -pin_size $across
  set top [expr {$top - $pitch}]
}

# Notch: frame outputs on its two inner edges, in bit order round the inner corner
set notch_x [dict get $geometry notch_x]
set notch_y [dict get $geometry notch_y]
set corner_gap 5.0
set notch_pins [concat frame_start frame_valid [bus frame_data]]
set half [expr {([llength $notch_pins] + 1) / 2}]
set on_west [lrange $notch_pins 0 [expr {$half - 1}]]
set on_south [lrange $notch_pins $half end]
set pitch [expr {6 * $track_y}]
set y [snap [expr {$notch_y + $corner_gap + ([llength $on_west] - 1) * $pitch}] $track_y]
foreach pin $on_west {
  place_pin -pin_name $pin -layer Metal3 -location [list [expr {$notch_x - $length / 2}] $y] -pin_size $across
  set y [expr {$y - $pitch}]
}
set pitch [expr {6 * $track_x}]
set x [snap [expr {$notch_x + $corner_gap}] $track_x]
foreach pin $on_south {
  place_pin -pin_name $pin -layer Metal2 -location [list $x [expr {$notch_y - $length / 2}]] -pin_size $upright
  set x [expr {$x + $pitch}]
}

# South edge: clocks, resets, test and register port, east of the south SRAM row
set south [list clk rst_n test_mode scan_en]
lappend south {*}[bus scan_in] {*}[bus scan_out]
lappend south reg_clk reg_rst_n reg_req reg_write
lappend south {*}[bus reg_addr] {*}[bus reg_wdata] reg_ack {*}[bus reg_rdata]
set span_x0 [expr {[dict get $geometry row_end_x] + [dict get $geometry sram_gap]}]
set span_x1 [dict get $geometry core_x1]
set pitch [expr {floor(($span_x1 - $span_x0) / ([llength $south] + 1) / $track_x) * $track_x}]
set x [snap [expr {$span_x0 + $pitch}] $track_x]
foreach pin $south {
  place_pin -pin_name $pin -layer Metal2 -location [list $x [expr {[dict get $geometry die_y0] + $length / 2}]] -pin_size $upright
  set x [expr {$x + $pitch}]
}

# Every port has its place
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] belongs to no pin group"
  }
}
