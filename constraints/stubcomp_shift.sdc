# -----------------------------------------------------------------------------
# stubcomp_shift.sdc
# Scan shift mode constraints
# -----------------------------------------------------------------------------

# Clocks
# The tester shifts both clocks at 25 MHz.
create_clock -name clk     -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Test pins
# Shift mode holds test mode on, so the tester drives the resets past the synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

source constraints/stubcomp_common.sdc

# Tester timing
# The tester applies inputs up to 10 ns after its clock edge and strobes outputs
# 10 ns before the next one. The 50 ns register port budgets bind functional mode
# only, because the port is idle in shift and the tester does not sample it.
source /opt/signoff/sdc.tcl
set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]
set tester_input   10.0
set tester_output  10.0

# Core clock ports
set core_inputs  [get_ports {stub_ch* stub_strobe rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {frame_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_clock -max $tester_input  $core_inputs
set_input_delay  {*}$core_clock -min 0.0            $core_inputs
set_output_delay {*}$core_clock -max $tester_output $core_outputs
set_output_delay {*}$core_clock -min 0.0           $core_outputs

# Register clock ports
set register_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata* reg_rst_n scan_in[8]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[8]}]
set_input_delay  {*}$register_clock -max $tester_input  $register_inputs
set_input_delay  {*}$register_clock -min 0.0            $register_inputs
set_output_delay {*}$register_clock -max $tester_output $register_outputs
set_output_delay {*}$register_clock -min 0.0            $register_outputs

source constraints/stubcomp_crossings.sdc
