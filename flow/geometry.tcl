# -----------------------------------------------------------------------------
# geometry.tcl
# Floorplan regions shared by the macro and pin scripts
# -----------------------------------------------------------------------------

# Regions in microns: die and core boxes, the notch, the SRAM rows and the band
# between them. The SRAMs stand in two rows of four across the west part.
proc floorplan_geometry {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set sram  [[ord::get_db] findMaster $::env(SRAM)]

  set geometry {}
  foreach {key value} [list \
      die_x0  [$die xMin]  die_y0  [$die yMin]  die_x1  [$die xMax]  die_y1  [$die yMax] \
      core_x0 [$core xMin] core_y0 [$core yMin] core_x1 [$core xMax] core_y1 [$core yMax] \
      sram_width [$sram getWidth] sram_height [$sram getHeight]] {
    dict set geometry $key [expr {double($value) / $units}]
  }
  lassign $::env(NOTCH_AREA) notch_x notch_y
  dict set geometry notch_x $notch_x
  dict set geometry notch_y $notch_y

  # The core steps back from the notch by the same margin as from the die edge
  set margin_x [expr {[dict get $geometry core_x0] - [dict get $geometry die_x0]}]
  set margin_y [expr {[dict get $geometry core_y0] - [dict get $geometry die_y0]}]
  dict set geometry core_notch_x [expr {$notch_x - $margin_x}]
  dict set geometry core_notch_y [expr {$notch_y - $margin_y}]

  # Four SRAM columns across the west part, with at least 20 um left between
  # the last column and the east part. The column pitch is a whole number of
  # 151.2 um, twice the strap pitch and a whole number of sites, so that every
  # SRAM edge lies at one of two places in the strap period and the grid can
  # keep its straps clear of them all. A narrower west part takes the widest
  # pitch in whole sites (SRAM_COLUMN_STEP 0.48), and the grid then finds a
  # strap offset clear of the eight edge places.
  set west_width  [expr {[dict get $geometry core_notch_x] - [dict get $geometry core_x0]}]
  set sram_width  [dict get $geometry sram_width]
  set column_step 151.2
  if {[info exists ::env(SRAM_COLUMN_STEP)]} {
    set column_step $::env(SRAM_COLUMN_STEP)
  }
  set pitch [expr {floor(($west_width - $sram_width - 20.0) / 3.0 / $column_step) * $column_step}]
  set gap   [expr {$pitch - $sram_width}]
  if {$gap < 40.0} {
    error "the west part is [format %.1f $west_width] um wide and leaves [format %.1f $gap] um between SRAM columns, less than 40 um"
  }
  dict set geometry sram_gap $gap
  dict set geometry sram_pitch [expr {[dict get $geometry sram_width] + $gap}]
  dict set geometry north_row_y [expr {[dict get $geometry core_y1] - [dict get $geometry sram_height]}]
  dict set geometry south_row_y [dict get $geometry core_y0]
  dict set geometry row_end_x [expr {[dict get $geometry core_x0] + 4 * [dict get $geometry sram_width] + 3 * $gap}]
  dict set geometry band_y0 [expr {[dict get $geometry core_y0] + [dict get $geometry sram_height]}]
  dict set geometry band_y1 [dict get $geometry north_row_y]

  # The pins' band lies between rows of SRAMs PIN_SRAM_HEIGHT tall, where a
  # derivative keeps the pins of a release with other SRAMs
  set pin_sram_height [dict get $geometry sram_height]
  if {[info exists ::env(PIN_SRAM_HEIGHT)]} {
    set pin_sram_height $::env(PIN_SRAM_HEIGHT)
  }
  dict set geometry pin_band_y0 [expr {[dict get $geometry core_y0] + $pin_sram_height}]
  dict set geometry pin_band_y1 [expr {[dict get $geometry core_y1] - $pin_sram_height}]
  return $geometry
}
