# percale_enc build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := percale_enc
BUILD_DIR := build/$(TOP)
PARAMETERS := PARALLEL_CODEWORDS=8
DESIGN_JSON := design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
SIGNOFF_CONFIG := signoff/$(TOP).toml

# Kit
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEF := $(KIT)/sg13g2_sram/lef/$(SRAM).lef
CELL_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_SLOW := $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
SDC_HELPER_DIR := /opt/signoff

include tools/tools.mk

LAYOUT_STAGES := floorplan scan_swap pdn place_global scan_stitch place_detail cts route eco final
FLOW_SETTINGS := flow/config.tcl constraints/func.sdc tools/tools.mk $(wildcard tools/hooks/*.tcl)

.PHONY: all synth $(LAYOUT_STAGES) signoff ci ci-lock equiv early check-floorplan check-floorplan-bad check-flow-faults FORCE

all: place_detail

# Content stamps
# A stage's .inputs file holds the hashes of its inputs and of the stage before it, and is
# rewritten only when one of them changes, so that a stage reruns on content and not on dates.
$(BUILD_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS.$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

INPUTS.synth = $(RTL_FILES) $(DESIGN_JSON) tools/synth.tcl tools/tools.mk constraints/func.sdc
INPUTS.floorplan = flow/floorplan.tcl $(FLOW_SETTINGS) $(BUILD_DIR)/synth.inputs
INPUTS.scan_swap = flow/scan_swap.tcl $(FLOW_SETTINGS) $(BUILD_DIR)/floorplan.inputs
INPUTS.pdn = flow/pdn.tcl $(FLOW_SETTINGS) $(BUILD_DIR)/scan_swap.inputs
INPUTS.place_global = flow/place_global.tcl $(FLOW_SETTINGS) $(BUILD_DIR)/pdn.inputs
INPUTS.scan_stitch = flow/scan_stitch.tcl $(FLOW_SETTINGS) $(BUILD_DIR)/place_global.inputs
INPUTS.place_detail = flow/place_detail.tcl $(FLOW_SETTINGS) $(BUILD_DIR)/scan_stitch.inputs
INPUTS.cts = flow/cts.tcl $(FLOW_SETTINGS) $(BUILD_DIR)/place_detail.inputs
INPUTS.route = flow/route.tcl $(FLOW_SETTINGS) $(BUILD_DIR)/cts.inputs
INPUTS.eco = flow/eco.tcl $(FLOW_SETTINGS) $(BUILD_DIR)/route.inputs
INPUTS.final = flow/final.tcl flow/stream.py $(FLOW_SETTINGS) $(BUILD_DIR)/eco.inputs

$(BUILD_DIR)/floorplan.inputs: $(BUILD_DIR)/synth.inputs
$(BUILD_DIR)/scan_swap.inputs: $(BUILD_DIR)/floorplan.inputs
$(BUILD_DIR)/pdn.inputs: $(BUILD_DIR)/scan_swap.inputs
$(BUILD_DIR)/place_global.inputs: $(BUILD_DIR)/pdn.inputs
$(BUILD_DIR)/scan_stitch.inputs: $(BUILD_DIR)/place_global.inputs
$(BUILD_DIR)/place_detail.inputs: $(BUILD_DIR)/scan_stitch.inputs
$(BUILD_DIR)/cts.inputs: $(BUILD_DIR)/place_detail.inputs
$(BUILD_DIR)/route.inputs: $(BUILD_DIR)/cts.inputs
$(BUILD_DIR)/eco.inputs: $(BUILD_DIR)/route.inputs
$(BUILD_DIR)/final.inputs: $(BUILD_DIR)/eco.inputs

# Synthesis
synth: $(BUILD_DIR)/synth/synth.v

$(BUILD_DIR)/synth/synth.v: $(BUILD_DIR)/synth.inputs
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files, $(DESIGN_JSON) is missing or empty"; exit 1; }
	@echo "synth: $(TOP) with $(PARAMETERS)"
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,$(@D))

# Layout stages, each from the checkpoint before it
floorplan: $(BUILD_DIR)/floorplan.odb
scan_swap: $(BUILD_DIR)/scan_swap.odb
pdn: $(BUILD_DIR)/pdn.odb
place_global: $(BUILD_DIR)/place_global.odb
scan_stitch: $(BUILD_DIR)/scan_stitch.odb
place_detail: $(BUILD_DIR)/place_detail.odb
cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
final: $(BUILD_DIR)/final.odb

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.inputs $(BUILD_DIR)/synth/synth.v
$(BUILD_DIR)/scan_swap.odb: $(BUILD_DIR)/scan_swap.inputs $(BUILD_DIR)/floorplan.odb
$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.inputs $(BUILD_DIR)/scan_swap.odb
$(BUILD_DIR)/place_global.odb: $(BUILD_DIR)/place_global.inputs $(BUILD_DIR)/pdn.odb
$(BUILD_DIR)/scan_stitch.odb: $(BUILD_DIR)/scan_stitch.inputs $(BUILD_DIR)/place_global.odb
$(BUILD_DIR)/place_detail.odb: $(BUILD_DIR)/place_detail.inputs $(BUILD_DIR)/scan_stitch.odb
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.inputs $(BUILD_DIR)/place_detail.odb
$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.inputs $(BUILD_DIR)/cts.odb
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.inputs $(BUILD_DIR)/route.odb
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.inputs $(BUILD_DIR)/eco.odb

$(addprefix $(BUILD_DIR)/,$(addsuffix .odb,$(LAYOUT_STAGES))): $(BUILD_DIR)/%.odb:
	@test -f flow/$*.tcl || { echo "$*: flow/$*.tcl is not written yet"; exit 1; }
	@echo "$*: from $(filter %.odb %.v,$^)"
	$(call layout,$*)

# Equivalence of the placed netlist with the RTL, scan outputs aside
EQUIV_DIR = $(realpath $(BUILD_DIR))/equiv

equiv: $(BUILD_DIR)/equiv/pass

$(BUILD_DIR)/equiv/pass: $(BUILD_DIR)/place_detail.odb scripts/remove_port.py $(EQUIV_JOB)
	rm -rf $(BUILD_DIR)/equiv && mkdir -p $(BUILD_DIR)/equiv/in
	python3 scripts/remove_port.py scan_out $(BUILD_DIR)/place_detail.v $(EQUIV_DIR)/in/net.v
	@echo "equiv: proving the placed netlist against the RTL"
	$(call prove,$(EQUIV_DIR))
	touch $@

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD_DIR)/place_detail.odb
	python3 scripts/check_floorplan.py --def $(BUILD_DIR)/place_detail.def --summary $(BUILD_DIR)/floorplan.txt \
	    --chains $(BUILD_DIR)/scan_chains.txt --settings flow/config.tcl --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF)

# The bad case must fail, and on each fault that it plants
CHECK_FLOORPLAN_BAD = $(BUILD_DIR)/cases/floorplan_bad

check-floorplan-bad: $(BUILD_DIR)/place_detail.odb
	mkdir -p $(BUILD_DIR)/cases
	python3 tests/cases/floorplan_bad.py $(BUILD_DIR)/place_detail.def $(CHECK_FLOORPLAN_BAD).def $(CHECK_FLOORPLAN_BAD).expected
	if python3 scripts/check_floorplan.py --def $(CHECK_FLOORPLAN_BAD).def --summary $(BUILD_DIR)/floorplan.txt \
	    --chains $(BUILD_DIR)/scan_chains.txt --settings flow/config.tcl --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
	    > $(CHECK_FLOORPLAN_BAD).log; then echo "check-floorplan-bad: the bad case passed"; exit 1; fi
	while read -r fault; do grep -qF "FAIL  $$fault" $(CHECK_FLOORPLAN_BAD).log \
	    || { echo "check-floorplan-bad: not caught: $$fault"; exit 1; }; done < $(CHECK_FLOORPLAN_BAD).expected
	echo "check-floorplan-bad: every planted fault was caught"

# The flow must stop on each planted fault
check-flow-faults:
	RTL_FILES="$(RTL_FILES)" DESIGN_JSON="$(DESIGN_JSON)" tests/cases/flow_faults.sh $(BUILD_DIR)/cases/flow_faults

# Constraints and taps on the placed design
early: $(BUILD_DIR)/place_detail.odb
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_JOBS) --early $(BUILD_DIR)/place_detail.def --out build/signoff/$(TOP).early

# Function checks
ci-lock:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/$(TOP).function

# Everything that CI runs
ci: check-tools ci-lock place_detail equiv early check-floorplan check-floorplan-bad check-flow-faults

signoff: final
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/$(TOP)

FORCE:
