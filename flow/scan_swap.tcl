# -----------------------------------------------------------------------------
# scan_swap.tcl
# Every flop replaced by its scan twin
# -----------------------------------------------------------------------------

# The scan commands crash on this kit once the grid is built, so the flops are
# swapped here in the database. The scan data pins stay open until stitching.
set block        [ord::get_db_block]
set db           [ord::get_db]
set scan_enable  [[$block findBTerm scan_en] getNet]
set twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbpq_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_2 sg13g2_sdfrbp_2
}

set swapped 0
foreach inst [$block getInsts] {
  set flop [[$inst getMaster] getName]
  if {![dict exists $twins $flop]} continue

  set name        [$inst getName]
  set location    [$inst getLocation]
  set orientation [$inst getOrient]
  set status      [$inst getPlacementStatus]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend connections [[$iterm getMTerm] getName] $net
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $flop]] $name]
  $scan setOrient $orientation
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# Exceptions that named the old flops went with them, so read the constraints again
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
