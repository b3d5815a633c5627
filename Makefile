# Calamander-AON build

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include tools/layout.mk

# Layout flow
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/aon_matcher/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/aon_matcher/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/aon_matcher/base
FLOW_THREADS ?= 8
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(FLOW_THREADS)

FLOORPLAN_SCRIPTS := flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/pin_procs.tcl \
	flow/macros.tcl flow/macro_procs.tcl flow/pdn.tcl flow/floorplan_checks.tcl
PLACE_SCRIPTS := flow/scan_stitch.tcl flow/place_repair.tcl flow/place_reports.tcl
CTS_SCRIPTS := flow/cts_prepare.tcl flow/cts_finish.tcl flow/scan_order.tcl
GRT_SCRIPTS := flow/grt_prepare.tcl flow/grt_reports.tcl
ROUTE_SCRIPTS := tools/route_repair.tcl
PLACED_DEF := $(FLOW_RESULTS)/3_place.def
FINAL_DEF := $(FLOW_RESULTS)/6_final.def
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds
PICTURE := runs/aon_matcher_placed.png
ROUTED_PICTURE := runs/aon_matcher_routed.png

.PHONY: floorplan place cts grt route final signoff check early picture routed-picture ci-flow

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(FLOW_RESULTS)/3_place.odb

# Start from the synthesized netlist and the constraints
$(FLOW_RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(SYNTH_SDC) flow/config.mk
	@mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(SYNTH_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS)
	$(FLOW) do-floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/spares.tcl
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb $(PLACE_SCRIPTS)
	$(FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(PLACED_DEF): $(FLOW_RESULTS)/3_place.odb

# Build the clock tree and repair timing on it
cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(CTS_SCRIPTS)
	$(FLOW) do-cts

# Route globally and repair on the global routes
grt: $(FLOW_RESULTS)/5_1_grt.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(GRT_SCRIPTS)
	$(FLOW) do-5_1_grt

# Route in detail, repair timing on the extracted routes and fill the rows
route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(ROUTE_SCRIPTS)
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Write the final DEF, netlist and merged GDS
final: $(FINAL_DEF) $(FINAL_GDS)

$(FINAL_DEF): $(FLOW_RESULTS)/5_route.odb flow/top_layer_rc.tcl
	$(FLOW) do-finish

$(FINAL_GDS): $(FINAL_DEF)
	$(FLOW) do-gds

# Rebuild the four 800 MHz revisions, the 900 MHz grade and its late change,
# the turned slot and the four-bank derivative and its late change from the
# RTL, sign them off and run every own check. Each step is timed and stops
# the run on its first failure. The derivative's synthesis,
# layout and late change run beside the other layouts. Sign-off runs go
# three at a time, on 5 threads each, where they share no build folder; the
# last three, on 4 threads each, run beside the two chains of own checks. A
# release run passes SIGNOFF_FLAGS=--release, which fails on any pending
# item.
SIGNOFF_THREADS := 8
SIGNOFF_GROUP_THREADS := 5
SIGNOFF_LAST_THREADS := 4
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := build/signoff_steps
SIGNOFF_STEP = scripts/signoff_step.sh $(SIGNOFF_STEPS)
SUBMAKE = $(MAKE) --no-print-directory FLOW_THREADS=$(SIGNOFF_THREADS) SYNTH_THREADS=4 VIEWS_THREADS=4
GROUPMAKE = $(SUBMAKE) SIGNOFF_THREADS=$(SIGNOFF_GROUP_THREADS)
LASTMAKE = $(SUBMAKE) SIGNOFF_THREADS=$(SIGNOFF_LAST_THREADS)

.PHONY: signoff signoff-base base-checks eco-checks layout-checks equiv-eco-base release-defs

signoff:
	@rm -rf $(SIGNOFF_STEPS)
	@$(SIGNOFF_STEP) synthesis $(SUBMAKE) synth equiv cells
	@$(SIGNOFF_STEP) fix-synthesis $(SUBMAKE) fix-synth
	@$(SIGNOFF_STEP) fast-synthesis $(SUBMAKE) fast-synth
	@{ $(SIGNOFF_STEP) quad-synthesis $(SUBMAKE) quad-synth && \
	   $(SIGNOFF_STEP) quad-layout $(SUBMAKE) quad && \
	   $(SIGNOFF_STEP) quad-eco-layout $(SUBMAKE) quad-eco; } & \
	    { $(SIGNOFF_STEP) base-layout $(SUBMAKE) final && \
	      $(SIGNOFF_STEP) eco-layout $(SUBMAKE) eco && \
	      $(SIGNOFF_STEP) fix-layout $(SUBMAKE) fix && \
	      $(SIGNOFF_STEP) eco-fix-layout $(SUBMAKE) eco-fix && \
	      $(SIGNOFF_STEP) fast-layout $(SUBMAKE) fast && \
	      $(SIGNOFF_STEP) fast-eco-layout $(SUBMAKE) fast-eco && \
	      $(SIGNOFF_STEP) wide-layout $(SUBMAKE) wide; }; second=$$?; wait $$!; first=$$?; \
	    test $$first -eq 0 -a $$second -eq 0
	@$(SIGNOFF_STEP) signoff-base $(GROUPMAKE) signoff-base & first=$$!; \
	    $(SIGNOFF_STEP) signoff-eco $(GROUPMAKE) signoff-eco & second=$$!; \
	    $(SIGNOFF_STEP) signoff-fast $(GROUPMAKE) signoff-fast; third=$$?; \
	    wait $$first; first=$$?; wait $$second; second=$$?; \
	    test $$first -eq 0 -a $$second -eq 0 -a $$third -eq 0
	@$(SIGNOFF_STEP) signoff-fix $(GROUPMAKE) signoff-fix & first=$$!; \
	    $(SIGNOFF_STEP) signoff-eco-fix $(GROUPMAKE) signoff-eco-fix & second=$$!; \
	    $(SIGNOFF_STEP) signoff-wide $(GROUPMAKE) signoff-wide; third=$$?; \
	    wait $$first; first=$$?; wait $$second; second=$$?; \
	    test $$first -eq 0 -a $$second -eq 0 -a $$third -eq 0
	@$(SIGNOFF_STEP) signoff-quad $(LASTMAKE) signoff-quad & third=$$!; \
	    $(SIGNOFF_STEP) signoff-fast-eco $(LASTMAKE) signoff-fast-eco & fourth=$$!; \
	    $(SIGNOFF_STEP) signoff-quad-eco $(LASTMAKE) signoff-quad-eco & fifth=$$!; \
	    { $(SIGNOFF_STEP) base-checks $(SUBMAKE) base-checks && \
	      $(SIGNOFF_STEP) eco-checks $(SUBMAKE) eco-checks && \
	      $(SIGNOFF_STEP) fast-checks $(SUBMAKE) fast-checks && \
	      $(SIGNOFF_STEP) fast-eco-checks $(SUBMAKE) fast-eco-checks && \
	      $(SIGNOFF_STEP) quad-checks $(SUBMAKE) quad-checks && \
	      $(SIGNOFF_STEP) quad-eco-checks $(SUBMAKE) quad-eco-checks; } & first=$$!; \
	    { $(SIGNOFF_STEP) fix-checks $(SUBMAKE) fix-checks && \
	      $(SIGNOFF_STEP) eco-fix-checks $(SUBMAKE) eco-fix-checks && \
	      $(SIGNOFF_STEP) wide-checks $(SUBMAKE) wide-checks; }; second=$$?; \
	    wait $$first; first=$$?; wait $$third; third=$$?; wait $$fourth; fourth=$$?; wait $$fifth; fifth=$$?; \
	    test $$first -eq 0 -a $$second -eq 0 -a $$third -eq 0 -a $$fourth -eq 0 -a $$fifth -eq 0
	@$(SIGNOFF_STEP) handoff $(SUBMAKE) handoff
	@$(SIGNOFF_STEP) quad-outline $(SUBMAKE) quad-outline
	@$(SIGNOFF_STEP) eco-outlines $(SUBMAKE) eco-outlines
	@python3 scripts/signoff_summary.py $(SIGNOFF_STEPS)

# Run the whole sign-off on the routed base revision
signoff-base: $(FINAL_DEF) $(FINAL_GDS)
	signoff run signoff/aon_matcher.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out build/signoff_full

# Hold the routed base revision to the targets that sign-off does not measure
base-checks: $(FINAL_DEF)
	$(MAKE) --no-print-directory layout-checks LAYOUT_DEF=$(FINAL_DEF) CHECKS_WORK=build/checks_base HOLD_LIMIT=2000

# Same for the late-change revision, whose leg link has 10 um left below it,
# and prove its netlist equal to the frozen base netlist
eco-checks: $(ECO_DEF) $(FINAL_DEF)
	$(MAKE) --no-print-directory layout-checks LAYOUT_DEF=$(ECO_DEF) CHECKS_WORK=build/checks_eco LEG_FREE_UM=10
	$(MAKE) --no-print-directory equiv-eco-base

# Own checks of one routed layout. The stitching report stays in the base
# revision's logs, since the ECO keeps the chains.
CHECKS_WORK ?= build/checks_base
XPROP_ARGS ?=
LEG_FREE_UM ?=
HOLD_LIMIT ?=
SPARE_AREA_LIMIT_PCT ?= 1.5
SPARE_REACH_UM ?= 25
LAYOUT_CONFIG ?= flow/config.mk
LAYOUT_OUTLINE ?=

layout-checks: $(LAYOUT_DEF)
	openroad -python -exit scripts/check_floorplan.py $(LAYOUT_DEF) $(SYNTH_NETLIST) $(LAYOUT_CONFIG) \
	    $(if $(LEG_FREE_UM),--leg-free-um $(LEG_FREE_UM)) $(if $(LAYOUT_OUTLINE),--outline $(LAYOUT_OUTLINE)) \
	    --spare-reach-um $(SPARE_REACH_UM)
	python3 scripts/scan_shift_check.py --def $(LAYOUT_DEF) --logs $(FLOW_LOGS) --work $(CHECKS_WORK)/scan_shift
	python3 scripts/xprop_check.py --netlist $(CHECKS_WORK)/scan_shift/placed.v --work $(CHECKS_WORK)/xprop $(XPROP_ARGS)
	python3 scripts/cell_report.py $(CHECKS_WORK)/scan_shift/placed.v --liberty $(LAYOUT_LIBS) \
	    $(if $(HOLD_LIMIT),--hold-limit $(HOLD_LIMIT)) \
	    $(if $(SPARE_AREA_LIMIT_PCT),--spare-area-limit-pct $(SPARE_AREA_LIMIT_PCT)) --out $(CHECKS_WORK)/cells.txt
	$(MAKE) --no-print-directory equiv-layout LAYOUT_DEF=$(LAYOUT_DEF)

# Compare the flow's hold estimates with sign-off's at the fast corner,
# endpoint by endpoint, on the routed base revision
HOLD_COMPARE := build/hold_compare

.PHONY: hold-compare

hold-compare: $(FINAL_DEF)
	@mkdir -p $(HOLD_COMPARE)
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/hold_slack.tcl HOLD_ODB=6_final.odb HOLD_SDC=6_final.sdc \
	    HOLD_OUT=$(CURDIR)/$(HOLD_COMPARE) >$(HOLD_COMPARE)/slack.log 2>&1 || { tail -20 $(HOLD_COMPARE)/slack.log; exit 1; }
	python3 scripts/hold_compare.py --flow $(addprefix $(HOLD_COMPARE)/,placement.tsv global_route.tsv extracted.tsv) \
	    --signoff build/signoff_full/timing/func/FF/sta.tsv build/signoff_full/timing/shift/FF/sta.tsv \
	    --report build/signoff_full/report.json --def $(patsubst $(CURDIR)/%,%,$(FINAL_DEF)) >$(HOLD_COMPARE)/compare.txt
	@cat $(HOLD_COMPARE)/compare.txt

# Hold the placed design to the floorplan and scan targets
check: $(PLACED_DEF)
	openroad -python -exit scripts/check_floorplan.py $(PLACED_DEF) $(SYNTH_NETLIST) flow/config.mk \
	    --spare-reach-um $(SPARE_REACH_UM)

# Judge the constraints and taps on the placed design
early: $(PLACED_DEF)
	signoff run signoff/aon_matcher.toml --early $(PLACED_DEF) --out build/flow/early

# Draw the placed block
picture: $(PICTURE)

$(PICTURE): $(PLACED_DEF) scripts/picture.tcl
	@mkdir -p $(dir $@)
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/picture.tcl

# Draw the routed block
routed-picture: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): $(FINAL_DEF) scripts/picture.tcl
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/picture.tcl

# Run the flow through global placement and fail on any setup fault
ci-flow: $(FLOW_RESULTS)/3_3_place_gp.odb
	python3 scripts/check_flow_logs.py $(FLOW_LOGS)

# Bench cases and own checks
.PHONY: cases model-test views-period-test function xprop xprop-gates scan-shift equiv-placed ci

cases:
	python3 tests/gen_cases.py

model-test:
	python3 -m pytest -q model
	python3 tests/gen_cases.py --check

function:
	signoff run signoff/aon_matcher.toml --only lock,design,bench,coverage,mutants --out build/ci/function

xprop:
	python3 scripts/xprop_check.py

# The views check's period test, on cut constraints files
views-period-test:
	python3 -m pytest -q tests/test_views_period.py

xprop-gates: $(SYNTH_NETLIST)
	python3 scripts/xprop_check.py --netlist $(SYNTH_NETLIST) --work build/xprop_gates

scan-shift: $(PLACED_DEF)
	python3 scripts/scan_shift_check.py --def $(PLACED_DEF)

# Test command of the project. The 800 MHz checks, the 900 MHz grade's, the
# turned slot's and the four-bank derivative's share no build folder once
# the fix revisions' sources are copied, so they run side by side. Each side runs its targets in order
# with -j1, because the stock flow's stages must not run in parallel.
CI_BASE := tools-check model-test views-period-test function fix-model-test fix-function xprop synth equiv cells \
	ci-flow place check early xprop-gates scan-shift equiv-placed
CI_FAST := fast-function late-change-configs fast-synth fast-ci-flow fast-place fast-check fast-early
CI_WIDE := wide-function fix-synth wide-ci-flow wide-place wide-check wide-early
CI_QUAD := quad-function quad-synth quad-ci-flow quad-place quad-check quad-early

.PHONY: ci-base ci-fast ci-wide ci-quad

ci:
	$(MAKE) --no-print-directory fix-source
	$(MAKE) --no-print-directory quad-source
	$(MAKE) --no-print-directory -j4 --output-sync=recurse ci-base ci-fast ci-wide ci-quad

ci-base:
	$(MAKE) --no-print-directory -j1 $(CI_BASE)

ci-fast:
	$(MAKE) --no-print-directory -j1 $(CI_FAST)

ci-wide:
	$(MAKE) --no-print-directory -j1 $(CI_WIDE)

ci-quad:
	$(MAKE) --no-print-directory -j1 $(CI_QUAD)

# Fix revisions. Their largest add size is a patch that applies to a copy of
# the RTL and the model, so that the frozen sources still rebuild the base.
FIX_WORK := build/fix
FIX_SOURCE := $(FIX_WORK)/source
FIX_STAMP := $(FIX_SOURCE)/patched
FIX_PATCH := eco/order_size.patch
FIX_DESIGN := eco/design_fix.json
FIX_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(FIX_DESIGN)'))['files']))")

.PHONY: fix-source fix-synth fix-model-test fix-function

fix-source: $(FIX_STAMP)

# Try the patch first, so that a patch that does not apply leaves no copy
$(FIX_STAMP): $(FIX_PATCH) $(wildcard rtl/*.sv model/*.py)
	@rm -rf $(FIX_SOURCE)
	@mkdir -p $(FIX_SOURCE)
	cp -r rtl model $(FIX_SOURCE)/
	@rm -rf $(FIX_SOURCE)/model/__pycache__
	@patch -p1 --dry-run --forward --force --fuzz=0 -d $(FIX_SOURCE) <$(FIX_PATCH) >$(FIX_WORK)/patch.log 2>&1 \
	    || { cat $(FIX_WORK)/patch.log; rm -rf $(FIX_SOURCE); \
	         echo "fix-source: FAIL, $(FIX_PATCH) does not apply to rtl/ and model/"; exit 1; }
	patch -p1 --forward --force --fuzz=0 -d $(FIX_SOURCE) <$(FIX_PATCH)
	@touch $@

# Synthesize the patched copy as the base is synthesized, and prove it
fix-synth: $(FIX_STAMP)
	$(MAKE) --no-print-directory synth equiv cells SYNTH_DIR=$(FIX_WORK)/synth SYNTH_RTL="$(FIX_RTL)"

# The sign-offs that run side by side take the netlist as a file, since
# fix-synth proves it again in one working folder
FIX_NETLIST := $(FIX_WORK)/synth/aon_matcher.v
ifneq ($(SYNTH_DIR),$(FIX_WORK)/synth)
$(FIX_NETLIST): $(FIX_STAMP)
	$(MAKE) --no-print-directory fix-synth
endif

# Check the fix cases against the patched copy's model at its own default
fix-model-test: $(FIX_STAMP)
	python3 tests/gen_cases.py --check --model $(FIX_SOURCE)/model --out tests/cases/fix

fix-function: $(FIX_STAMP)
	signoff run signoff/aon_matcher.toml -D variant=fix -D design=$(FIX_DESIGN) \
	    --only lock,design,bench,coverage,mutants -j 4 --out build/ci/fix_function

# Prove the placed layout equal to the RTL
equiv-placed: $(PLACED_DEF)
	$(MAKE) --no-print-directory equiv-layout LAYOUT_DEF=$(PLACED_DEF)

# Hand-off views of one routed revision. The file names carry the revision,
# so that the views of the two revisions cannot be mixed. A revision names
# its own DEF and GDS, which the views take as they are, so that writing
# them never rebuilds another revision's layout.
VIEWS_REVISION ?= base
VIEWS_NAME = aon_matcher_$(VIEWS_REVISION)
VIEWS_DIR = build/handoff/$(VIEWS_NAME)
VIEWS_WORK = build/views_work/$(VIEWS_REVISION)
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_THREADS ?= 4
VIEWS_ODB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_DEF ?= $(FINAL_DEF)
VIEWS_GDS ?= $(FINAL_GDS)
VIEWS_SPEF_DIR ?= build/signoff_full/parasitics
VIEWS_BUDGETS ?= 500 500
VIEWS_PERIOD_PS ?= 1250
VIEWS_SDC = $(VIEWS_WORK)/views.sdc
VIEWS_LAYOUT = $(VIEWS_DIR)/$(VIEWS_NAME).lef $(VIEWS_DIR)/$(VIEWS_NAME).v $(VIEWS_DIR)/$(VIEWS_NAME)_pins.txt
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_NAME)_$(corner).lib)
VIEWS_PARASITICS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_NAME)_$(corner).spef)
VIEWS_CONSTRAINTS = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(VIEWS_NAME)_$(mode).sdc)
VIEWS_RUN = $(LAYOUT_TOOL) -threads $(VIEWS_THREADS) -exit -no_splash
views_libs = $(filter-out %_250407.lib.gz,$(foreach vt,RVT LVT SLVT,\
	$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))) \
	$(foreach macro,$(SYNTH_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)

.PHONY: views views-eco handoff revision-views

# Views of every revision, the 900 MHz grade, the turned slot, the four-bank
# derivative and the late change of the grade and the derivative. Each is
# checked at its own period and port budgets.
handoff: views views-eco views-fix views-eco-fix views-fast views-wide views-quad views-fast-eco views-quad-eco

views: $(VIEWS_DEF) $(VIEWS_GDS)
	$(MAKE) --no-print-directory revision-views VIEWS_REVISION=base

revision-views: $(VIEWS_LAYOUT) $(VIEWS_LIBERTY) $(VIEWS_PARASITICS) $(VIEWS_CONSTRAINTS) $(VIEWS_DIR)/$(VIEWS_NAME).gds
	python3 scripts/check_views.py --views $(VIEWS_DIR) --name $(VIEWS_NAME) --def $(VIEWS_DEF) \
	    --sdc $(VIEWS_SDC) --budgets $(VIEWS_BUDGETS) --period $(VIEWS_PERIOD_PS)

$(VIEWS_SDC): flow/aon_matcher.sdc flow/views_sdc.tcl
	@mkdir -p $(VIEWS_WORK)
	tclsh flow/views_sdc.tcl flow/aon_matcher.sdc $@

$(VIEWS_LAYOUT) &: $(VIEWS_DEF) flow/views_layout.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_NAME=$(VIEWS_NAME) VIEWS_ODB=$(VIEWS_ODB) VIEWS_DEF=$(VIEWS_DEF) \
	    $(VIEWS_RUN) flow/views_layout.tcl >$(VIEWS_WORK)/layout.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/layout.log; exit 1; }
	@grep "^views_layout:" $(VIEWS_WORK)/layout.log

$(VIEWS_DIR)/$(VIEWS_NAME).gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Take each corner's parasitics from the sign-off run, which extracts the
# final DEF, and refuse a run older than that DEF
$(VIEWS_DIR)/$(VIEWS_NAME)_%.spef: $(VIEWS_SPEF_DIR)/%.spef $(VIEWS_DEF)
	@mkdir -p $(VIEWS_DIR)
	@test $< -nt $(VIEWS_DEF) || { echo "views: $< is older than $(VIEWS_DEF), run the sign-off first"; exit 1; }
	cp $< $@

# Write each corner's Liberty view in a session with that corner alone
$(VIEWS_DIR)/$(VIEWS_NAME)_%.lib: $(VIEWS_DEF) $(VIEWS_DIR)/$(VIEWS_NAME)_%.spef $(VIEWS_SDC) flow/views_timing.tcl
	VIEWS_CORNER=$* VIEWS_NAME=$(VIEWS_NAME) VIEWS_LIBS="$(strip $(call views_libs,$*))" VIEWS_ODB=$(VIEWS_ODB) \
	    VIEWS_SPEF=$(VIEWS_DIR)/$(VIEWS_NAME)_$*.spef VIEWS_SDC=$(VIEWS_SDC) VIEWS_OUTPUT=$@ \
	    $(VIEWS_RUN) flow/views_timing.tcl >$(VIEWS_WORK)/timing_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/timing_$*.log; exit 1; }
	@grep -A2 "^views_timing: corner" $(VIEWS_WORK)/timing_$*.log

# Resolve each mode's constraints at the slow corner, port drivers included
$(VIEWS_CONSTRAINTS): $(VIEWS_DIR)/$(VIEWS_NAME)_%.sdc: $(VIEWS_DEF) $(VIEWS_DIR)/$(VIEWS_NAME)_SS.spef \
		flow/aon_matcher.sdc flow/views_timing.tcl
	VIEWS_CORNER=SS VIEWS_MODE=$* VIEWS_NAME=$(VIEWS_NAME) VIEWS_LIBS="$(strip $(call views_libs,SS))" \
	    VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_DIR)/$(VIEWS_NAME)_SS.spef VIEWS_SDC=flow/aon_matcher.sdc \
	    VIEWS_OUTPUT=$@ $(VIEWS_RUN) flow/views_timing.tcl >$(VIEWS_WORK)/constraints_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/constraints_$*.log; exit 1; }
	@grep "^views_timing: wrote" $(VIEWS_WORK)/constraints_$*.log

# Late-change I/O ECO on a copy of the routed base layout
ECO_WORK := $(CURDIR)/build/eco
ECO_RESULTS := $(ECO_WORK)/results/asap7/aon_matcher/eco
ECO_LOGS := $(ECO_WORK)/logs/asap7/aon_matcher/eco
ECO_DEF := $(ECO_RESULTS)/6_final.def
ECO_GDS := $(ECO_RESULTS)/6_final.gds
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(FLOW_THREADS)

.PHONY: eco signoff-eco views-eco

eco: $(ECO_DEF) $(ECO_GDS)

$(ECO_DEF): $(FINAL_DEF) flow/eco_io.tcl flow/aon_matcher.sdc
	@mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_eco_start.sdc
	ECO_START_ODB=5_eco_start.odb ECO_START_SDC=5_eco_start.sdc ECO_SDC=$(CURDIR)/flow/aon_matcher.sdc \
	    $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_io.tcl RUN_LOG_NAME_STEM=5_eco >/dev/null \
	    || { tail -20 $(ECO_LOGS)/5_eco.log; exit 1; }
	@grep "^ECO:" $(ECO_LOGS)/5_eco.log

$(ECO_GDS): $(ECO_DEF)
	$(ECO_FLOW) do-gds

# Run the whole sign-off on the ECO layout
signoff-eco: $(ECO_DEF) $(ECO_GDS)
	signoff run signoff/aon_matcher.toml $(SIGNOFF_FLAGS) -D variant=eco -j $(SIGNOFF_THREADS) --out build/signoff_eco

# Prove the ECO layout's netlist equal to the frozen base layout's, with
# scan_en low
equiv-eco-base: $(ECO_DEF) $(FINAL_DEF)
	$(MAKE) --no-print-directory equiv-layouts LAYOUT_DEF=$(ECO_DEF) FROZEN_DEF=$(FINAL_DEF)

# Hand-off views of the late-change revision, at its port budgets
views-eco: $(ECO_DEF) $(ECO_GDS)
	EVENT_INPUT_DELAY_PS=625 LEG_OUTPUT_DELAY_PS=625 $(MAKE) --no-print-directory revision-views \
	    VIEWS_REVISION=eco VIEWS_ODB=$(ECO_RESULTS)/6_final.odb VIEWS_BUDGETS="625 625" \
	    VIEWS_SPEF_DIR=build/signoff_eco/parasitics VIEWS_DEF=$(ECO_DEF) VIEWS_GDS=$(ECO_GDS)

# Metal-only size change, made by one script on copies of the routed base
# and late-change layouts, each at its own port budgets
FIX_RESULTS := $(CURDIR)/build/fix_layout/results/asap7/aon_matcher/fix
FIX_DEF := $(FIX_RESULTS)/6_final.def
FIX_GDS := $(FIX_RESULTS)/6_final.gds
ECO_FIX_RESULTS := $(CURDIR)/build/eco_fix_layout/results/asap7/aon_matcher/eco_fix
ECO_FIX_DEF := $(ECO_FIX_RESULTS)/6_final.def
ECO_FIX_GDS := $(ECO_FIX_RESULTS)/6_final.gds
variant_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1)_layout FLOW_VARIANT=$(1) OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(FLOW_THREADS)

# Arguments: start results, variant, port delay in ps
define size_change
	@mkdir -p $(CURDIR)/build/$(2)_layout/results/asap7/aon_matcher/$(2)
	cp $(1)/6_final.odb $(CURDIR)/build/$(2)_layout/results/asap7/aon_matcher/$(2)/5_size_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(CURDIR)/build/$(2)_layout/results/asap7/aon_matcher/$(2)/5_size_start.sdc
	EVENT_INPUT_DELAY_PS=$(3) LEG_OUTPUT_DELAY_PS=$(3) ECO_START_ODB=5_size_start.odb \
	    ECO_START_SDC=5_size_start.sdc ECO_SDC=$(CURDIR)/flow/aon_matcher.sdc \
	    $(call variant_flow,$(2)) run RUN_SCRIPT=$(CURDIR)/flow/eco_size.tcl RUN_LOG_NAME_STEM=5_size >/dev/null \
	    || { tail -20 build/$(2)_layout/logs/asap7/aon_matcher/$(2)/5_size.log; exit 1; }
	@grep "^ECO:" build/$(2)_layout/logs/asap7/aon_matcher/$(2)/5_size.log
endef

.PHONY: fix eco-fix

fix: $(FIX_DEF) $(FIX_GDS)

eco-fix: $(ECO_FIX_DEF) $(ECO_FIX_GDS)

$(FIX_DEF): $(FINAL_DEF) flow/eco_size.tcl
	$(call size_change,$(FLOW_RESULTS),fix,500)

$(FIX_GDS): $(FIX_DEF)
	$(call variant_flow,fix) do-gds

$(ECO_FIX_DEF): $(ECO_DEF) flow/eco_size.tcl
	$(call size_change,$(ECO_RESULTS),eco_fix,625)

$(ECO_FIX_GDS): $(ECO_FIX_DEF)
	$(call variant_flow,eco_fix) do-gds

.PHONY: signoff-fix signoff-eco-fix fix-checks eco-fix-checks views-fix views-eco-fix

# Run the whole sign-off on each fix revision, with its design file
signoff-fix: $(FIX_DEF) $(FIX_GDS) $(FIX_NETLIST)
	signoff run signoff/aon_matcher.toml $(SIGNOFF_FLAGS) -D variant=fix -D design=$(FIX_DESIGN) \
	    -j $(SIGNOFF_THREADS) --out build/signoff_fix

signoff-eco-fix: $(ECO_FIX_DEF) $(ECO_FIX_GDS) $(FIX_NETLIST)
	signoff run signoff/aon_matcher.toml $(SIGNOFF_FLAGS) -D variant=eco_fix -D design=$(FIX_DESIGN) \
	    -j $(SIGNOFF_THREADS) --out build/signoff_eco_fix

# Own checks of each fix revision against the changed RTL, and its chains
# proved against its start layout with scan_en high, where the change
# cannot be seen
FIX_CHECKS = SYNTH_DIR=$(FIX_WORK)/synth SYNTH_RTL="$(FIX_RTL)" \
	XPROP_ARGS="--cases tests/cases/fix --model $(FIX_SOURCE)/model"

fix-checks: $(FIX_DEF) fix-synth
	$(MAKE) --no-print-directory layout-checks LAYOUT_DEF=$(FIX_DEF) CHECKS_WORK=build/checks_fix HOLD_LIMIT=2000 \
	    $(FIX_CHECKS)
	$(MAKE) --no-print-directory equiv-layouts LAYOUT_DEF=$(FIX_DEF) FROZEN_DEF=$(FINAL_DEF) \
	    EQUIV_LAYOUTS_JOB=$(EQUIV_LAYOUTS_SHIFT_JOB) $(FIX_CHECKS)

eco-fix-checks: $(ECO_FIX_DEF) fix-synth
	$(MAKE) --no-print-directory layout-checks LAYOUT_DEF=$(ECO_FIX_DEF) CHECKS_WORK=build/checks_eco_fix \
	    LEG_FREE_UM=10 $(FIX_CHECKS)
	$(MAKE) --no-print-directory equiv-layouts LAYOUT_DEF=$(ECO_FIX_DEF) FROZEN_DEF=$(ECO_DEF) \
	    EQUIV_LAYOUTS_JOB=$(EQUIV_LAYOUTS_SHIFT_JOB) $(FIX_CHECKS)

# Hand-off views of the fix revisions
views-fix: $(FIX_DEF) $(FIX_GDS)
	$(MAKE) --no-print-directory revision-views VIEWS_REVISION=fix VIEWS_ODB=$(FIX_RESULTS)/6_final.odb \
	    VIEWS_SPEF_DIR=build/signoff_fix/parasitics VIEWS_DEF=$(FIX_DEF) VIEWS_GDS=$(FIX_GDS)

views-eco-fix: $(ECO_FIX_DEF) $(ECO_FIX_GDS)
	EVENT_INPUT_DELAY_PS=625 LEG_OUTPUT_DELAY_PS=625 $(MAKE) --no-print-directory revision-views \
	    VIEWS_REVISION=eco_fix VIEWS_ODB=$(ECO_FIX_RESULTS)/6_final.odb VIEWS_BUDGETS="625 625" \
	    VIEWS_SPEF_DIR=build/signoff_eco_fix/parasitics VIEWS_DEF=$(ECO_FIX_DEF) VIEWS_GDS=$(ECO_FIX_GDS)

# 900 MHz grade. Its sources are the released RTL and model with the size
# patch and, where a file stands in fast/, a speed patch of its own, so that
# the 800 MHz sources and settings stay as they are.
FAST_WORK := build/fast
FAST_SOURCE := $(FAST_WORK)/source
FAST_STAMP := $(FAST_SOURCE)/patched
FAST_PATCHES := $(FIX_PATCH) $(wildcard fast/speed.patch)
FAST_DESIGN := fast/design.json
FAST_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(FAST_DESIGN)'))['files']))")
FAST_CONFIG := flow/config_fast.mk
FAST_PERIOD_PS := $(shell sed -n 's/^export AON_PERIOD_PS *= *//p' $(FAST_CONFIG))
FAST_SYNTH_DIR := $(FAST_WORK)/synth
FAST_NETLIST := $(FAST_SYNTH_DIR)/aon_matcher.v
FAST_RESULTS := $(CURDIR)/build/fast_layout/results/asap7/aon_matcher/fast
FAST_LOGS := $(CURDIR)/build/fast_layout/logs/asap7/aon_matcher/fast
FAST_PLACED_DEF := $(FAST_RESULTS)/3_place.def
FAST_DEF := $(FAST_RESULTS)/6_final.def
FAST_GDS := $(FAST_RESULTS)/6_final.gds
FAST_FLOW = AON_PERIOD_PS=$(FAST_PERIOD_PS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FAST_CONFIG) WORK_HOME=$(CURDIR)/build/fast_layout FLOW_VARIANT=fast \
	OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(FLOW_THREADS)
FAST_CHECKS = SYNTH_DIR=$(FAST_SYNTH_DIR) SYNTH_RTL="$(FAST_RTL)" FLOW_LOGS=$(FAST_LOGS) \
	LAYOUT_CONFIG=$(FAST_CONFIG) XPROP_ARGS="--cases tests/cases/fix --model $(FAST_SOURCE)/model"
SIGNOFF_FAST_FLAGS ?= $(SIGNOFF_FLAGS)

.PHONY: fast-source fast-synth fast-function fast-place fast-grt fast fast-ci-flow fast-check fast-early \
	signoff-fast fast-checks views-fast

fast-source: $(FAST_STAMP)

# Apply the patches in order to a fresh copy, each tried first
$(FAST_STAMP): $(FAST_PATCHES) $(wildcard rtl/*.sv model/*.py)
	@rm -rf $(FAST_SOURCE)
	@mkdir -p $(FAST_SOURCE)
	cp -r rtl model $(FAST_SOURCE)/
	@rm -rf $(FAST_SOURCE)/model/__pycache__
	@for patch in $(FAST_PATCHES); do \
	    patch -p1 --dry-run --forward --force --fuzz=0 -d $(FAST_SOURCE) <$$patch >$(FAST_WORK)/patch.log 2>&1 \
	        || { cat $(FAST_WORK)/patch.log; rm -rf $(FAST_SOURCE); \
	             echo "fast-source: FAIL, $$patch does not apply"; exit 1; }; \
	    echo "fast-source: applying $$patch"; \
	    patch -p1 --forward --force --fuzz=0 -d $(FAST_SOURCE) <$$patch >>$(FAST_WORK)/patch.log || exit 1; \
	done
	@touch $@

# Synthesize the grade's copy at its own period and prove it
fast-synth: $(FAST_STAMP)
	AON_PERIOD_PS=$(FAST_PERIOD_PS) $(MAKE) --no-print-directory synth equiv cells SYNTH_DIR=$(FAST_SYNTH_DIR) \
	    SYNTH_RTL="$(FAST_RTL)"

# The synthesis include has the rule for the netlist inside fast-synth
ifneq ($(SYNTH_DIR),$(FAST_SYNTH_DIR))
$(FAST_NETLIST): $(FAST_STAMP)
	$(MAKE) --no-print-directory fast-synth
endif

# Bench the grade's copy on the fix cases at its own period
fast-function: $(FAST_STAMP)
	signoff run signoff/aon_matcher_fast.toml --only lock,design,bench -j 4 --out build/ci/fast_function

# Layout of the grade, stage by stage as the base's
$(FAST_RESULTS)/1_synth.odb: $(FAST_NETLIST) $(SYNTH_SDC) flow/config.mk $(FAST_CONFIG)
	@mkdir -p $(FAST_RESULTS)
	cp $(FAST_NETLIST) $(FAST_RESULTS)/1_2_yosys.v
	cp $(SYNTH_SDC) $(FAST_RESULTS)/1_2_yosys.sdc
	$(FAST_FLOW) do-1_synth

$(FAST_RESULTS)/2_floorplan.odb: $(FAST_RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS)
	$(FAST_FLOW) do-floorplan

$(FAST_RESULTS)/3_3_place_gp.odb: $(FAST_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/spares.tcl
	$(FAST_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FAST_RESULTS)/3_place.odb: $(FAST_RESULTS)/3_3_place_gp.odb $(PLACE_SCRIPTS)
	$(FAST_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(FAST_PLACED_DEF): $(FAST_RESULTS)/3_place.odb

$(FAST_RESULTS)/4_cts.odb: $(FAST_RESULTS)/3_place.odb $(CTS_SCRIPTS)
	$(FAST_FLOW) do-cts

$(FAST_RESULTS)/5_1_grt.odb: $(FAST_RESULTS)/4_cts.odb $(GRT_SCRIPTS)
	$(FAST_FLOW) do-5_1_grt

$(FAST_RESULTS)/5_route.odb: $(FAST_RESULTS)/5_1_grt.odb $(ROUTE_SCRIPTS)
	$(FAST_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FAST_DEF): $(FAST_RESULTS)/5_route.odb flow/top_layer_rc.tcl
	$(FAST_FLOW) do-finish

$(FAST_GDS): $(FAST_DEF)
	$(FAST_FLOW) do-gds

fast-place: $(FAST_RESULTS)/3_place.odb

fast-grt: $(FAST_RESULTS)/5_1_grt.odb

fast: $(FAST_DEF) $(FAST_GDS)

# Checks of the placed grade, as CI runs them on the base
fast-ci-flow: $(FAST_RESULTS)/3_3_place_gp.odb
	python3 scripts/check_flow_logs.py $(FAST_LOGS)

fast-check: $(FAST_PLACED_DEF)
	openroad -python -exit scripts/check_floorplan.py $(FAST_PLACED_DEF) $(FAST_NETLIST) $(FAST_CONFIG) \
	    --spare-reach-um $(SPARE_REACH_UM)

fast-early: $(FAST_PLACED_DEF)
	signoff run signoff/aon_matcher_fast.toml --early $(FAST_PLACED_DEF) --out build/fast_layout/early

# Whole sign-off, own checks and hand-off views of the routed grade
signoff-fast: $(FAST_DEF) $(FAST_GDS) fast-synth
	signoff run signoff/aon_matcher_fast.toml $(SIGNOFF_FAST_FLAGS) -j $(SIGNOFF_THREADS) --out build/signoff_fast

fast-checks: $(FAST_DEF) fast-synth
	$(MAKE) --no-print-directory layout-checks LAYOUT_DEF=$(FAST_DEF) CHECKS_WORK=build/checks_fast HOLD_LIMIT=2000 \
	    $(FAST_CHECKS)

views-fast: $(FAST_DEF) $(FAST_GDS)
	AON_PERIOD_PS=$(FAST_PERIOD_PS) $(MAKE) --no-print-directory revision-views VIEWS_REVISION=fast \
	    VIEWS_PERIOD_PS=$(FAST_PERIOD_PS) \
	    VIEWS_ODB=$(FAST_RESULTS)/6_final.odb VIEWS_SPEF_DIR=build/signoff_fast/parasitics \
	    VIEWS_DEF=$(FAST_DEF) VIEWS_GDS=$(FAST_GDS)

# Pictures of the placed and routed grade, and its congestion after the tree
FAST_PICTURE := runs/aon_matcher_fast_placed.png
FAST_ROUTED_PICTURE := runs/aon_matcher_fast_routed.png
FAST_CONGESTION := runs/fast_congestion.png

.PHONY: fast-pictures

fast-pictures: $(FAST_PICTURE) $(FAST_ROUTED_PICTURE) $(FAST_CONGESTION)

$(FAST_PICTURE): $(FAST_PLACED_DEF) scripts/picture.tcl
	PICTURE_DEF=$(FAST_PLACED_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/picture.tcl

$(FAST_ROUTED_PICTURE): $(FAST_DEF) scripts/picture.tcl
	PICTURE_DEF=$(FAST_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/picture.tcl

$(FAST_CONGESTION): $(FAST_RESULTS)/4_cts.odb scripts/congestion.tcl flow/grt_prepare.tcl
	CONGESTION_DEF=$(FAST_RESULTS)/4_cts.def CONGESTION_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -threads 4 -exit -no_splash scripts/congestion.tcl >build/fast/congestion.log 2>&1 \
	    || { tail -20 build/fast/congestion.log; exit 1; }
	@grep "^Congestion:" build/fast/congestion.log


# Block in the turned slot. It lays out the fix revisions' function at
# 800 MHz in an outline twice as wide as high, with its own pins, macro row
# and power feed, under the settings of its flow variant, so that the five
# frozen revisions keep theirs.
WIDE_DESIGN := wide/design.json
WIDE_CONFIG := flow/config_wide.mk
WIDE_NETLIST := $(shell sed -n 's/^export SYNTH_NETLIST_FILES *= *\$$(PROJECT_DIR)\///p' $(WIDE_CONFIG))
WIDE_SYNTH_DIR := $(patsubst %/,%,$(dir $(WIDE_NETLIST)))
WIDE_RESULTS := $(CURDIR)/build/wide_layout/results/asap7/aon_matcher/wide
WIDE_LOGS := $(CURDIR)/build/wide_layout/logs/asap7/aon_matcher/wide
WIDE_REPORTS := $(CURDIR)/build/wide_layout/reports/asap7/aon_matcher/wide
WIDE_PLACED_DEF := $(WIDE_RESULTS)/3_place.def
WIDE_DEF := $(WIDE_RESULTS)/6_final.def
WIDE_GDS := $(WIDE_RESULTS)/6_final.gds
WIDE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(WIDE_CONFIG) \
	WORK_HOME=$(CURDIR)/build/wide_layout FLOW_VARIANT=wide OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(FLOW_THREADS)
WIDE_FLOORPLAN_SCRIPTS := $(WIDE_CONFIG) flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/pins_wide.tcl \
	flow/pin_procs.tcl flow/macros_wide.tcl flow/macro_procs.tcl flow/pdn.tcl flow/floorplan_checks.tcl
WIDE_CHECKS = SYNTH_DIR=$(WIDE_SYNTH_DIR) SYNTH_RTL="$(FIX_RTL)" FLOW_LOGS=$(WIDE_LOGS) \
	LAYOUT_CONFIG=$(WIDE_CONFIG) LAYOUT_OUTLINE=wide XPROP_ARGS="--cases tests/cases/fix --model $(FIX_SOURCE)/model"
SIGNOFF_WIDE_FLAGS ?= $(SIGNOFF_FLAGS)

.PHONY: wide-function wide-floorplan wide-place wide-grt wide wide-ci-flow wide-check wide-early \
	signoff-wide wide-checks views-wide wide-pictures

# The netlist that the derivative takes is synthesized by fix-synth, or
# by fast-synth for the grade's netlist

# Bench the fix revisions' copy under the derivative's configuration
wide-function: $(FIX_STAMP)
	signoff run signoff/aon_matcher_wide.toml --only lock,design,bench -j 4 --out build/ci/wide_function

# Layout, stage by stage as the base's
$(WIDE_RESULTS)/1_synth.odb: $(WIDE_NETLIST) $(SYNTH_SDC) flow/config.mk $(WIDE_CONFIG)
	@mkdir -p $(WIDE_RESULTS)
	cp $(WIDE_NETLIST) $(WIDE_RESULTS)/1_2_yosys.v
	cp $(SYNTH_SDC) $(WIDE_RESULTS)/1_2_yosys.sdc
	$(WIDE_FLOW) do-1_synth

$(WIDE_RESULTS)/2_floorplan.odb: $(WIDE_RESULTS)/1_synth.odb $(WIDE_FLOORPLAN_SCRIPTS)
	$(WIDE_FLOW) do-floorplan

$(WIDE_RESULTS)/3_3_place_gp.odb: $(WIDE_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/spares.tcl
	$(WIDE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(WIDE_RESULTS)/3_place.odb: $(WIDE_RESULTS)/3_3_place_gp.odb $(PLACE_SCRIPTS)
	$(WIDE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(WIDE_PLACED_DEF): $(WIDE_RESULTS)/3_place.odb

$(WIDE_RESULTS)/4_cts.odb: $(WIDE_RESULTS)/3_place.odb $(CTS_SCRIPTS)
	$(WIDE_FLOW) do-cts

$(WIDE_RESULTS)/5_1_grt.odb: $(WIDE_RESULTS)/4_cts.odb $(GRT_SCRIPTS)
	$(WIDE_FLOW) do-5_1_grt

$(WIDE_RESULTS)/5_route.odb: $(WIDE_RESULTS)/5_1_grt.odb $(ROUTE_SCRIPTS)
	$(WIDE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(WIDE_DEF): $(WIDE_RESULTS)/5_route.odb flow/top_layer_rc.tcl
	$(WIDE_FLOW) do-finish

$(WIDE_GDS): $(WIDE_DEF)
	$(WIDE_FLOW) do-gds

wide-floorplan: $(WIDE_RESULTS)/2_floorplan.odb

wide-place: $(WIDE_RESULTS)/3_place.odb

wide-grt: $(WIDE_RESULTS)/5_1_grt.odb

wide: $(WIDE_DEF) $(WIDE_GDS)

# Checks of the placed derivative, as CI runs them on the base
wide-ci-flow: $(WIDE_RESULTS)/3_3_place_gp.odb
	python3 scripts/check_flow_logs.py $(WIDE_LOGS)

wide-check: $(WIDE_PLACED_DEF)
	openroad -python -exit scripts/check_floorplan.py $(WIDE_PLACED_DEF) $(WIDE_NETLIST) $(WIDE_CONFIG) \
	    --outline wide --spare-reach-um $(SPARE_REACH_UM)

wide-early: $(WIDE_PLACED_DEF)
	signoff run signoff/aon_matcher_wide.toml --early $(WIDE_PLACED_DEF) --out build/wide_layout/early

# Whole sign-off, own checks and hand-off views of the routed derivative
signoff-wide: $(WIDE_DEF) $(WIDE_GDS) $(WIDE_NETLIST)
	signoff run signoff/aon_matcher_wide.toml $(SIGNOFF_WIDE_FLAGS) -j $(SIGNOFF_THREADS) --out build/signoff_wide

wide-checks: $(WIDE_DEF) fix-synth
	$(MAKE) --no-print-directory layout-checks LAYOUT_DEF=$(WIDE_DEF) CHECKS_WORK=build/checks_wide HOLD_LIMIT=2000 \
	    $(WIDE_CHECKS)

views-wide: $(WIDE_DEF) $(WIDE_GDS)
	$(MAKE) --no-print-directory revision-views VIEWS_REVISION=wide \
	    VIEWS_ODB=$(WIDE_RESULTS)/6_final.odb VIEWS_SPEF_DIR=build/signoff_wide/parasitics \
	    VIEWS_DEF=$(WIDE_DEF) VIEWS_GDS=$(WIDE_GDS)

# Pictures of the placed and routed derivative, and its congestion after
# the tree
WIDE_PICTURE := runs/aon_matcher_wide_placed.png
WIDE_ROUTED_PICTURE := runs/aon_matcher_wide_routed.png
WIDE_CONGESTION := runs/wide_congestion.png

wide-pictures: $(WIDE_PICTURE) $(WIDE_ROUTED_PICTURE) $(WIDE_CONGESTION)

$(WIDE_PICTURE): $(WIDE_PLACED_DEF) scripts/picture.tcl
	PICTURE_DEF=$(WIDE_PLACED_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/picture.tcl

$(WIDE_ROUTED_PICTURE): $(WIDE_DEF) scripts/picture.tcl
	PICTURE_DEF=$(WIDE_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/picture.tcl

$(WIDE_CONGESTION): $(WIDE_RESULTS)/4_cts.odb scripts/congestion.tcl flow/grt_prepare.tcl
	@mkdir -p build/wide_layout
	CONGESTION_DEF=$(WIDE_RESULTS)/4_cts.def CONGESTION_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -threads 4 -exit -no_splash scripts/congestion.tcl >build/wide_layout/congestion.log 2>&1 \
	    || { tail -20 build/wide_layout/congestion.log; exit 1; }
	@grep "^Congestion:" build/wide_layout/congestion.log

# Worst path of each class on a stage of the turned slot's layout, or of the
# base's with CLASSES_VARIANT=base and the four-bank derivative's with
# CLASSES_VARIANT=quad
CLASSES_VARIANT ?= wide
CLASSES_STAGE ?= 3_place
CLASSES_CLOCKS ?= ideal
CLASSES_WIRES ?= placement
CLASSES_DIR = build/classes/$(CLASSES_VARIANT)
CLASSES_FLOW = $(if $(filter base,$(CLASSES_VARIANT)),$(FLOW),$(if $(filter quad,$(CLASSES_VARIANT)),$(QUAD_FLOW),$(WIDE_FLOW)))

.PHONY: classes

classes:
	@mkdir -p $(CLASSES_DIR)
	CLASSES_ODB=$(CLASSES_STAGE).odb CLASSES_SDC=$(CLASSES_STAGE).sdc CLASSES_CLOCKS=$(CLASSES_CLOCKS) \
	    CLASSES_WIRES=$(CLASSES_WIRES) $(CLASSES_FLOW) \
	    run RUN_SCRIPT=$(CURDIR)/scripts/path_classes.tcl >$(CLASSES_DIR)/$(CLASSES_STAGE).log 2>&1 \
	    || { tail -20 $(CLASSES_DIR)/$(CLASSES_STAGE).log; exit 1; }
	@grep -E "^Path classes:|^(worst|tns)" $(CLASSES_DIR)/$(CLASSES_STAGE).log

# Four-bank derivative. Its sources are the fix revisions' copy with a patch
# of its own that holds the 32 levels in four 256x256 banks, so that the
# shared RTL and the frozen builds stay as they are. It lays out in the
# base's outline with the base's pins, under the settings of its flow
# variant.
QUAD_WORK := build/quad
QUAD_SOURCE := $(QUAD_WORK)/source
QUAD_STAMP := $(QUAD_SOURCE)/patched
QUAD_PATCHES := $(FIX_PATCH) quad/four_bank.patch
QUAD_DESIGN := quad/design.json
QUAD_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(QUAD_DESIGN)'))['files']))")
QUAD_MACROS := fakeram7_256x256 fakeram_256x128 fakeram7_256x32
QUAD_CONFIG := flow/config_quad.mk
QUAD_SYNTH_DIR := $(QUAD_WORK)/synth
QUAD_NETLIST := $(QUAD_SYNTH_DIR)/aon_matcher.v
QUAD_LAYOUT ?= build/quad_layout
QUAD_RESULTS := $(CURDIR)/$(QUAD_LAYOUT)/results/asap7/aon_matcher/quad
QUAD_LOGS := $(CURDIR)/$(QUAD_LAYOUT)/logs/asap7/aon_matcher/quad
QUAD_REPORTS := $(CURDIR)/$(QUAD_LAYOUT)/reports/asap7/aon_matcher/quad
QUAD_PLACED_DEF := $(QUAD_RESULTS)/3_place.def
QUAD_DEF := $(QUAD_RESULTS)/6_final.def
QUAD_GDS := $(QUAD_RESULTS)/6_final.gds
# The derivative's layout runs beside the frozen ones in a sign-off run, on
# threads of its own, and always on that count, so that it repeats exactly
QUAD_FLOW_THREADS := 6
QUAD_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(QUAD_CONFIG) \
	WORK_HOME=$(CURDIR)/$(QUAD_LAYOUT) FLOW_VARIANT=quad OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(QUAD_FLOW_THREADS)
QUAD_FLOORPLAN_SCRIPTS := $(QUAD_CONFIG) flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl \
	flow/pin_procs.tcl flow/macros_quad.tcl flow/macro_procs.tcl flow/pdn.tcl flow/floorplan_checks.tcl
QUAD_CHECKS = SYNTH_DIR=$(QUAD_SYNTH_DIR) SYNTH_RTL="$(QUAD_RTL)" SYNTH_MACROS="$(QUAD_MACROS)" \
	FLOW_LOGS=$(QUAD_LOGS) LAYOUT_CONFIG=$(QUAD_CONFIG) LAYOUT_OUTLINE=quad \
	XPROP_ARGS="--cases tests/cases/fix --model $(QUAD_SOURCE)/model"
SIGNOFF_QUAD_FLAGS ?= $(SIGNOFF_FLAGS)

.PHONY: quad-source quad-synth quad-function quad-floorplan quad-place quad-cts quad-grt quad quad-ci-flow \
	quad-check quad-early signoff-quad quad-checks views-quad quad-pictures

quad-source: $(QUAD_STAMP)

# Apply the size patch, then the four-bank patch, each tried first
$(QUAD_STAMP): $(QUAD_PATCHES) $(wildcard rtl/*.sv model/*.py)
	@rm -rf $(QUAD_SOURCE)
	@mkdir -p $(QUAD_SOURCE)
	cp -r rtl model $(QUAD_SOURCE)/
	@rm -rf $(QUAD_SOURCE)/model/__pycache__
	@for patch in $(QUAD_PATCHES); do \
	    patch -p1 --dry-run --forward --force --fuzz=0 -d $(QUAD_SOURCE) <$$patch >$(QUAD_WORK)/patch.log 2>&1 \
	        || { cat $(QUAD_WORK)/patch.log; rm -rf $(QUAD_SOURCE); \
	             echo "quad-source: FAIL, $$patch does not apply"; exit 1; }; \
	    echo "quad-source: applying $$patch"; \
	    patch -p1 --forward --force --fuzz=0 -d $(QUAD_SOURCE) <$$patch >>$(QUAD_WORK)/patch.log || exit 1; \
	done
	@touch $@

# Synthesize the derivative's copy as the base is synthesized, with the
# 256x256 view among the macros, and prove it
quad-synth: $(QUAD_STAMP)
	$(MAKE) --no-print-directory synth equiv cells SYNTH_DIR=$(QUAD_SYNTH_DIR) SYNTH_RTL="$(QUAD_RTL)" \
	    SYNTH_MACROS="$(QUAD_MACROS)"

ifneq ($(SYNTH_DIR),$(QUAD_SYNTH_DIR))
$(QUAD_NETLIST): $(QUAD_STAMP)
	$(MAKE) --no-print-directory quad-synth
endif

# Bench the derivative's copy on the fix cases
quad-function: $(QUAD_STAMP)
	signoff run signoff/aon_matcher_quad.toml --only lock,design,bench -j 4 --out build/ci/quad_function

# Layout, stage by stage as the base's
$(QUAD_RESULTS)/1_synth.odb: $(QUAD_NETLIST) $(SYNTH_SDC) flow/config.mk $(QUAD_CONFIG)
	@mkdir -p $(QUAD_RESULTS)
	cp $(QUAD_NETLIST) $(QUAD_RESULTS)/1_2_yosys.v
	cp $(SYNTH_SDC) $(QUAD_RESULTS)/1_2_yosys.sdc
	$(QUAD_FLOW) do-1_synth

$(QUAD_RESULTS)/2_floorplan.odb: $(QUAD_RESULTS)/1_synth.odb $(QUAD_FLOORPLAN_SCRIPTS)
	$(QUAD_FLOW) do-floorplan

$(QUAD_RESULTS)/3_3_place_gp.odb: $(QUAD_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/spares.tcl flow/port_buffers.tcl
	$(QUAD_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(QUAD_RESULTS)/3_place.odb: $(QUAD_RESULTS)/3_3_place_gp.odb $(PLACE_SCRIPTS)
	$(QUAD_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(QUAD_PLACED_DEF): $(QUAD_RESULTS)/3_place.odb

$(QUAD_RESULTS)/4_cts.odb: $(QUAD_RESULTS)/3_place.odb $(CTS_SCRIPTS)
	$(QUAD_FLOW) do-cts

$(QUAD_RESULTS)/5_1_grt.odb: $(QUAD_RESULTS)/4_cts.odb $(GRT_SCRIPTS)
	$(QUAD_FLOW) do-5_1_grt

$(QUAD_RESULTS)/5_route.odb: $(QUAD_RESULTS)/5_1_grt.odb $(ROUTE_SCRIPTS)
	$(QUAD_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(QUAD_DEF): $(QUAD_RESULTS)/5_route.odb flow/top_layer_rc.tcl
	$(QUAD_FLOW) do-finish

$(QUAD_GDS): $(QUAD_DEF)
	$(QUAD_FLOW) do-gds

quad-floorplan: $(QUAD_RESULTS)/2_floorplan.odb

quad-place: $(QUAD_RESULTS)/3_place.odb

quad-cts: $(QUAD_RESULTS)/4_cts.odb

quad-grt: $(QUAD_RESULTS)/5_1_grt.odb

quad: $(QUAD_DEF) $(QUAD_GDS)

# Checks of the placed derivative, as CI runs them on the base
quad-ci-flow: $(QUAD_RESULTS)/3_3_place_gp.odb
	python3 scripts/check_flow_logs.py $(QUAD_LOGS) 8

quad-check: $(QUAD_PLACED_DEF)
	openroad -python -exit scripts/check_floorplan.py $(QUAD_PLACED_DEF) $(QUAD_NETLIST) $(QUAD_CONFIG) \
	    --outline quad --spare-reach-um $(SPARE_REACH_UM)

quad-early: $(QUAD_PLACED_DEF)
	signoff run signoff/aon_matcher_quad.toml --early $(QUAD_PLACED_DEF) --out $(QUAD_LAYOUT)/early

# Whole sign-off, own checks and hand-off views of the routed derivative
signoff-quad: $(QUAD_DEF) $(QUAD_GDS) $(QUAD_NETLIST)
	signoff run signoff/aon_matcher_quad.toml $(SIGNOFF_QUAD_FLAGS) -j $(SIGNOFF_THREADS) --out build/signoff_quad

quad-checks: $(QUAD_DEF) quad-synth
	$(MAKE) --no-print-directory layout-checks LAYOUT_DEF=$(QUAD_DEF) CHECKS_WORK=build/checks_quad HOLD_LIMIT=2000 \
	    $(QUAD_CHECKS)

views-quad: $(QUAD_DEF) $(QUAD_GDS)
	$(MAKE) --no-print-directory revision-views VIEWS_REVISION=quad SYNTH_MACROS="$(QUAD_MACROS)" \
	    VIEWS_ODB=$(QUAD_RESULTS)/6_final.odb VIEWS_SPEF_DIR=build/signoff_quad/parasitics \
	    VIEWS_DEF=$(QUAD_DEF) VIEWS_GDS=$(QUAD_GDS)

# Show that the derivative's hand-off outline and pins are the base's
quad-outline:
	python3 scripts/check_outline.py build/handoff/aon_matcher_base/aon_matcher_base.lef \
	    build/handoff/aon_matcher_quad/aon_matcher_quad.lef

# Route the derivative's global routes again in detail in a folder of its
# own, with a marker report after every iteration, and sort the markers of
# the first iterations by layer and by distance from the macros' pin edges
QUAD_MARKERS := $(CURDIR)/build/quad_markers
QUAD_MARKER_REPORTS := $(QUAD_MARKERS)/reports/asap7/aon_matcher/quad

.PHONY: quad-outline quad-markers

quad-markers: $(QUAD_RESULTS)/5_1_grt.odb
	@rm -rf $(QUAD_MARKERS)
	@mkdir -p $(QUAD_MARKERS)/results/asap7/aon_matcher/quad
	cp $(QUAD_RESULTS)/5_1_grt.odb $(QUAD_RESULTS)/5_1_grt.sdc $(QUAD_MARKERS)/results/asap7/aon_matcher/quad/
	DETAILED_ROUTE_ARGS="-droute_end_iter 64 -verbose 1 -drc_report_iter_step 1" \
	    $(subst WORK_HOME=$(CURDIR)/$(QUAD_LAYOUT),WORK_HOME=$(QUAD_MARKERS),$(QUAD_FLOW)) do-5_2_route \
	    >$(QUAD_MARKERS)/route.log 2>&1 || { tail -20 $(QUAD_MARKERS)/route.log; exit 1; }
	@grep "Number of violations" $(QUAD_MARKERS)/logs/asap7/aon_matcher/quad/5_2_route.log
	python3 scripts/route_markers.py $(QUAD_PLACED_DEF) $(foreach iteration,1 2 3 4,\
	    $(QUAD_MARKER_REPORTS)/5_route_drc.rpt-$(iteration).rpt)

# Pictures of the placed and routed derivative, and its congestion after
# the tree
QUAD_PICTURE := runs/aon_matcher_quad_placed.png
QUAD_ROUTED_PICTURE := runs/aon_matcher_quad_routed.png
QUAD_CONGESTION := runs/quad_congestion.png

quad-pictures: $(QUAD_PICTURE) $(QUAD_ROUTED_PICTURE) $(QUAD_CONGESTION)

$(QUAD_PICTURE): $(QUAD_PLACED_DEF) scripts/picture.tcl
	PICTURE_DEF=$(QUAD_PLACED_DEF) PICTURE_PNG=$@ AON_MACROS="$(QUAD_MACROS)" QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash scripts/picture.tcl

$(QUAD_ROUTED_PICTURE): $(QUAD_DEF) scripts/picture.tcl
	PICTURE_DEF=$(QUAD_DEF) PICTURE_PNG=$@ AON_MACROS="$(QUAD_MACROS)" QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash scripts/picture.tcl

$(QUAD_CONGESTION): $(QUAD_RESULTS)/4_cts.odb scripts/congestion.tcl flow/grt_prepare.tcl
	@mkdir -p $(QUAD_LAYOUT)
	CONGESTION_DEF=$(QUAD_RESULTS)/4_cts.def CONGESTION_PNG=$@ AON_MACROS="$(QUAD_MACROS)" QT_QPA_PLATFORM=offscreen \
	    openroad -threads 4 -exit -no_splash scripts/congestion.tcl >$(QUAD_LAYOUT)/congestion.log 2>&1 \
	    || { tail -20 $(QUAD_LAYOUT)/congestion.log; exit 1; }
	@grep "^Congestion:" $(QUAD_LAYOUT)/congestion.log

# Late change on the 900 MHz grade and on the four-bank derivative. The late
# change's own script runs on a copy of each start layout's routed database,
# under that layout's settings (its constraints' period, its macros'
# Liberty and LEF) and in a work folder of its own, so that the frozen
# layouts and the late change of the 800 MHz base keep theirs. Each runs on
# a thread count of its own, so that it repeats exactly.
LATE_CHANGE_THREADS := 8
FAST_ECO_WORK := $(CURDIR)/build/fast_eco_layout
FAST_ECO_RESULTS := $(FAST_ECO_WORK)/results/asap7/aon_matcher/fast
FAST_ECO_LOGS := $(FAST_ECO_WORK)/logs/asap7/aon_matcher/fast
FAST_ECO_DEF := $(FAST_ECO_RESULTS)/6_final.def
FAST_ECO_GDS := $(FAST_ECO_RESULTS)/6_final.gds
FAST_ECO_FLOW = AON_PERIOD_PS=$(FAST_PERIOD_PS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FAST_CONFIG) WORK_HOME=$(FAST_ECO_WORK) FLOW_VARIANT=fast \
	OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(LATE_CHANGE_THREADS)
SIGNOFF_FAST_ECO_FLAGS ?= $(SIGNOFF_FLAGS)
QUAD_ECO_WORK := $(CURDIR)/build/quad_eco_layout
QUAD_ECO_RESULTS := $(QUAD_ECO_WORK)/results/asap7/aon_matcher/quad
QUAD_ECO_LOGS := $(QUAD_ECO_WORK)/logs/asap7/aon_matcher/quad
QUAD_ECO_DEF := $(QUAD_ECO_RESULTS)/6_final.def
QUAD_ECO_GDS := $(QUAD_ECO_RESULTS)/6_final.gds
QUAD_ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(QUAD_CONFIG) \
	WORK_HOME=$(QUAD_ECO_WORK) FLOW_VARIANT=quad OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(LATE_CHANGE_THREADS)
SIGNOFF_QUAD_ECO_FLAGS ?= $(SIGNOFF_FLAGS)

# Arguments: start results folder, flow command, results folder, logs folder
define late_change
	@mkdir -p $(3)
	cp $(1)/6_final.odb $(3)/5_eco_start.odb
	cp $(1)/6_final.sdc $(3)/5_eco_start.sdc
	ECO_START_ODB=5_eco_start.odb ECO_START_SDC=5_eco_start.sdc ECO_SDC=$(CURDIR)/flow/aon_matcher.sdc \
	    $(2) run RUN_SCRIPT=$(CURDIR)/flow/eco_io.tcl RUN_LOG_NAME_STEM=5_eco >/dev/null \
	    || { tail -20 $(4)/5_eco.log; exit 1; }
	@grep "^ECO:" $(4)/5_eco.log
endef

.PHONY: fast-eco quad-eco signoff-fast-eco signoff-quad-eco fast-eco-checks quad-eco-checks views-fast-eco \
	views-quad-eco eco-outlines late-change-configs

fast-eco: $(FAST_ECO_DEF) $(FAST_ECO_GDS)

quad-eco: $(QUAD_ECO_DEF) $(QUAD_ECO_GDS)

$(FAST_ECO_DEF): $(FAST_DEF) flow/eco_io.tcl flow/aon_matcher.sdc
	$(call late_change,$(FAST_RESULTS),$(FAST_ECO_FLOW),$(FAST_ECO_RESULTS),$(FAST_ECO_LOGS))

$(FAST_ECO_GDS): $(FAST_ECO_DEF)
	$(FAST_ECO_FLOW) do-gds

$(QUAD_ECO_DEF): $(QUAD_DEF) flow/eco_io.tcl flow/aon_matcher.sdc
	$(call late_change,$(QUAD_RESULTS),$(QUAD_ECO_FLOW),$(QUAD_ECO_RESULTS),$(QUAD_ECO_LOGS))

$(QUAD_ECO_GDS): $(QUAD_ECO_DEF)
	$(QUAD_ECO_FLOW) do-gds

# Whole sign-off of each, in a configuration of its own
signoff-fast-eco: $(FAST_ECO_DEF) $(FAST_ECO_GDS) $(FAST_NETLIST)
	signoff run signoff/aon_matcher_fast-eco.toml $(SIGNOFF_FAST_ECO_FLAGS) -j $(SIGNOFF_THREADS) --out build/signoff_fast_eco

signoff-quad-eco: $(QUAD_ECO_DEF) $(QUAD_ECO_GDS) $(QUAD_NETLIST)
	signoff run signoff/aon_matcher_quad-eco.toml $(SIGNOFF_QUAD_ECO_FLAGS) -j $(SIGNOFF_THREADS) --out build/signoff_quad_eco

# Own checks of each as of its start layout, at the late change's free span
# below the leg link, and the proofs against its own RTL copy and against
# its start layout's netlist. The proofs run in a folder of their own, which
# no other job empties.
fast-eco-checks: $(FAST_ECO_DEF) $(FAST_DEF) $(FAST_NETLIST)
	$(MAKE) --no-print-directory layout-checks LAYOUT_DEF=$(FAST_ECO_DEF) CHECKS_WORK=build/checks_fast_eco \
	    HOLD_LIMIT=2000 LEG_FREE_UM=10 EQUIV_WORK=build/checks_fast_eco/proofs $(FAST_CHECKS)
	$(MAKE) --no-print-directory equiv-layouts LAYOUT_DEF=$(FAST_ECO_DEF) FROZEN_DEF=$(FAST_DEF) \
	    EQUIV_WORK=build/checks_fast_eco/proofs $(FAST_CHECKS)

quad-eco-checks: $(QUAD_ECO_DEF) $(QUAD_DEF) $(QUAD_NETLIST)
	$(MAKE) --no-print-directory layout-checks LAYOUT_DEF=$(QUAD_ECO_DEF) CHECKS_WORK=build/checks_quad_eco \
	    HOLD_LIMIT=2000 LEG_FREE_UM=10 EQUIV_WORK=build/checks_quad_eco/proofs $(QUAD_CHECKS)
	$(MAKE) --no-print-directory equiv-layouts LAYOUT_DEF=$(QUAD_ECO_DEF) FROZEN_DEF=$(QUAD_DEF) \
	    EQUIV_WORK=build/checks_quad_eco/proofs $(QUAD_CHECKS)

# Hand-off views of each, written from its own layout at its own period and
# at the late change's budgets
views-fast-eco: $(FAST_ECO_DEF) $(FAST_ECO_GDS)
	AON_PERIOD_PS=$(FAST_PERIOD_PS) EVENT_INPUT_DELAY_PS=625 LEG_OUTPUT_DELAY_PS=625 \
	    $(MAKE) --no-print-directory revision-views VIEWS_REVISION=fast_eco VIEWS_PERIOD_PS=$(FAST_PERIOD_PS) \
	    VIEWS_ODB=$(FAST_ECO_RESULTS)/6_final.odb VIEWS_BUDGETS="625 625" \
	    VIEWS_SPEF_DIR=build/signoff_fast_eco/parasitics VIEWS_DEF=$(FAST_ECO_DEF) VIEWS_GDS=$(FAST_ECO_GDS)

views-quad-eco: $(QUAD_ECO_DEF) $(QUAD_ECO_GDS)
	EVENT_INPUT_DELAY_PS=625 LEG_OUTPUT_DELAY_PS=625 $(MAKE) --no-print-directory revision-views \
	    VIEWS_REVISION=quad_eco SYNTH_MACROS="$(QUAD_MACROS)" VIEWS_ODB=$(QUAD_ECO_RESULTS)/6_final.odb \
	    VIEWS_BUDGETS="625 625" VIEWS_SPEF_DIR=build/signoff_quad_eco/parasitics \
	    VIEWS_DEF=$(QUAD_ECO_DEF) VIEWS_GDS=$(QUAD_ECO_GDS)

# Show that each new revision's hand-off outline and pins are those of the
# 800 MHz late change
eco-outlines:
	python3 scripts/check_outline.py build/handoff/aon_matcher_eco/aon_matcher_eco.lef \
	    build/handoff/aon_matcher_fast_eco/aon_matcher_fast_eco.lef
	python3 scripts/check_outline.py build/handoff/aon_matcher_eco/aon_matcher_eco.lef \
	    build/handoff/aon_matcher_quad_eco/aon_matcher_quad_eco.lef

# Read both configurations and run their lock and design checks, which need
# no layout
late-change-configs: $(FAST_STAMP) $(QUAD_STAMP)
	signoff validate signoff/aon_matcher_fast-eco.toml
	signoff validate signoff/aon_matcher_quad-eco.toml
	signoff run signoff/aon_matcher_fast-eco.toml --only lock,design -j 4 --out build/ci/fast_eco_configs
	signoff run signoff/aon_matcher_quad-eco.toml --only lock,design -j 4 --out build/ci/quad_eco_configs

# Compare the nine final DEFs with the last release's
RELEASE_SUMS ?= runs/release_1_7.sha256

release-defs: $(FINAL_DEF) $(ECO_DEF) $(FIX_DEF) $(ECO_FIX_DEF) $(FAST_DEF) $(WIDE_DEF) $(QUAD_DEF) \
	    $(FAST_ECO_DEF) $(QUAD_ECO_DEF)
	sha256sum -c $(RELEASE_SUMS)
