# -----------------------------------------------------------------------------
# wide_die_fine.sed
# Widens the fine-zone derivative's die past the block's slot
# -----------------------------------------------------------------------------

# Fails with: FAIL outline: bounding box 2285.92 x 1296.54 um
s/^DIEAREA ( 0 0 ) ( 2185920 1296540 ) ;/DIEAREA ( 0 0 ) ( 2285920 1296540 ) ;/
