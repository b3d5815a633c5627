# Layout settings for aon_matcher_quad, the four-bank derivative

# The derivative takes the 800 MHz settings, the base's core and the base's
# pins, and changes only what follows: its own netlist, the 256x256 depth
# macros and their rows
ifneq ($(FLOW_VARIANT),quad)
$(error flow/config_quad.mk serves FLOW_VARIANT=quad only)
endif
include $(dir $(DESIGN_CONFIG))config.mk

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/quad/synth/aon_matcher.v

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros_quad.tcl
