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

# Timing-driven global placement rebuffered the net of ev_valid and left the
# port on a gate in the first layout, so the scan stitching step puts a
# fixed port buffer back on any such input, of the kind that the flow's port
# buffering uses
export AON_PORT_BUFFER_CELL = BUFx3_ASAP7_75t_SL

# Routed hold repair pads only the ends that miss the 10 ps margin. Padding
# the ends that met it took 1,305 of the first layout's 2,228 hold buffers
# and left the count above the 2,000 target.
export AON_ROUTED_HOLD_MISSED_ONLY = 1
