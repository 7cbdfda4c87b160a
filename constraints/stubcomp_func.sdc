# -----------------------------------------------------------------------------
# stubcomp_func.sdc
# Functional mode constraints
# -----------------------------------------------------------------------------

# Clocks
create_clock -name clk     -period   8.333 [get_ports clk]
create_clock -name reg_clk -period 100.000 [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Test pins
# Test mode is off in functional operation, so the reset synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in functional operation. The layout flow sets SCAN_EN_FREE to
# leave it open, so that repair also fixes hold on the shift paths.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/stubcomp_common.sdc

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Stub inputs
set_input_delay {*}$core_clock -max 3.75 [get_ports {stub_ch* stub_strobe}]
set_input_delay {*}$core_clock -min 0.00 [get_ports {stub_ch* stub_strobe}]

# Frame outputs
set_output_delay {*}$core_clock -max 2.90 [get_ports frame_*]
set_output_delay {*}$core_clock -min 0.00 [get_ports frame_*]

# Register port
set_input_delay  {*}$register_clock -max 50.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay  {*}$register_clock -min  0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$register_clock -max 50.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_clock -min  0.0 [get_ports {reg_ack reg_rdata*}]

# Scan ports
# The chains are idle in functional operation. Their ports get the budgets of their
# clock's data ports, so that their paths stay short and are repaired for hold.
set core_chains     [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chain_outs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_clock     -max  3.75 $core_chains
set_input_delay  {*}$core_clock     -min  0.00 $core_chains
set_output_delay {*}$core_clock     -max  2.90 $core_chain_outs
set_output_delay {*}$core_clock     -min  0.00 $core_chain_outs
set_input_delay  {*}$register_clock -max 50.0  [get_ports {scan_in[8]}]
set_input_delay  {*}$register_clock -min  0.0  [get_ports {scan_in[8]}]
set_output_delay {*}$register_clock -max 50.0  [get_ports {scan_out[8]}]
set_output_delay {*}$register_clock -min  0.0  [get_ports {scan_out[8]}]

# Asynchronous resets
# rst_n and reg_rst_n enter only the two-flop reset synchronizers of their own
# domains, which release them in step with the clock. Bound the wire to the
# synchronizers and drop hold, because the pins carry no clock.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# No clock launches the reset pins, so there is no hold relation to check.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

source constraints/stubcomp_crossings.sdc
