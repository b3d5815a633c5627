# Layout settings for aon_matcher

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)

# Design
export DESIGN_NAME     = aon_matcher
export DESIGN_NICKNAME = aon_matcher
export PLATFORM        = asap7
export WORK_HOME      ?= $(PROJECT_DIR)/build/flow

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/aon_matcher.v
export SDC_FILE            = $(PROJECT_DIR)/flow/aon_matcher.sdc

# Libraries and corners
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER       = WC
export CORNERS      = slow fast

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan, with the core of release 1.0, which the die-area target froze
export AON_CORE_SIZE_UM    = 137.646 275.400
export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan_swap.tcl
export IO_CONSTRAINTS      = $(PROJECT_DIR)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/macro_keepouts.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export MACRO_PLACE_HALO    = 0 0
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_DIR)/flow/floorplan_checks.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_RESIZE_TCL       = $(PROJECT_DIR)/flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_reports.tcl

# Spare cells, added after global placement: groups seeded in tiles of the
# pitch, then added until every point of the standard-cell area outside the
# macros' halos, sampled on the grid, has one within reach. The reach leaves
# 4 um of the 25 um target to the grid and the placer.
export AON_SPARE_PITCH_UM = 30
export AON_SPARE_GRID_UM  = 2
export AON_SPARE_HALO_UM  = $(MACRO_ROWS_HALO_X)
export AON_SPARE_REACH_UM = 21

# Clock tree
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts_finish.tcl
export AON_SDC_FILE           = $(SDC_FILE)

# Margins of the repairs. Setup is repaired to 45 ps, because sign-off
# must read at least 50 ps at the slow corner and read 8.5 ps more than the
# flow's extracted timing on the first layout with gated SRAM clocks. The
# hold margin also bounds the scan hops that leave a clock leaf.
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 45

# SRAM clock branches: the gate that drives each macro's clock pin, the
# branch buffer of each macro row, the rows' reach, the delay of a branch's
# buffer and gates and of a micron of its wire at the slow corner, the
# unshared delay that a micron of branch wire counts as when the taps are
# ranked, how many of them are timed, and the buffers of its delay chain
export AON_SRAM_CLOCK_GATE       = ICGx8DC_ASAP7_75t_L
export AON_SRAM_CLOCK_BUFFER     = BUFx6f_ASAP7_75t_R
export AON_SRAM_BRANCH_REACH_UM  = 50
export AON_SRAM_BRANCH_PS        = 100
export AON_SRAM_WIRE_PS_PER_UM   = 0.5
export AON_SRAM_BRANCH_PS_PER_UM = 1.0
export AON_SRAM_CLOCK_TRIES      = 8
export AON_SRAM_DELAY_BUFFER     = BUFx4f_ASAP7_75t_R
export AON_SRAM_DELAY_MAX        = 24

# Global routing, with no repair on its estimates
export PRE_GLOBAL_ROUTE_TCL    = $(PROJECT_DIR)/flow/grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL   = $(PROJECT_DIR)/flow/grt_reports.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# Routed timing repair, margins for the tools include's hook. Extraction
# read hold within 9.7 ps of sign-off at the fast corner on every endpoint
# under 50 ps, so hold is repaired to 10 ps once, on the extracted routes.
export AON_ROUTED_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export AON_ROUTED_HOLD_MARGIN  = 10

# Late change: slew and load margin, in percent, of the repair of the moved
# port nets
export AON_ECO_SLEW_MARGIN = 20

# Metal-only changes: how far from the pins that a patch joins its spares
# may stand
export AON_ECO_SPARE_REACH_UM = 30

# Final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/top_layer_rc.tcl
