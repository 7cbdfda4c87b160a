# -----------------------------------------------------------------------------
# revision_config.mk
# Layout flow settings of revision B
# -----------------------------------------------------------------------------

# The block's outline, pins, SRAM placement and settings
include flow/config.mk

# -----------------------------------------------------------------------------
# Kit update
# -----------------------------------------------------------------------------

# The banned cells (KIT_BANNED, from the kit update's list) are never used by
# repair, the clock tree or fill, and the router and extraction read the
# raised Metal2 to Metal5 capacitance
export DONT_USE_CELLS        += $(KIT_BANNED)
export LAYER_PARASITICS_FILE  = $(abspath build/eco/kit/setRC.tcl)
export RCX_RULES              = $(abspath build/eco/kit/IHP_rcx_patterns.rules)
