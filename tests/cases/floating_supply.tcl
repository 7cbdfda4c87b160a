# -----------------------------------------------------------------------------
# floating_supply.tcl
# Opens a flop's VDD pin and shorts an SRAM array supply
# -----------------------------------------------------------------------------

# Fails with: FAIL supply pins: 2 of
# Fails with: /VDD on no net
# Fails with: VDDARRAY! on VSS

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# The first scan flop loses its VDD pin, and the array supply of the lane 0
# SRAM is tied to VSS.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbp_1"} {
    [$inst findITerm VDD] disconnect
    break
  }
}
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq "gen_lane\[0\].u_lane.u_sram.u_macro"} {
    [$inst findITerm VDDARRAY!] connect [$block findNet VSS]
  }
}

write_db $::env(CASE_ODB)
