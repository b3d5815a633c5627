# Synthesis, equivalence check and cell count

SYNTH_DIR ?= build/synth
LEVELS ?= 32
SYNTH_THREADS ?= 4
SYNTH_NETLIST := $(SYNTH_DIR)/aon_matcher.v
SYNTH_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SYNTH_SDC := flow/aon_matcher.sdc
GATESYN ?= gatesyn
EQCHECK ?= eqcheck

# Slow-corner libraries that synthesis maps to, and the SRAM macros. The
# four-bank derivative adds its 256x256 macro to the list.
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_MACROS ?= fakeram_256x128 fakeram7_256x32
export SYNTH_MACROS
SYNTH_LIBS = $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
                    $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)) \
             $(foreach macro,$(SYNTH_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)

# Name every macro view in a proof job, after the two that the job lists
EXTRA_MACROS = $(filter-out fakeram_256x128 fakeram7_256x32,$(SYNTH_MACROS))
equiv_job = cp $(1) $(2)$(foreach macro,$(EXTRA_MACROS),; sed -i "/inputs\/lib\/fakeram7_256x32.lib/a\  - 'inputs/lib/$(macro).lib'" $(2))

.PHONY: synth equiv equiv-layout equiv-layouts cells tools-check

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/paths.txt

$(SYNTH_NETLIST): $(SYNTH_RTL) $(SYNTH_SDC) tools/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: LEVELS=$(LEVELS), log in $(SYNTH_DIR)/synth.log"
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(LEVELS) $(SYNTH_THREADS) $(SYNTH_RTL) >$(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|PROOF-001" $(SYNTH_DIR)/synth.log

# Time the budget paths at the base port delays and at the late change's
$(SYNTH_DIR)/paths.txt: $(SYNTH_NETLIST) $(SYNTH_SDC) tools/timing.tcl
	$(GATESYN) tools/timing.tcl $(SYNTH_NETLIST) 500 $(SYNTH_DIR)/paths.txt >$(SYNTH_DIR)/timing.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/timing.log; exit 1; }
	$(GATESYN) tools/timing.tcl $(SYNTH_NETLIST) 625 $(SYNTH_DIR)/paths_625.txt >$(SYNTH_DIR)/timing_625.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/timing_625.log; exit 1; }
	@grep -h "^slack" $(SYNTH_DIR)/paths.txt $(SYNTH_DIR)/paths_625.txt

# Prove the netlist equal to the RTL. The checker refuses links and inputs in
# its working folder, so it runs in the real folder with a copy of its inputs
# one level below.
equiv: $(SYNTH_NETLIST)
	@set -e; work=$$(readlink -f $(SYNTH_DIR))/eqcheck; \
	rm -rf $$work; mkdir -p $$work/inputs/lib; \
	cp -r $(SYNTH_NETLIST) $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(SYNTH_DIR)/stages $$work/inputs/; \
	cp $(SYNTH_LIBS) $$work/inputs/lib/; \
	$(call equiv_job,tools/eqcheck.yaml,$$work/job.yaml); \
	echo "equiv: proving $(SYNTH_NETLIST) against the RTL in $$work"; \
	cd $$work && $(EQCHECK) --config job.yaml; \
	echo "equiv: PASS"

# Prove a placed or routed layout equal to the RTL in functional mode, with
# scan_en low. Stitching rewired scan_out, which the RTL ties low, so the
# reference and the layout's netlist both leave that port out. The job names
# the reset: with the spare flops, which the RTL lacks, the checker found no
# relation between the registers from an arbitrary start and gave no answer.
# The synthesis stages of the same RTL guide the search for the relation
# between the registers; the checker believes nothing in them. Without them
# the search was seen to find the relation in about a minute in some runs and
# to give no answer after the whole budget in others, on the same inputs.
LAYOUT_DEF ?= build/flow/results/asap7/aon_matcher/base/3_place.def

# Working folder of the layout proofs. A revision whose proofs run beside
# another's, on the same netlist, gives a folder of its own.
EQUIV_WORK ?= $(SYNTH_DIR)
LAYOUT_LIBS = $(SYNTH_LIBS) $(filter-out %_250407.lib.gz,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*))

equiv-layout: $(LAYOUT_DEF)
	@set -e; mkdir -p $(EQUIV_WORK); work=$$(readlink -f $(EQUIV_WORK))/eqcheck_layout; \
	rm -rf $$work; mkdir -p $$work/inputs/lib; \
	echo "equiv-layout: writing the netlist of $(LAYOUT_DEF)"; \
	LAYOUT_DEF=$$(readlink -f $(LAYOUT_DEF)) LAYOUT_NETLIST=$$work/inputs/layout.v \
	    openroad -exit -no_splash scripts/layout_netlist.tcl >$$work/netlist.log 2>&1 \
	    || { tail -20 $$work/netlist.log; exit 1; }; \
	$(GATESYN) ref --top aon_matcher $(addprefix --lib ,$(SYNTH_LIBS)) -G LEVELS=$(LEVELS) \
	    --remove-port scan_out -o $$work/inputs/reference.v $(SYNTH_RTL) >$$work/reference.log 2>&1 \
	    || { tail -20 $$work/reference.log; exit 1; }; \
	cp $(LAYOUT_LIBS) $$work/inputs/lib/; \
	cp -r $(SYNTH_DIR)/stages $$work/inputs/; \
	$(call equiv_job,tools/eqcheck_layout.yaml,$$work/job.yaml); \
	echo "equiv-layout: proving it against the RTL in $$work"; \
	cd $$work && $(EQCHECK) --config job.yaml; \
	echo "equiv-layout: PASS"

cells: $(SYNTH_NETLIST)
	python3 scripts/cell_report.py $(SYNTH_NETLIST) --liberty $(SYNTH_LIBS) --out $(SYNTH_DIR)/cells.txt

# Four-state simulator of the project's own checks
FOUR_STATE_SIM ?= poppy sim
export FOUR_STATE_SIM

# Check that every tool of the flow is installed
tools-check:
	@for tool in gatesyn eqcheck poppy laypnr; do \
	    command -v $$tool >/dev/null || { echo "tools-check: missing $$tool"; exit 1; }; \
	done; echo "tools-check: PASS"

# Prove two layouts equal with scan_en free, the scan outputs included, so
# that the chains are compared as well as the function. A functional change
# is proved with scan_en held high instead, where only the chains are seen.
FROZEN_DEF ?= build/flow/results/asap7/aon_matcher/base/6_final.def
EQUIV_LAYOUTS_JOB ?= tools/eqcheck_layouts.yaml
EQUIV_LAYOUTS_SHIFT_JOB := tools/eqcheck_layouts_shift.yaml

equiv-layouts: $(LAYOUT_DEF) $(FROZEN_DEF)
	@set -e; mkdir -p $(EQUIV_WORK); work=$$(readlink -f $(EQUIV_WORK))/eqcheck_layouts; \
	rm -rf $$work; mkdir -p $$work/inputs/lib; \
	for side in frozen:$(FROZEN_DEF) layout:$(LAYOUT_DEF); do \
	    name=$${side%%:*}; def=$${side#*:}; \
	    echo "equiv-layouts: writing the netlist of $$def"; \
	    LAYOUT_DEF=$$(readlink -f $$def) LAYOUT_NETLIST=$$work/inputs/$$name.v LAYOUT_KEEP_SCAN=1 \
	        openroad -exit -no_splash scripts/layout_netlist.tcl >$$work/$$name.log 2>&1 \
	        || { tail -20 $$work/$$name.log; exit 1; }; \
	done; \
	$(GATESYN) ref --top aon_matcher $(addprefix --lib ,$(SYNTH_LIBS)) -G LEVELS=$(LEVELS) \
	    -o $$work/boxes_reference.v $(SYNTH_RTL) >$$work/reference.log 2>&1 \
	    || { tail -20 $$work/reference.log; exit 1; }; \
	cp $$work/boxes_reference.v.boxes $$work/inputs/boxes.v; \
	cp $(LAYOUT_LIBS) $$work/inputs/lib/; \
	$(call equiv_job,$(EQUIV_LAYOUTS_JOB),$$work/job.yaml); \
	echo "equiv-layouts: proving $(LAYOUT_DEF) against $(FROZEN_DEF) in $$work with $(EQUIV_LAYOUTS_JOB)"; \
	cd $$work && $(EQCHECK) --config job.yaml; \
	echo "equiv-layouts: PASS"
