# -----------------------------------------------------------------------------
# stubcomp_crossings.sdc
# Register port crossings between clk and reg_clk
# -----------------------------------------------------------------------------

# Launch registers of the crossings: their unit, then their names in it
set crossing_unit         u_reg_port
set request_registers     {*req_q*}
set qualified_registers   {*write_q* *addr_q* *wdata_q*}
set acknowledge_registers {*ack_level*}
set read_data_registers   {*rdata_hold*}

# Flat and hierarchical netlists name the unit with . or /, so match the local
# name and filter the path.
proc crossing_registers {unit patterns} {
  set cells {}
  foreach pattern $patterns {
    lappend cells {*}[get_cells -hierarchical $pattern -filter "full_name =~ ${unit}*"]
  }
  return $cells
}
set to_core [crossing_registers $crossing_unit [concat $request_registers $qualified_registers]]
set to_port [crossing_registers $crossing_unit [concat $acknowledge_registers $read_data_registers]]

# Longest crossing delay, one clk period less a margin
set crossing_bound 8.0

# The request level enters a two-flop synchronizer on clk, and address, direction
# and write data are held stable by the handshake until the synchronized request
# has been answered. Bound their skew to one clk period and drop the hold check,
# because no clk edge samples them while they change.
set_max_delay $crossing_bound -ignore_clock_latency \
  -from $to_core -to [get_clocks clk]
# No clk edge relates to the launch, so the crossing has no hold check.
set_false_path -hold \
  -from $to_core -to [get_clocks clk]

# The acknowledge level enters a two-flop synchronizer on reg_clk, and the read data
# is held in the core until that acknowledge has been synchronized. Same bound and
# reason as the request direction.
set_max_delay $crossing_bound -ignore_clock_latency \
  -from $to_port -to [get_clocks reg_clk]
# No reg_clk edge relates to the launch, so the crossing has no hold check.
set_false_path -hold \
  -from $to_port -to [get_clocks reg_clk]
