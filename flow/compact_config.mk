# -----------------------------------------------------------------------------
# compact_config.mk
# Layout flow settings of the compact derivative
# -----------------------------------------------------------------------------

include flow/config.mk

# -----------------------------------------------------------------------------
# Kit update
# -----------------------------------------------------------------------------

# The banned cells (COMPACT_BANNED, from the kit update's list) are never used
# by repair, the clock tree or fill, and the router and extraction read the
# raised Metal2 to Metal5 capacitance
export DONT_USE_CELLS        += $(COMPACT_BANNED)
export LAYER_PARASITICS_FILE  = $(abspath build/eco/kit/setRC.tcl)
export RCX_RULES              = $(abspath build/eco/kit/IHP_rcx_patterns.rules)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# A 1.92:1 box of 2,295,655 um2 with release 1.0's notch of 968.64 x 570.78 um
# in its northeast corner (specification 10.2)
export DIE_AREA   = 0 0 2101.440 1092.420
export CORE_AREA  = 10.080 11.340 2091.360 1081.080
export NOTCH_AREA = 1132.800 521.640 2101.440 1092.420

# Four SRAM columns at the widest pitch in whole sites
export SRAM_COLUMN_STEP = 0.48

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY = 0.70

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Clock gates stand at their registers before the tree is built
export PRE_CTS_TCL = flow/clock_gates.tcl

# Sink clusters of at most 8 (the fanout limit) and 100 um across. The gated
# groups hold 8 registers over a median of 70 um, 16 over 106 um (176 um at
# the 90th percentile) and 92 over a lane: a group of 8 is then one cluster
# and one of 16 two, where the tree builder's 50 um split them into clusters
# of four or five with a leaf buffer each
export CTS_CLUSTER_DIAMETER = 100

# Sign-off times the slow corner with 5% derate and 1.12 times the
# capacitance, which takes about 0.9 ns from the flow's own view of the
# load-bound register-file read path, so repair aims at 1.2 ns
export SETUP_SLACK_MARGIN = 1.2
