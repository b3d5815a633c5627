# Layout tool

# The stock flow runs its OpenROAD scripts in the router
LAYOUT_TOOL ?= $(shell command -v laypnr)

# Bound the skew of the router's tree builder, which otherwise spends skew on
# timing. Give it buffers alone: with the platform's dont-use list and the
# spare cells in place it put inverters into the trunk, whose outputs the
# SRAM branches cannot tap. The list starts at BUFx4f with BUFx12f at the
# root, which took the mean register arrival from 369 to 327 ps at the slow
# corner and the tree from 577 to 485 buffers.
CTS_BUFFERS := $(foreach size,4f 5 6f 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_R)
export CTS_ARGS = -max_skew 25 -sink_clustering_enable -repair_clock_nets -root_buf BUFx12f_ASAP7_75t_R \
	-buf_list {$(CTS_BUFFERS)}

# Repair timing on the extracted routes with the router's own command
export POST_DETAIL_ROUTE_TCL = $(CURDIR)/tools/route_repair.tcl
