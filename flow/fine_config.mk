# -----------------------------------------------------------------------------
# fine_config.mk
# Layout flow settings of the fine-zone derivative
# -----------------------------------------------------------------------------

# The block's outline, pins and settings, with the 1024x16 SRAMs
include flow/config.mk

export SRAM = RM_IHPSG13_1P_1024x16_c2_bm_bist

# -----------------------------------------------------------------------------
# Kit update
# -----------------------------------------------------------------------------

# The banned cells (KIT_BANNED, from the kit update's list) are never used by
# repair, the clock tree or fill, and the router and extraction read the
# raised Metal2 to Metal5 capacitance
export DONT_USE_CELLS        += $(KIT_BANNED)
export LAYER_PARASITICS_FILE  = $(abspath build/eco/kit/setRC.tcl)
export RCX_RULES              = $(abspath build/eco/kit/IHP_rcx_patterns.rules)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Pins stay at release 1.0's places, which were spread over the band between
# rows of the 512x16 SRAMs, 191.34 um tall
export PIN_SRAM_HEIGHT = 191.34

# The SRAM data nets stay unbuffered for their registers (specification 11.3)
export POST_FLOORPLAN_TCL = flow/fine_floorplan.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# After the spare clusters, the SRAM output registers move to their data pins
export POST_GLOBAL_PLACE_TCL = flow/fine_global_place.tcl

# Spare clusters on a grid of 12 columns of 180.5 um and 9 rows of 141.5 um:
# the block's 200 um grid leaves out the points on the taller SRAMs, and cells
# at the band's edges and east of the south SRAMs then lie up to 220 um from a
# cluster. Nine rows put one row of points just inside each edge of the band,
# and twelve columns keep every cell within 160 um, inside the ECO wire bound
# of 200 um (specification 11.5).
export SPARE_PITCH_X = 185
export SPARE_PITCH_Y = 145

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Clock gates stand at their registers before the tree is built
export PRE_CTS_TCL = flow/clock_gates.tcl

# Leaves of at most 8 sinks, the fanout limit that sign-off checks on clock
# nets too, up to 150 um across, and a slew aim of 150 ps at the slow corner
# in place of the libraries' 84 ps, which held leaves to 4 or 5 sinks: about
# 100 ps at the typical corner, where sign-off allows 150 (specification 11.6)
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 150 -max_slew 0.150

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# As at the compact derivative, sign-off's 5% derate and 1.12 times the
# capacitance take about 0.9 ns from the flow's own view of the load-bound
# register-file read path, which the first layout missed by 0.094 ns at
# sign-off, so repair aims at 1.2 ns
export SETUP_SLACK_MARGIN = 1.2

# The second layout's worst path at sign-off ran through a nand4_1 and a
# nor4_1 of an encoder, each driving about 300 um of wire with a 1.6 ns slew
# at the slow corner, far from the flow's own view of it. A slew margin of
# 60% bounds every net at 1.0 ns in repair, which sizes or buffers them.
export SLEW_MARGIN = 60
