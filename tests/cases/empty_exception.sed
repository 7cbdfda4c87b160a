# -----------------------------------------------------------------------------
# empty_exception.sed
# Renames the crossing unit, emptying its exception lists
# -----------------------------------------------------------------------------
# Fails with: set_max_delay does nothing: one of its lists is empty
# Fails with: set_false_path does nothing: one of its lists is empty
s/^\(set crossing_unit *\)u_reg_port$/\1u_register_port/
