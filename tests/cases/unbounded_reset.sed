# -----------------------------------------------------------------------------
# unbounded_reset.sed
# Drops the delay bound of the reset pins
# -----------------------------------------------------------------------------
# Fails with: FAIL endpoints: 2 unconstrained
# Fails with: u_reset_sync.sync_stage1
/^set_max_delay .* -from \[get_ports {rst_n reg_rst_n}\]/d
