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

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# After the spare clusters, the SRAM output registers move to their data pins
export POST_GLOBAL_PLACE_TCL = flow/fine_global_place.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Clock gates stand at their registers before the tree is built
export PRE_CTS_TCL = flow/clock_gates.tcl

# Leaves of at most 8 sinks, the fanout limit that sign-off checks on clock
# nets too, and up to 150 um across, which the slow corner's clock slew
# allows (specification 11.6)
export CTS_CLUSTER_DIAMETER = 150
