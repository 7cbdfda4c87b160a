# -----------------------------------------------------------------------------
# config.mk
# Layout flow settings of the stubcomp block
# -----------------------------------------------------------------------------

export DESIGN_NAME     = stubcomp
export DESIGN_NICKNAME = stubcomp
export PLATFORM        = ihp-sg13g2
export NUM_CORES      ?= 4

# -----------------------------------------------------------------------------
# Netlist and constraints
# -----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES ?= $(FLOW_BUILD)/synth/stubcomp.v
export SDC_FILE             = constraints/stubcomp_func.sdc

# Repair sees the shift paths too, so scan enable stays free in the flow
export SCAN_EN_FREE = 1

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

export SRAM     = RM_IHPSG13_1P_512x16_c2_bm_bist
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS              = slow fast

# Scan flops come in by the swap after the floorplan, never by repair
export DONT_USE_CELLS += sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# DIE_AREA, CORE_AREA and NOTCH_AREA of release 1.0
include flow/outline.mk

export MAKE_TRACKS        = flow/tracks.tcl
export FASTROUTE_TCL      = flow/routing_layers.tcl
export POST_FLOORPLAN_TCL = flow/post_floorplan.tcl
export IO_CONSTRAINTS     = flow/pins.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5

# -----------------------------------------------------------------------------
# Macros and power grid
# -----------------------------------------------------------------------------

export MACRO_PLACEMENT_TCL = flow/macros.tcl
export PDN_TCL             = flow/pdn.tcl

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

# Pitch of the chip's TopMetal2 straps for each net, as assumed by the IR
# estimate (flow/pdn_ir.tcl). Their crossings with the TopMetal1 straps feed the block.
export FEED_PITCH = 150

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl

# Spare cell clusters join after global placement, after the chains, so they
# are never scanned, and are legalized with the rest
export POST_GLOBAL_PLACE_TCL         = flow/spare_cells.tcl
export PLACE_DENSITY                 = 0.60
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------

# The cells' fanout limit of 8 binds the tree too. No buffer distance is set,
# because one of 160 to 200 um repeated the root from the clk pin so often
# that the tree grew from 11 to over 20 levels, with 0.5 to 0.7 ns more
# insertion delay.
export CTS_CLUSTER_SIZE       = 8
export HOLD_SLACK_MARGIN      = 0.1

# Port delays count from the tree's mean arrival, so the constraints are read
# again after the tree and only then is timing repaired (flow/cts.tcl). From
# there on, repair also times shift mode (flow/modes.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/cts.tcl
export TREE_SDC_FILE          = $(SDC_FILE)
export SHIFT_SDC_FILE         = constraints/stubcomp_shift.sdc

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# The repairs after global routing time both modes again
export PRE_GLOBAL_ROUTE_TCL = flow/modes.tcl

# Antennas are repaired once after global routing, with a margin on the ratio,
# so that the detailed router rarely has to run again for them.
export SKIP_ANTENNA_REPAIR          = 1
export POST_GLOBAL_ROUTE_TCL        = flow/antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# Decap cells break the Metal1 spacing rules, so only fill cells are used
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Metal fill on Metal1 to TopMetal1 for the density rules. TopMetal2 is the
# chip's and gets none: the platform sets its own rules after this file, so
# flow/route.mk passes the block's (scripts/fill_config.py) on the command line.
export USE_FILL = 1
export POST_DENSITY_FILL_TCL = flow/notch_fill.tcl
