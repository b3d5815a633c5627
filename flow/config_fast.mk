# Layout settings for aon_matcher_fast

# The 900 MHz grade takes the 800 MHz settings and changes only what follows
ifneq ($(FLOW_VARIANT),fast)
$(error flow/config_fast.mk serves FLOW_VARIANT=fast only)
endif
include $(dir $(DESIGN_CONFIG))config.mk

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/fast/synth/aon_matcher.v

# Functional period, read by the constraints
export AON_PERIOD_PS = 1111
