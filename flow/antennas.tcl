# -----------------------------------------------------------------------------
# antennas.tcl
# Antenna repair after global routing
# -----------------------------------------------------------------------------

# The margin keeps nets that the detailed router lengthens within the rule
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
