# -----------------------------------------------------------------------------
# notch_fill.tcl
# Metal fill kept out of the notch
# -----------------------------------------------------------------------------

# The fill generator covers the whole die, the notch included, which belongs
# to the link serializer. Every fill shape that reaches into the notch goes.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
lassign $::env(NOTCH_AREA) notch_x notch_y
set notch_x0 [expr {round($notch_x * $units)}]
set notch_y0 [expr {round($notch_y * $units)}]

set removed 0
foreach fill [$block getFills] {
  set box [$fill getRect]
  if {[$box xMax] > $notch_x0 && [$box yMax] > $notch_y0} {
    odb::dbFill_destroy $fill
    incr removed
  }
}
puts "notch_fill: $removed fill shapes removed from the notch above ($notch_x, $notch_y) um"
