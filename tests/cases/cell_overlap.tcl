# -----------------------------------------------------------------------------
# cell_overlap.tcl
# Places one scan flop on top of another
# -----------------------------------------------------------------------------

# Fails with: FAIL placement: check_placement failed

read_db $::env(ODB_FILE)

set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbp_1"} {
    lappend flops $inst
  }
  if {[llength $flops] == 2} break
}
lassign $flops first second
$second setLocation {*}[$first getLocation]

write_db $::env(CASE_ODB)
