# -----------------------------------------------------------------------------
# missing_port.sed
# Names a reset port that the design lacks
# -----------------------------------------------------------------------------
# Fails with: port 'reset_n' not found
s/^\(set_false_path -hold -from \[get_ports {\)rst_n /\1reset_n /
