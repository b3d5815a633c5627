# Layout settings for aon_matcher_wide, the block in the turned slot

# The derivative takes the 800 MHz settings and changes only what follows:
# the netlist of the fix revisions, the turned outline, its pins and macro
# row, and the SRAM clock branches along that row
ifneq ($(FLOW_VARIANT),wide)
$(error flow/config_wide.mk serves FLOW_VARIANT=wide only)
endif
include $(dir $(DESIGN_CONFIG))config.mk

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/fix/synth/aon_matcher.v

# Core of 5,100 sites by 509 rows, its width twice its height
export AON_CORE_SIZE_UM    = 275.400 137.430
export IO_CONSTRAINTS      = $(PROJECT_DIR)/flow/pins_wide.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros_wide.tcl

# Split an SRAM clock branch where its gates spread further along the row,
# so that one branch drives at most two channels
export AON_SRAM_BRANCH_SPAN_UM = 60
