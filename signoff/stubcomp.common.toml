# ------------------------------------------------------------------------------
# stubcomp.common.toml
# Sign-off settings shared by every level
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/stubcomp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/stubcomp_shift.sdc"]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# The chains are idle in functional mode, yet their ports are timed there so
# that repair keeps their paths short. Chains 0 to 7 are on clk and take the
# stub and frame budgets, chain 8 is on reg_clk and takes the register port's.
[[timing.port]]
name     = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]",
            "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]"]
modes    = ["func"]
input_ns = [0.0, 3.75]
driver   = "sg13g2_buf_4"
load_ff  = 10.0

[[timing.port]]
name      = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
             "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
modes     = ["func"]
output_ns = [0.0, 2.9]
driver    = "sg13g2_buf_4"
load_ff   = 10.0

[[timing.port]]
name     = "scan_in[8]"
modes    = ["func"]
input_ns = [0.0, 50.0]
driver   = "sg13g2_buf_4"
load_ff  = 10.0

[[timing.port]]
name      = "scan_out[8]"
modes     = ["func"]
output_ns = [0.0, 50.0]
driver    = "sg13g2_buf_4"
load_ff   = 10.0

# In shift the tester drives every input up to 10 ns after its clock edge and
# strobes every output 10 ns before the next one, on every port alike.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The scan flops and chains are put in by the layout flow, so the netlist is
# compared with the RTL with scan enable low. scan_out is tied low in the RTL
# and driven by the chains in the layout.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.req_q", "u_reg_port.ack_level"]
reason = "request and acknowledge levels of the four-phase handshake, each held until the other side has answered"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.sync_stage1"]
reason = "core reset pin, asserted and released through two clk flops"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reg_port.u_reg_reset_sync.sync_stage1", "u_reg_port.u_reg_reset_sync.sync_stage2"]
reason = "port reset pin, asserted at once on the reg_clk side and released through two reg_clk flops"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reg_port.u_port_reset_sync.sync_stage1"]
reason = "port reset pin, asserted and released through two clk flops on the core side of the handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.write_q", "u_reg_port.addr_q", "u_reg_port.wdata_q"]
reason = "loaded only as the request rises and held until it is answered, then taken into clk on the start that the synchronized request gives"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.rdata_hold"]
reason = "loaded in clk when the access completes and held while the acknowledge is high, then taken into reg_clk behind the synchronized acknowledge"
