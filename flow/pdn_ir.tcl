# -----------------------------------------------------------------------------
# pdn_ir.tcl
# Static IR drop of the placed design
# -----------------------------------------------------------------------------

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(SRAM_DIR)/lib/$::env(SRAM)_typ_1p20V_25C.lib
read_db $::env(ODB_FILE)

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc constraints/stubcomp_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Stub data is taken as random, and every SRAM is read in every cycle
set_power_activity -input -activity 0.5
set srams [get_cells -hierarchical -filter "ref_name == $::env(SRAM)"]
foreach {pin duty} {A_MEN 1.0 A_REN 1.0 A_WEN 0.0} {
  set_power_activity -pins [get_pins -of_objects $srams -filter "name == $pin"] -activity 0.0 -duty $duty
}
with_output_to_variable power_report { report_power }

# -----------------------------------------------------------------------------
# Kit resistances
# -----------------------------------------------------------------------------

# The platform's RC settings overwrite the layer resistances in the database
# (Metal1 at ten times the kit's sheet value, vias at a tenth), so the grid is
# solved with the values of the technology LEF.
set tech       [ord::get_db_tech]
set handle     [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef r]
set layer_name {}
set restored   0
foreach line [split [read $handle] \n] {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer_name $name
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer_name} {
    set layer_name {}
  } elseif {$layer_name ne {} && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)} $line -> value]} {
    [$tech findLayer $layer_name] setResistance $value
    incr restored
  }
}
close $handle
if {$restored < 10} {
  error "only $restored layer resistances found in the technology LEF"
}

# -----------------------------------------------------------------------------
# Drop per net
# -----------------------------------------------------------------------------

# The chip's TopMetal2 straps are assumed to cross the block every FEED_PITCH
# for each net, VDD a quarter and VSS three quarters of a pitch above the die's
# lower edge. Each crossing with a TopMetal1 strap of the block feeds the grid.
set supply        1.2
set limit_percent 3.0
set feed_pitch    $::env(FEED_PITCH)
set block         [ord::get_db_block]
set units         [$block getDbUnitsPerMicron]
set die_y0        [expr {double([[$block getDieArea] yMin]) / $units}]
set top_layer     [$tech findLayer TopMetal1]

set summary {}
foreach {net_name volts phase} [list VDD $supply 0.25 VSS 0.0 0.75] {
  set net     [$block findNet $net_name]
  set sources [file join $::env(REPORT_DIR) $net_name.vsrc]
  set handle  [open $sources w]
  set feeds   0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_layer} continue
      if {[$box getDX] >= [$box getDY]} continue
      set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set width [expr {double([$box getDX]) / $units}]
      set y0    [expr {double([$box yMin]) / $units}]
      set y1    [expr {double([$box yMax]) / $units}]
      set strap [expr {int(ceil(($y0 - $die_y0) / $feed_pitch - $phase))}]
      for {} {($strap + $phase) * $feed_pitch + $die_y0 <= $y1} {incr strap} {
        set y [expr {($strap + $phase) * $feed_pitch + $die_y0}]
        puts $handle [format "%.3f, %.3f, %.2f, %.3f" $x $y $width $volts]
        incr feeds
      }
    }
  }
  close $handle
  if {$feeds == 0} {
    error "no TopMetal1 strap of $net_name meets a feed point"
  }

  set voltages [file join $::env(REPORT_DIR) $net_name.voltage.csv]
  file delete $voltages
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages

  # Worst pin, read back from the voltage file
  set handle [open $voltages r]
  set worst  0.0
  set pins   0
  foreach line [split [read $handle] \n] {
    set value [string trim [lindex [split $line ,] end]]
    if {![string is double -strict $value]} continue
    set worst [expr {max($worst, abs($volts - $value))}]
    incr pins
  }
  close $handle
  if {$pins == 0} {
    error "$voltages holds no pin voltage"
  }
  set percent [expr {100.0 * $worst / $supply}]
  set verdict [expr {$percent <= $limit_percent ? "PASS" : "FAIL"}]
  lappend summary [format "%-4s %5d feeds %7d pins  worst drop %6.2f mV  %5.3f %%  %s" \
    $net_name $feeds $pins [expr {1000.0 * $worst}] $percent $verdict]
}

set handle [open $::env(REPORT_FILE) w]
puts $handle "Static IR drop at $supply V, typical corner, feed pitch $feed_pitch um, limit $limit_percent %"
puts $handle $power_report
puts $handle [join $summary \n]
close $handle
puts [join $summary \n]
if {[string match *FAIL* $summary]} {
  error "IR drop above $limit_percent % of the supply"
}
