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
SIGNOFF_RUN := build/signoff/$(TOP)
# Constraints and layout settings: release 1.1's, or a grade's (see the speed grade section below)
FUNC_SDC := constraints/func.sdc
FLOW_CONFIG := flow/config.tcl
GRADE_SETTINGS :=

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

# Stage scripts: a derivative's own folder first, then release 1.1's
STAGE_DIRS ?= flow
stage_script = $(firstword $(wildcard $(addsuffix /$(1).tcl,$(STAGE_DIRS))) flow/$(1).tcl)

LAYOUT_STAGES := floorplan scan_swap pdn place_global scan_stitch place_detail cts route eco final
FLOW_SETTINGS := $(FLOW_CONFIG) flow/ties.tcl $(FUNC_SDC) tools/tools.mk $(wildcard tools/hooks/*.tcl) $(GRADE_SETTINGS)

.PHONY: all synth $(LAYOUT_STAGES) signoff signoff-release ci ci-eco ci-fast ci-fast-eco eco-derive-bad ci-lock equiv early check-floorplan check-floorplan-bad check-flow-faults FORCE

all: place_detail

# Content stamps
# A stage's .inputs file holds the hashes of its inputs and of the stage before it, and is
# rewritten only when one of them changes, so that a stage reruns on content and not on dates.
# Each shell writes its own temporary file, because sub-makes that run side by side can renew one stamp at once.
$(BUILD_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(INPUTS.$*) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

INPUTS.synth = $(RTL_FILES) $(DESIGN_JSON) tools/synth.tcl tools/tools.mk $(FUNC_SDC)
INPUTS.floorplan = $(call stage_script,floorplan) $(FLOW_SETTINGS) $(BUILD_DIR)/synth.inputs
INPUTS.scan_swap = $(call stage_script,scan_swap) $(FLOW_SETTINGS) $(BUILD_DIR)/floorplan.inputs
INPUTS.pdn = $(call stage_script,pdn) $(FLOW_SETTINGS) $(BUILD_DIR)/scan_swap.inputs
INPUTS.place_global = $(call stage_script,place_global) $(FLOW_SETTINGS) $(BUILD_DIR)/pdn.inputs
INPUTS.scan_stitch = $(call stage_script,scan_stitch) $(FLOW_SETTINGS) $(BUILD_DIR)/place_global.inputs
INPUTS.place_detail = $(call stage_script,place_detail) flow/spares.tcl $(FLOW_SETTINGS) $(BUILD_DIR)/scan_stitch.inputs
INPUTS.cts = $(call stage_script,cts) $(FLOW_SETTINGS) $(BUILD_DIR)/place_detail.inputs
INPUTS.route = $(call stage_script,route) $(FLOW_SETTINGS) $(BUILD_DIR)/cts.inputs
INPUTS.eco = $(call stage_script,eco) $(FLOW_SETTINGS) $(BUILD_DIR)/route.inputs
INPUTS.final = $(call stage_script,final) flow/stream.py $(FLOW_SETTINGS) $(BUILD_DIR)/eco.inputs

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
	@test -f $(call stage_script,$*) || { echo "$*: $(call stage_script,$*) is not written yet"; exit 1; }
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
# A derivative adds its own settings and checks (FLOORPLAN_SETTINGS); CORRIDOR_POINT is a place inside its corridor.
FLOORPLAN_SETTINGS ?= --settings flow/config.tcl
CORRIDOR_POINT ?= 1200,680
FLOORPLAN_BAD_CASE ?= tests/cases/floorplan_bad.py

check-floorplan: $(BUILD_DIR)/place_detail.odb
	python3 scripts/check_floorplan.py --def $(BUILD_DIR)/place_detail.def --summary $(BUILD_DIR)/floorplan.txt \
	    --chains $(BUILD_DIR)/scan_chains.txt $(FLOORPLAN_SETTINGS) --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF)

# The bad case must fail, and on each fault that it plants
CHECK_FLOORPLAN_BAD = $(BUILD_DIR)/cases/floorplan_bad

check-floorplan-bad: $(BUILD_DIR)/place_detail.odb
	mkdir -p $(BUILD_DIR)/cases
	python3 $(FLOORPLAN_BAD_CASE) $(BUILD_DIR)/place_detail.def $(CHECK_FLOORPLAN_BAD).def $(CHECK_FLOORPLAN_BAD).expected
	if python3 scripts/check_floorplan.py --def $(CHECK_FLOORPLAN_BAD).def --summary $(BUILD_DIR)/floorplan.txt \
	    --chains $(BUILD_DIR)/scan_chains.txt $(FLOORPLAN_SETTINGS) --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
	    > $(CHECK_FLOORPLAN_BAD).log; then echo "check-floorplan-bad: the bad case passed"; exit 1; fi
	while read -r fault; do grep -qF "FAIL  $$fault" $(CHECK_FLOORPLAN_BAD).log \
	    || { echo "check-floorplan-bad: not caught: $$fault"; exit 1; }; done < $(CHECK_FLOORPLAN_BAD).expected
	echo "check-floorplan-bad: every planted fault was caught"

# The flow must stop on each planted fault
check-flow-faults:
	RTL_FILES="$(RTL_FILES)" DESIGN_JSON="$(DESIGN_JSON)" tests/cases/flow_faults.sh $(BUILD_DIR)/cases/flow_faults

# Constraints and taps on the placed design
early: $(BUILD_DIR)/place_detail.odb
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_JOBS) --early $(BUILD_DIR)/place_detail.def --out $(SIGNOFF_RUN).early

# Function checks
ci-lock:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_RUN).function

# Function checks of the release 1.2 change, on the patched copy
ci-eco: eco-source
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/$(TOP)_eco.function

# Function checks of the 138 MHz grade, and its SRAM read bad cases
ci-fast:
	signoff run $(FAST_SIGNOFF_CONFIG) $(SIGNOFF_JOBS) --only lock,design,bench --out $(FAST_SIGNOFF_RUN).function
	$(MAKE) fast-reads-bad

# The derivation's self-check must catch a corrupted change list
eco-derive-bad:
	python3 tests/cases/eco_derive_bad.py

# Event and discard tests at the ports, on each release's RTL folder with its SRAM model and ch_clk period
# Releases 1.2, 1.4, 1.5 and 2.0 must pass every case in EVENT_CASES. Releases 1.1 and 1.3 are frozen with both
# sequencer faults, so there every case must fail, and with the message that the list gives for it.
EVENT_DIR := build/event_tests
EVENT_CASES := tests/cases/event_cases.txt
EVENT_BENCH := tb/sg13g2_slgcp_1.sv tb/percale_enc_event_tb.sv
EVENT_CELLS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# event_release RELEASE RTL_DIR DESIGN SRAM_MODELS EXPECT: every case on one release, each to pass (EXPECT pass) or
# to fail with its message (EXPECT fail); a case that does otherwise is listed in EVENT_DIR/TARGET.missed
define event_release
	mkdir -p $(EVENT_DIR)/$(1)
	@period=$$(python3 -c 'import json,sys; print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "ch_clk"][0])' $(3)); \
	test "$$(grep -c -v '^#' $(EVENT_CASES) || true)" -gt 0 || { echo "$@: no cases in $(EVENT_CASES)"; exit 1; }; \
	grep -v '^#' $(EVENT_CASES) | while read -r test seed message; do \
	    log=$(EVENT_DIR)/$(1)/$$test.log; start=$$SECONDS; status=0; \
	    $(call simulate_rtl_folder,percale_enc_event_tb,$(2),$(4) $(EVENT_CELLS)) $(call simulation_define,EVENT_RTL_HIERARCHY) \
	        $(EVENT_BENCH) \
	        +test=$$test +seed=$$seed +period_ns=$$period < /dev/null > $$log 2>&1 || status=$$?; \
	    errors=$$(grep -c "ERROR" $$log || true); first=$$(grep -m1 "ERROR" $$log | sed 's/^\[[^]]*\] //' || true); \
	    if [ $(5) = pass ] && [ $$status = 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then result="passed"; \
	    elif [ $(5) = pass ]; then result="FAILED, $$errors errors, first: $$first"; \
	    elif [ $$status != 0 ] && grep -q "^BENCH FAIL" $$log && grep -q -E "ERROR .*$$message" $$log; then \
	        result="failed as expected: $$(grep -m1 -E "ERROR .*$$message" $$log | sed 's/^\[[^]]*\] ERROR //')"; \
	    else result="NOT CAUGHT, exit $$status, $$errors errors, first: $$first"; fi; \
	    echo "$@: release $(1) $$test ($$((SECONDS - start)) s): $$result"; \
	    case "$$result" in passed|"failed as expected"*) ;; *) echo "release $(1) $$test" >> $(EVENT_DIR)/$@.missed;; esac; \
	done
endef

.PHONY: event-tests event-tests-bad
event-tests: eco-source fast-eco-rtl-folder lp-rtl-folder compact-rtl-folder
	rm -f $(EVENT_DIR)/$@.missed
	$(call event_release,1.2,$(ECO_SOURCE)/rtl,$(ECO_DESIGN_JSON),$(call SRAM_MODELS,$(SRAM)),pass)
	$(call event_release,1.4,$(FAST_ECO_RTL_DIR),$(FAST_ECO_DESIGN_JSON),fast/sim/$(SRAM).sv,pass)
	$(call event_release,1.5,$(LP_RTL_DIR),$(LP_DESIGN_JSON),fast/sim/$(SRAM).sv,pass)
	$(call event_release,2.0,$(COMPACT_RTL_DIR),$(COMPACT_DESIGN_JSON),$(call SRAM_MODELS,$(COMPACT_SRAM)),pass)
	test ! -e $(EVENT_DIR)/$@.missed || { echo "$@: $$(wc -l < $(EVENT_DIR)/$@.missed) cases failed"; exit 1; }
	echo "$@: every case passed on releases 1.2, 1.4, 1.5 and 2.0"

event-tests-bad: fast-rtl-folder
	rm -f $(EVENT_DIR)/$@.missed
	$(call event_release,1.1,rtl,$(DESIGN_JSON),$(call SRAM_MODELS,$(SRAM)),fail)
	$(call event_release,1.3,$(FAST_RTL_DIR),fast/design.json,fast/sim/$(SRAM).sv,fail)
	test ! -e $(EVENT_DIR)/$@.missed || { echo "$@: $$(wc -l < $(EVENT_DIR)/$@.missed) cases did not fail on the fault"; exit 1; }
	echo "$@: every case failed on the faults of releases 1.1 and 1.3"

# Everything that CI runs
ci-fast-eco: fast-eco-source
	signoff run $(FAST_ECO_SIGNOFF_CONFIG) $(SIGNOFF_JOBS) --only lock,design,bench --out $(FAST_ECO_SIGNOFF_RUN).function

ci: check-tools ci-lock ci-eco ci-fast ci-fast-eco eco-derive-bad place_detail equiv early check-floorplan check-floorplan-bad check-flow-faults \
    ci-compact-layout ci-lp-layout sram-power-bad checkout-writes-bad unit-power-bad event-tests event-tests-bad

# The derivative's function checks, and its flow through placement with the proof, the early sign-off and the floorplan check
.PHONY: ci-compact-layout
ci-compact-layout: ci-compact
	$(MAKE) compact-place_detail
	$(MAKE) compact-equiv compact-early compact-check-floorplan compact-check-floorplan-bad

# SIGNOFF_OPTIONS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_OPTIONS ?=

# Every layout: release 1.1 as released, the release 1.2 change on it, the 138 MHz grade, the release 1.4 change on
# it, the compact derivative and the low-power grade; each release's DEF must match its committed checksum
signoff: signoff-release signoff-eco signoff-fast signoff-fast-eco signoff-compact signoff-fast-lp
	$(MAKE) sram-power-table
	$(MAKE) checkout-writes

# The build writes nothing into the checkout outside build/ (no bytecode, no stray reports); changed tracked files
# are allowed, since --record renews runs/signoff.csv. The bad case is a clone of this commit with a stray file.
CHECKOUT_BAD_DIR := build/checkout_writes_bad
.PHONY: checkout-writes checkout-writes-bad
checkout-writes:
	scripts/checkout_writes.sh .

checkout-writes-bad:
	rm -rf $(CHECKOUT_BAD_DIR)
	git clone --quiet . $(CHECKOUT_BAD_DIR)
	mkdir -p $(CHECKOUT_BAD_DIR)/scripts/__pycache__
	touch $(CHECKOUT_BAD_DIR)/scripts/__pycache__/eco_derive.cpython-311.pyc
	if scripts/checkout_writes.sh $(CHECKOUT_BAD_DIR) > $(CHECKOUT_BAD_DIR).log; then \
	  echo "checkout-writes-bad: FAIL, a stray file was not found"; exit 1; fi
	grep -q '^?? scripts/__pycache__/eco_derive.cpython-311.pyc$$' $(CHECKOUT_BAD_DIR).log
	echo "checkout-writes-bad: PASS, the stray bytecode file was listed"

# Run at most two sign-offs at a time in make signoff, in two lanes, whatever -j allows: one sign-off run peaks
# at about 12 GB, so two of them beside two layout jobs keep over 8 GB of this 47 GB machine free (run 33)
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
signoff-fast: | signoff-release
signoff-compact: | signoff-fast
signoff-fast-eco: | signoff-eco
signoff-fast-lp: | signoff-fast-eco
endif

signoff-release: final
	sha256sum --check $(ECO_START_SUM)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) --out $(SIGNOFF_RUN)
	$(MAKE) own-checks
	$(MAKE) record-figures
	$(MAKE) sram-power

# SRAM access power on the workload, counted by a probe on each SRAM in a run of the final netlist and priced
# from the typical Liberty, beside sign-off's power of the same layout; the estimate is the specification's
SRAM_POWER_DIR := build/sram_power
SRAM_ESTIMATE_MW := 9.79
FAST_SRAM_ESTIMATE_MW := 11.75
COMPACT_SRAM_ESTIMATE_MW := 9.36

# sram_power NAME FOLDER LAYOUT DESIGN MACRO SIGNOFF_RUN ESTIMATE
define sram_power
	SIMULATE="$(SIMULATE)" python3 scripts/sram_power.py --name "$(1)" --netlist $(3)/final.v --design $(4) \
	    --macro $(5) --liberty $(KIT)/sg13g2_sram/lib/$(5)_typ_1p20V_25C.lib --kit $(KIT) --signoff $(6) \
	    --estimate-mw $(7) --work $(SRAM_POWER_DIR)/$(2)
endef

.PHONY: sram-power sram-power-eco sram-power-fast sram-power-fast-eco sram-power-compact sram-power-table sram-power-bad
sram-power:
	$(call sram_power,release 1.1,release_1_1,$(BUILD_DIR),$(DESIGN_JSON),$(SRAM),$(SIGNOFF_RUN),$(SRAM_ESTIMATE_MW))

sram-power-eco: eco-source
	$(call sram_power,release 1.2,release_1_2,$(ECO_BUILD_DIR),$(ECO_DESIGN_JSON),$(SRAM),$(ECO_SIGNOFF_RUN),$(SRAM_ESTIMATE_MW))

sram-power-fast:
	$(call sram_power,release 1.3,release_1_3,$(FAST_BUILD_DIR),fast/design.json,$(SRAM),$(FAST_SIGNOFF_RUN),$(FAST_SRAM_ESTIMATE_MW))

sram-power-fast-eco: fast-eco-source
	$(call sram_power,release 1.4,release_1_4,$(FAST_ECO_BUILD_DIR),$(FAST_ECO_DESIGN_JSON),$(SRAM),$(FAST_ECO_SIGNOFF_RUN),$(FAST_SRAM_ESTIMATE_MW))

sram-power-compact: compact-source
	$(call sram_power,release 2.0,release_2_0,$(COMPACT_BUILD_DIR),$(COMPACT_DESIGN_JSON),$(COMPACT_SRAM),$(COMPACT_SIGNOFF_RUN),$(COMPACT_SRAM_ESTIMATE_MW))

# Table of every release's power to budget, once make signoff has run
sram-power-table:
	python3 -c 'import json,sys; [print("sram-power: {name}: sign-off {signoff_mw:.2f} mW with {signoff_sram_mw:.3f} mW of SRAM, counted SRAM {counted_sram_mw:.3f} mW, to budget {budget_mw:.2f} mW".format(**json.load(open(path)))) for path in sys.argv[1:]]' \
	    $(foreach name,release_1_1 release_1_2 release_1_3 release_1_4 release_2_0 release_1_5,$(SRAM_POWER_DIR)/$(name)/figures.json)

# The count must stop on a missing activity file, a missing SRAM instance and an unreadable probe line
SRAM_POWER_CASE = python3 scripts/sram_power.py --name "bad case" --design $(DESIGN_JSON) --macro $(COMPACT_SRAM) \
	--liberty $(KIT)/sg13g2_sram/lib/$(COMPACT_SRAM)_typ_1p20V_25C.lib --work $(SRAM_POWER_DIR)/bad
sram_power_bad = if $(SRAM_POWER_CASE) $(1) > $(SRAM_POWER_DIR)/bad/$(2).log 2>&1; then \
	    echo "sram-power-bad: $(2) passed"; exit 1; fi; \
	grep -q "$(3)" $(SRAM_POWER_DIR)/bad/$(2).log || { cat $(SRAM_POWER_DIR)/bad/$(2).log; exit 1; }; \
	echo "sram-power-bad: $(2) failed as it must: $$(tail -1 $(SRAM_POWER_DIR)/bad/$(2).log)"

sram-power-bad:
	mkdir -p $(SRAM_POWER_DIR)/bad
	$(SRAM_POWER_CASE) --netlist tests/cases/sram_probe_pair.v --counts tests/cases/sram_probe_pair.log
	head -1 tests/cases/sram_probe_pair.log > $(SRAM_POWER_DIR)/bad/one_instance.log
	$(call sram_power_bad,--netlist tests/cases/sram_probe_pair.v --counts $(SRAM_POWER_DIR)/bad/absent.log,missing_activity,activity file .* is missing)
	$(call sram_power_bad,--netlist tests/cases/sram_probe_pair.v --counts $(SRAM_POWER_DIR)/bad/one_instance.log,missing_instance,no count for the SRAM instance)
	$(call sram_power_bad,--netlist tests/cases/sram_probe_pair.v --counts tests/cases/sram_probe_unreadable.log,unreadable_line,cannot read the probe line)

# Static IR drop of releases 1.3, 2.0 and 1.5 with the counted SRAM power added to each SRAM, after make signoff
# Each configuration's committed addition must cover the largest difference that the count found.
.PHONY: ir-counted
ir-counted:
	for pair in release_1_3:percale_enc_fast_ir release_2_0:percale_enc_compact_ir release_1_5:percale_enc_fast_lp_ir; do \
	    figures=$(SRAM_POWER_DIR)/$${pair%%:*}/figures.json; config=signoff/$${pair#*:}.toml; \
	    test -s $$figures || { echo "ir-counted: $$figures is missing, run make signoff first"; exit 1; }; \
	    python3 -c 'import json,re,sys; need=json.load(open(sys.argv[1]))["largest_difference_mw"]; \
	        given=float(re.search(r"^macro_mw\.\S+ = (\S+)", open(sys.argv[2]).read(), re.M).group(1)); \
	        print(f"ir-counted: {sys.argv[2]} adds {given} mW to each SRAM, the count needs {need} mW"); \
	        sys.exit(given < need)' $$figures $$config || { echo "ir-counted: $$config adds too little"; exit 1; }; \
	    signoff run $$config $(SIGNOFF_JOBS) --only power,ir --out build/signoff/$${pair#*:} || exit 1; done

# Power to budget by unit and by kind for releases 1.3, 1.1 and 1.5, after make signoff: sign-off's per-cell power
# with the counted SRAM power in its SRAMs' place; each cell's unit from its name or a vote of its neighbours in the
# routed database, each register's clock from the buffers back to its gate, regional or load, and the activity that
# sign-off used
UNIT_POWER_DIR := build/unit_power
UNIT_POWER_CHECK = python3 scripts/unit_power.py

# unit_power NAME FOLDER LAYOUT DESIGN SIGNOFF_RUN
define unit_power
	test -s $(SRAM_POWER_DIR)/$(2)/counts.log || { echo "unit-power: $(SRAM_POWER_DIR)/$(2)/counts.log is missing, run make signoff first"; exit 1; }
	mkdir -p $(UNIT_POWER_DIR)/$(2)
	UNIT_DB=$(abspath $(3))/final.odb UNIT_TABLE=$(abspath $(UNIT_POWER_DIR)/$(2))/units.tsv \
	    $(PNR) $(PNR_OPTIONS) scripts/unit_power.tcl 2>&1 | tee $(UNIT_POWER_DIR)/$(2)/units.log | grep --line-buffered -E "^(unit_power|Error)"
	test -s $(UNIT_POWER_DIR)/$(2)/units.tsv
	python3 scripts/sram_power.py --name "$(1)" --netlist $(3)/final.v --design $(4) --macro $(SRAM) \
	    --liberty $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib --counts $(SRAM_POWER_DIR)/$(2)/counts.log \
	    --signoff $(5) --work $(UNIT_POWER_DIR)/$(2)/sram > $(UNIT_POWER_DIR)/$(2)/sram.log
	$(UNIT_POWER_CHECK) --name "$(1)" --units $(UNIT_POWER_DIR)/$(2)/units.tsv --instances $(5)/power/instances.tsv \
	    --report $(5)/report.json --activity $(5)/activity/activity.tcl --sram-log $(UNIT_POWER_DIR)/$(2)/sram.log \
	    --figures $(SRAM_POWER_DIR)/$(2)/figures.json --out $(UNIT_POWER_DIR)/$(2)/table.json | tee $(UNIT_POWER_DIR)/$(2)/table.txt
endef

.PHONY: unit-power unit-power-bad
unit-power: lp-source
	$(call unit_power,release 1.3,release_1_3,$(FAST_BUILD_DIR),fast/design.json,$(FAST_SIGNOFF_RUN))
	$(call unit_power,release 1.1,release_1_1,$(BUILD_DIR),$(DESIGN_JSON),$(SIGNOFF_RUN))
	$(call unit_power,release 1.5,release_1_5,$(LP_BUILD_DIR),$(LP_DESIGN_JSON),$(LP_SIGNOFF_RUN))

# The table must stop on a cell that the layout does not hold, a total that misses the power to budget, an
# unreadable SRAM line and a load gate's clock without activity; the good cases are a four-cell design and the same
# with a load gate, its tree buffer and its register in tests/cases/unit_power (the files ending in _load)
UNIT_POWER_CASE := tests/cases/unit_power
UNIT_POWER_BAD_DIR := $(UNIT_POWER_DIR)/bad
unit_power_case = $(UNIT_POWER_CHECK) --name "$(2)" --units $(UNIT_POWER_CASE)/$(3) \
	--instances $(UNIT_POWER_CASE)/$(or $(6),instances.tsv) --report $(UNIT_POWER_CASE)/$(or $(7),report.json) \
	--activity $(UNIT_POWER_CASE)/$(or $(8),activity.tcl) --sram-log $(UNIT_POWER_CASE)/$(4) \
	--figures $(UNIT_POWER_CASE)/$(5) --out $(UNIT_POWER_BAD_DIR)/$(1).json > $(UNIT_POWER_BAD_DIR)/$(1).log 2>&1
unit_power_bad = if $(call unit_power_case,$(1),$(1),$(2),$(3),$(4),$(6),$(7),$(8)); then echo "unit-power-bad: $(1) passed"; exit 1; fi; \
	grep -q "$(5)" $(UNIT_POWER_BAD_DIR)/$(1).log || { cat $(UNIT_POWER_BAD_DIR)/$(1).log; exit 1; }; \
	echo "unit-power-bad: $(1) failed as it must: $$(tail -1 $(UNIT_POWER_BAD_DIR)/$(1).log)"

unit-power-bad:
	rm -rf $(UNIT_POWER_BAD_DIR) && mkdir -p $(UNIT_POWER_BAD_DIR)
	$(call unit_power_case,good,good case,units.tsv,sram.log,figures.json) || { cat $(UNIT_POWER_BAD_DIR)/good.log; exit 1; }
	grep -q "^unit_power: total 9.50 mW matches the power to budget 9.50 mW" $(UNIT_POWER_BAD_DIR)/good.log
	$(call unit_power_bad,missing_cell,units_missing.tsv,sram.log,figures.json,which the layout's cell list does not hold)
	$(call unit_power_bad,budget_missed,units.tsv,sram.log,figures_other.json,the power to budget is)
	$(call unit_power_bad,unreadable_sram,units.tsv,sram_unreadable.log,figures.json,cannot read the SRAM line)
	$(call unit_power_case,load_gate,load gate case,units_load.tsv,sram.log,figures_load.json,instances_load.tsv,report_load.json,activity_load.tcl) \
	    || { cat $(UNIT_POWER_BAD_DIR)/load_gate.log; exit 1; }
	grep -q "^unit_power: total 11.50 mW matches the power to budget 11.50 mW" $(UNIT_POWER_BAD_DIR)/load_gate.log
	grep -qF "unit_power: clock network, load gates (*.u_load_gate): 0.30 mW" $(UNIT_POWER_BAD_DIR)/load_gate.log
	grep -qF "u_ldc.g_encoder[0].u_encoder.u_load_gate clocked   5.0%," $(UNIT_POWER_BAD_DIR)/load_gate.log
	$(call unit_power_bad,load_gate_ungated,units_load.tsv,sram.log,figures_load.json,no entry for the clock u_ldc.g_encoder\[0\].u_encoder.u_load_gate.u_cell.GCLK,instances_load.tsv,report_load.json,activity_load_ungated.tcl)

FORCE:

# Own sign-off scripts
# Each covers a target that the sign-off command does not measure, and each has a bad case that must fail.
CHECK_DIR = $(BUILD_DIR)/checks
PYTHON_EXE ?= python3
CHECK_NETLIST ?= $(BUILD_DIR)/place_detail.v
SCAN_CHAINS ?= $(BUILD_DIR)/scan_chains.txt
CLOCK_DB ?= $(BUILD_DIR)/final.odb
XCHECK_RTL ?= rtl
CLOCK_PLAN ?= doc/trunk_plan.rst
CLOCK_CORNERS := slow typ fast
CLOCK_MODES := func shift
TM2_LAYOUTS ?= $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.def
KIT_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
SIM_MODELS = --kit $(KIT) --sram $(SRAM) --clock-gate-model tb/sg13g2_slgcp_1.sv
CLOCK_REPORT = BUILD_DIR=$(abspath $(BUILD_DIR)) PDK_ROOT=$(PDK_ROOT) FLOW_CONFIG=$(abspath $(FLOW_CONFIG)) $(PNR) $(PNR_OPTIONS) scripts/clock_report.tcl
CLOCK_EXTRACT = BUILD_DIR=$(abspath $(BUILD_DIR)) PDK_ROOT=$(PDK_ROOT) FLOW_CONFIG=$(abspath $(FLOW_CONFIG)) $(PNR) $(PNR_OPTIONS) scripts/clock_extract.tcl

# Files that the flow writes beside its checkpoints
$(BUILD_DIR)/place_detail.v $(BUILD_DIR)/scan_chains.txt: $(BUILD_DIR)/place_detail.odb
$(BUILD_DIR)/final.gds $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v: $(BUILD_DIR)/final.odb

.PHONY: scan-shift scan-shift-bad xcheck xcheck-netlist xcheck-bad clock-report clock-report-bad check-tm2 check-tm2-bad own-checks own-checks-bad
.PHONY: xcheck-gate-bad clock-report-load-bad

own-checks: scan-shift xcheck xcheck-netlist clock-report check-tm2 reset-latency
own-checks-bad: scan-shift-bad xcheck-bad clock-report-bad check-tm2-bad reset-latency-bad

# Scan shift through every chain
scan-shift: $(CHECK_NETLIST) $(SCAN_CHAINS)
	SIMULATE="$(SIMULATE)" python3 scripts/scan_shift_sim.py --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) \
	    $(SIM_MODELS) --work $(CHECK_DIR)/scan_shift

# One chain cut and one shortened must fail, and no other
# SCAN_CUT names the register, by the start of its name, where the chain is cut.
SCAN_BAD = $(CHECK_DIR)/cases/scan_chain_bad

scan-shift-bad: $(CHECK_NETLIST) $(SCAN_CHAINS)
	mkdir -p $(CHECK_DIR)/cases
	python3 tests/cases/scan_chain_bad.py $(CHECK_NETLIST) $(SCAN_CHAINS) $(SCAN_BAD).v $(SCAN_BAD).expected $(if $(SCAN_CUT),--cut $(SCAN_CUT))
	if SIMULATE="$(SIMULATE)" python3 scripts/scan_shift_sim.py --netlist $(SCAN_BAD).v --chains $(SCAN_CHAINS) \
	    $(SIM_MODELS) --work $(SCAN_BAD) | tee $(SCAN_BAD).log; then echo "scan-shift-bad: the broken chains passed"; exit 1; fi
	while read -r chain; do grep -q "^FAIL  $$chain " $(SCAN_BAD).log \
	    || { echo "scan-shift-bad: not caught: $$chain"; exit 1; }; done < $(SCAN_BAD).expected
	test $$(grep -c "^FAIL  chain" $(SCAN_BAD).log) -eq $$(wc -l < $(SCAN_BAD).expected) \
	    || { echo "scan-shift-bad: a chain that was not broken failed"; exit 1; }
	echo "scan-shift-bad: exactly the broken chains failed"

# Control outputs known after reset, from unknown registers
xcheck:
	SIMULATE="$(SIMULATE)" python3 scripts/xcheck.py --rtl $(XCHECK_RTL) $(SIM_MODELS) --work $(CHECK_DIR)/xcheck

xcheck-netlist: $(CHECK_NETLIST)
	SIMULATE="$(SIMULATE)" python3 scripts/xcheck.py --netlist $(CHECK_NETLIST) $(SIM_MODELS) --work $(CHECK_DIR)/xcheck_netlist

# A register without its reset must fail
XCHECK_BAD = $(CHECK_DIR)/cases/xcheck_no_reset

xcheck-bad:
	rm -rf $(XCHECK_BAD) && mkdir -p $(XCHECK_BAD)
	cp -r $(XCHECK_RTL) $(XCHECK_BAD)/rtl
	patch -p1 -d $(XCHECK_BAD) < tests/cases/xcheck_no_reset.patch
	if SIMULATE="$(SIMULATE)" python3 scripts/xcheck.py --rtl $(XCHECK_BAD)/rtl $(SIM_MODELS) --work $(XCHECK_BAD)/sim \
	    | tee $(XCHECK_BAD).log; then echo "xcheck-bad: the case passed"; exit 1; fi
	grep -q "^FAIL  chan_valid:" $(XCHECK_BAD).log || { echo "xcheck-bad: not caught: chan_valid"; exit 1; }
	echo "xcheck-bad: the register without reset was caught"

# A load gate's enable left unknown after reset must fail on the gated clock alone, while every control output stays
# known: in the RTL the stream write pointer keeps its value through both resets, so all sixteen entry gates' enables
# stay unknown, and in the netlist one entry gate's enable is left open (a layout with load gates)
XCHECK_GATE_BAD = $(CHECK_DIR)/cases/xcheck_gate
XCHECK_GATE_OPEN := u_stream_in.g_entry[5].u_entry.u_load_gate

xcheck-gate-bad: $(CHECK_NETLIST)
	rm -rf $(XCHECK_GATE_BAD) && mkdir -p $(XCHECK_GATE_BAD)
	cp -r $(XCHECK_RTL) $(XCHECK_GATE_BAD)/rtl
	patch -p1 -d $(XCHECK_GATE_BAD) < tests/cases/xcheck_gate_enable.patch
	if SIMULATE="$(SIMULATE)" python3 scripts/xcheck.py --rtl $(XCHECK_GATE_BAD)/rtl $(SIM_MODELS) --work $(XCHECK_GATE_BAD)/rtl_sim \
	    | tee $(XCHECK_GATE_BAD)/rtl.log; then echo "xcheck-gate-bad: the RTL case passed"; exit 1; fi
	grep -F "FAIL  gate u_stream_in.g_entry[0].u_entry.u_load_gate:" $(XCHECK_GATE_BAD)/rtl.log \
	    || { echo "xcheck-gate-bad: not caught in the RTL: u_stream_in.g_entry[0].u_entry.u_load_gate"; exit 1; }
	python3 tests/cases/xcheck_gate_open.py $(CHECK_NETLIST) '$(XCHECK_GATE_OPEN)' $(XCHECK_GATE_BAD)/net.v
	if SIMULATE="$(SIMULATE)" python3 scripts/xcheck.py --netlist $(XCHECK_GATE_BAD)/net.v $(SIM_MODELS) --work $(XCHECK_GATE_BAD)/net_sim \
	    | tee $(XCHECK_GATE_BAD)/net.log; then echo "xcheck-gate-bad: the netlist case passed"; exit 1; fi
	grep -F "FAIL  gate $(XCHECK_GATE_OPEN):" $(XCHECK_GATE_BAD)/net.log \
	    || { echo "xcheck-gate-bad: not caught in the netlist: $(XCHECK_GATE_OPEN)"; exit 1; }
	if grep -E "^FAIL  [a-z_]+:" $(XCHECK_GATE_BAD)/rtl.log $(XCHECK_GATE_BAD)/net.log; then \
	    echo "xcheck-gate-bad: a control output failed too"; exit 1; fi
	echo "xcheck-gate-bad: both unknown gate enables were caught by the gated clocks alone"

# extract_clock_parasitics DB CORNER SPEF: extract the wires of DB at CORNER into SPEF, and leave no SPEF where that fails
extract_clock_parasitics = CLOCK_DB=$(abspath $(1)) CLOCK_CORNER=$(2) CLOCK_SPEF=$(3) $(CLOCK_EXTRACT) > $(3).log 2>&1 \
    || { tail -5 $(3).log; rm -f $(3); }; grep "^clock:" $(3).log || true

CLOCK_SPEF_DIR = $(abspath $(CHECK_DIR)/clock)

# Parasitics for the clock report: sign-off's own extraction of the layout (signoff), or the router's (router)
CLOCK_PARASITICS ?= signoff
CLOCK_SIGNOFF_RUN ?= build/signoff/$(TOP)
CLOCK_CORNER_NAMES := slow=slow_1p08V_125C typ=typ_1p20V_25C fast=fast_1p32V_m40C

# Clock tree targets in both modes at every corner, on parasitics extracted from the final layout,
# and the trunk plan from the gate figures of the slow and fast func runs
clock-report: $(CLOCK_DB)
	mkdir -p $(CHECK_DIR)/clock
	rm -f $(CLOCK_SPEF_DIR)/gates.*.txt
	failed=0; for corner in $(CLOCK_CORNERS); do \
	    if [ "$(CLOCK_PARASITICS)" = signoff ]; then \
	        name=; for pair in $(CLOCK_CORNER_NAMES); do if [ $${pair%%=*} = $$corner ]; then name=$${pair#*=}; fi; done; \
	        spef=$(abspath $(CLOCK_SIGNOFF_RUN))/parasitics/$$name.spef; \
	        test -s "$$spef" || { echo "clock-report: no sign-off parasitics for $$corner at $$spef"; exit 1; }; \
	        echo "clock: $$corner on sign-off's extraction $$spef"; \
	    else \
	        spef=$(CLOCK_SPEF_DIR)/$(TOP)_$$corner.spef; \
	        $(call extract_clock_parasitics,$(CLOCK_DB),$$corner,$$spef); \
	    fi; \
	    for mode in $(CLOCK_MODES); do \
	        figures=; if [ $$mode = func ]; then figures=$(CLOCK_SPEF_DIR)/gates.$$corner.txt; fi; \
	        log=$(CHECK_DIR)/clock/$$mode.$$corner.log; \
	        CLOCK_DB=$(abspath $(CLOCK_DB)) CLOCK_SPEF=$$spef CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_FIGURES=$$figures \
	            $(CLOCK_REPORT) > $$log 2>&1 || failed=1; \
	        grep -E "^(clock:|PASS|FAIL|      |Error)" $$log || true; \
	        grep -q "^clock: PASS" $$log || failed=1; \
	    done; done; \
	tclsh scripts/trunk_plan.tcl $(CLOCK_PLAN) $(CLOCK_SPEF_DIR)/gates.slow.txt $(CLOCK_SPEF_DIR)/gates.fast.txt || failed=1; \
	if [ $$failed = 1 ]; then echo "clock-report: FAIL"; exit 1; fi; \
	echo "clock-report: PASS in both modes at every corner, on the $(CLOCK_PARASITICS) extraction"

# expect_clock_miss CASE DB SPEF SDC TEXT: the case must fail, on TEXT among others
define expect_clock_miss
	if CLOCK_DB=$(abspath $(2)) CLOCK_SPEF=$(3) CLOCK_MODE=func CLOCK_CORNER=slow CLOCK_SDC=$(4) \
	    $(CLOCK_REPORT) > $(CHECK_DIR)/cases/$(1).log 2>&1; then echo "clock-report-bad: $(1) passed"; exit 1; fi
	grep -F "FAIL  $(5)" $(CHECK_DIR)/cases/$(1).log || { echo "clock-report-bad: $(1) not caught: $(5)"; exit 1; }
endef

CLOCK_CASES = $(abspath $(CHECK_DIR)/cases)

clock-report-bad: $(CLOCK_DB)
	mkdir -p $(CHECK_DIR)/cases
	$(call extract_clock_parasitics,$(CLOCK_DB),slow,$(CLOCK_CASES)/clock_slow.spef)
	BUILD_DIR=$(abspath $(BUILD_DIR)) PDK_ROOT=$(PDK_ROOT) FLOW_CONFIG=$(abspath $(FLOW_CONFIG)) CASE_DB=$(abspath $(CLOCK_DB)) CASE_OUT=$(CLOCK_CASES)/clock_gate_moved.odb \
	    $(PNR) $(PNR_OPTIONS) tests/cases/clock_gate_moved.tcl > $(CHECK_DIR)/cases/clock_gate_moved_edit.log 2>&1 \
	    || { tail -20 $(CHECK_DIR)/cases/clock_gate_moved_edit.log; exit 1; }
	grep "^case:" $(CHECK_DIR)/cases/clock_gate_moved_edit.log
	$(call extract_clock_parasitics,$(CLOCK_CASES)/clock_gate_moved.odb,slow,$(CLOCK_CASES)/clock_gate_moved.spef)
	$(call expect_clock_miss,clock_gate_moved,$(CLOCK_CASES)/clock_gate_moved.odb,$(CLOCK_CASES)/clock_gate_moved.spef,,gate clock pins within)
	$(call expect_clock_miss,clock_slew_tight,$(CLOCK_DB),$(CLOCK_CASES)/clock_slow.spef,tests/cases/clock_slew_tight.sdc,ch_clk tree slew)
	$(call expect_clock_miss,clock_enable_exception,$(CLOCK_DB),$(CLOCK_CASES)/clock_slow.spef,tests/cases/clock_enable_exception.sdc,u_cg_mod: a multicycle path covers)
	grep -F "FAIL  u_cg_bis: enable" $(CHECK_DIR)/cases/clock_enable_exception.log
	grep -F "FAIL  u_cg_ldc: a path delay covers" $(CHECK_DIR)/cases/clock_enable_exception.log
	rm -f $(CLOCK_CASES)/clock_missing.spef
	$(call expect_clock_miss,clock_spef_missing,$(CLOCK_DB),$(CLOCK_CASES)/clock_missing.spef,,parasitics: no SPEF)
	: > $(CLOCK_CASES)/clock_empty.spef
	$(call expect_clock_miss,clock_spef_empty,$(CLOCK_DB),$(CLOCK_CASES)/clock_empty.spef,,parasitics: $(CLOCK_CASES)/clock_empty.spef is empty)
	python3 tests/cases/clock_spef_trunk_cut.py $(CLOCK_CASES)/clock_slow.spef $(CLOCK_CASES)/clock_trunk_cut.spef \
	    $(CLOCK_CASES)/clock_trunk_cut.expected
	$(call expect_clock_miss,clock_spef_trunk_cut,$(CLOCK_DB),$(CLOCK_CASES)/clock_trunk_cut.spef,,parasitics: $$(cat $(CLOCK_CASES)/clock_trunk_cut.expected) drivers without)
	echo "clock-report-bad: every planted fault was caught"

# Load gate faults on a layout with load gates: exceptions on three load gate enables (release 1.5's constraints),
# a load gate's enable moved onto a register behind another load gate, and gate figures without one load gate,
# from which the trunk plan must not be written
clock-report-load-bad: $(CLOCK_DB)
	mkdir -p $(CHECK_DIR)/cases
	$(call extract_clock_parasitics,$(CLOCK_DB),slow,$(CLOCK_CASES)/clock_slow.spef)
	$(call extract_clock_parasitics,$(CLOCK_DB),fast,$(CLOCK_CASES)/clock_fast.spef)
	for corner in slow fast; do \
	    rm -f $(CLOCK_CASES)/gates.$$corner.txt; \
	    CLOCK_DB=$(abspath $(CLOCK_DB)) CLOCK_SPEF=$(CLOCK_CASES)/clock_$$corner.spef CLOCK_MODE=func CLOCK_CORNER=$$corner \
	        CLOCK_FIGURES=$(CLOCK_CASES)/gates.$$corner.txt $(CLOCK_REPORT) > $(CHECK_DIR)/cases/clock_figures.$$corner.log 2>&1 || true; \
	    test -s $(CLOCK_CASES)/gates.$$corner.txt || { echo "clock-report-load-bad: no $$corner gate figures"; exit 1; }; \
	    grep -v -F "load u_frame_builder.u_picket.u_load_gate " $(CLOCK_CASES)/gates.$$corner.txt > $(CLOCK_CASES)/gates_short.$$corner.txt || true; \
	    test $$(grep -c "^load " $(CLOCK_CASES)/gates_short.$$corner.txt) -eq $$(($$(grep -c "^load " $(CLOCK_CASES)/gates.$$corner.txt) - 1)) \
	        || { echo "clock-report-load-bad: the $$corner figures hold no line for u_frame_builder.u_picket.u_load_gate"; exit 1; }; done
	tclsh scripts/trunk_plan.tcl $(CLOCK_CASES)/trunk_plan.rst $(CLOCK_CASES)/gates.slow.txt $(CLOCK_CASES)/gates.fast.txt
	if tclsh scripts/trunk_plan.tcl $(CLOCK_CASES)/trunk_plan_short.rst $(CLOCK_CASES)/gates_short.slow.txt \
	    $(CLOCK_CASES)/gates_short.fast.txt > $(CHECK_DIR)/cases/trunk_plan_short.log 2>&1; then \
	    echo "clock-report-load-bad: the trunk plan was written without a load gate"; exit 1; fi
	grep -F "trunk plan: FAIL" $(CHECK_DIR)/cases/trunk_plan_short.log
	$(call expect_clock_miss,clock_load_enable_exception,$(CLOCK_DB),$(CLOCK_CASES)/clock_slow.spef,tests/cases/clock_load_enable_exception.sdc,u_ldc.g_encoder[3].u_encoder.u_load_gate: a multicycle path covers)
	grep -F "FAIL  u_buffer.u_bank1.g_capture[2].u_capture.u_load_gate: enable" $(CHECK_DIR)/cases/clock_load_enable_exception.log
	grep -F "FAIL  u_stream_in.g_entry[5].u_entry.u_load_gate: a path delay covers" $(CHECK_DIR)/cases/clock_load_enable_exception.log
	BUILD_DIR=$(abspath $(BUILD_DIR)) PDK_ROOT=$(PDK_ROOT) FLOW_CONFIG=$(abspath $(FLOW_CONFIG)) CASE_DB=$(abspath $(CLOCK_DB)) \
	    CASE_OUT=$(CLOCK_CASES)/clock_load_enable_gated.odb $(PNR) $(PNR_OPTIONS) tests/cases/clock_load_enable_gated.tcl \
	    > $(CHECK_DIR)/cases/clock_load_enable_gated_edit.log 2>&1 || { tail -20 $(CHECK_DIR)/cases/clock_load_enable_gated_edit.log; exit 1; }
	grep "^case:" $(CHECK_DIR)/cases/clock_load_enable_gated_edit.log
	$(call extract_clock_parasitics,$(CLOCK_CASES)/clock_load_enable_gated.odb,slow,$(CLOCK_CASES)/clock_load_enable_gated.spef)
	$(call expect_clock_miss,clock_load_enable_gated,$(CLOCK_CASES)/clock_load_enable_gated.odb,$(CLOCK_CASES)/clock_load_enable_gated.spef,,u_frame_builder.u_picket.u_load_gate: enable launched from outside the free ch_clk)
	echo "clock-report-load-bad: every planted load gate fault was caught"

# Channel reset latency in func mode at the slow and fast corners, with the clear arcs timed: the delays from the
# fall of ch_rst_n to every chan_* pin and to the first stages of the synchronizers that lower s_axis_tready, and
# the ch_clk and fab_clk edges that follow from them. The parasitics are sign-off's extraction where the run has
# them, else the router's.
RESET_DIR = $(abspath $(CHECK_DIR)/reset)
RESET_LATENCY = BUILD_DIR=$(abspath $(BUILD_DIR)) PDK_ROOT=$(PDK_ROOT) FLOW_CONFIG=$(abspath $(FLOW_CONFIG)) $(PNR) $(PNR_OPTIONS) scripts/reset_latency.tcl

.PHONY: reset-latency reset-latency-bad reset-latency-eco reset-latency-fast-eco
reset-latency: $(CLOCK_DB)
	mkdir -p $(RESET_DIR)
	rm -f $(RESET_DIR)/figures.*.txt
	echo "reset: layout $(CLOCK_DB), DEF sha256 $$(sha256sum $(CLOCK_DB:.odb=.def) | cut -d' ' -f1)"
	failed=0; for corner in slow fast; do \
	    name=; for pair in $(CLOCK_CORNER_NAMES); do if [ $${pair%%=*} = $$corner ]; then name=$${pair#*=}; fi; done; \
	    spef=$(abspath $(CLOCK_SIGNOFF_RUN))/parasitics/$$name.spef; \
	    if [ -s "$$spef" ]; then \
	        echo "reset: $$corner on sign-off's extraction $$spef"; \
	    else \
	        echo "reset: $$corner on the router's extraction, since $(CLOCK_SIGNOFF_RUN) has no parasitics"; \
	        spef=$(RESET_DIR)/$(TOP)_$$corner.spef; \
	        $(call extract_clock_parasitics,$(CLOCK_DB),$$corner,$$spef); \
	    fi; \
	    log=$(RESET_DIR)/$$corner.log; \
	    RESET_DB=$(abspath $(CLOCK_DB)) RESET_SPEF=$$spef RESET_CORNER=$$corner RESET_FIGURES=$(RESET_DIR)/figures.$$corner.txt \
	        $(RESET_LATENCY) > $$log 2>&1 || failed=1; \
	    grep -E "^(reset:|FAIL|Error)" $$log || true; \
	    grep -q "^reset: PASS" $$log || failed=1; done; \
	tclsh scripts/reset_latency_figures.tcl $(RESET_DIR)/figures.slow.txt $(RESET_DIR)/figures.fast.txt \
	    | tee $(RESET_DIR)/figures.txt || failed=1; \
	if [ $$failed = 1 ]; then echo "reset-latency: FAIL"; exit 1; fi

# Release 1.2's and release 1.4's layouts
reset-latency-eco: change
	$(MAKE) reset-latency $(ECO_CHECKS)

reset-latency-fast-eco: fast-change
	$(MAKE) reset-latency $(FAST_ECO_CHECKS)

RESET_CASES = $(abspath $(CHECK_DIR)/cases)

# Delays from the fall of ch_rst_n to the sequencer's event flags and the modulator's frame and closing marks, with
# the clear arcs timed, at the slow and fast corners on sign-off's extraction
.PHONY: event-clear-delays event-clear-delays-fast-eco
event-clear-delays: $(CLOCK_DB)
	for corner in slow fast; do \
	    name=; for pair in $(CLOCK_CORNER_NAMES); do if [ $${pair%%=*} = $$corner ]; then name=$${pair#*=}; fi; done; \
	    log=$(CHECK_DIR)/event_clear_delays.$$corner.log; mkdir -p $(CHECK_DIR); \
	    RESET_DB=$(abspath $(CLOCK_DB)) RESET_SPEF=$(abspath $(CLOCK_SIGNOFF_RUN))/parasitics/$$name.spef RESET_CORNER=$$corner \
	        BUILD_DIR=$(abspath $(BUILD_DIR)) PDK_ROOT=$(PDK_ROOT) FLOW_CONFIG=$(abspath $(FLOW_CONFIG)) \
	        $(PNR) $(PNR_OPTIONS) scripts/event_clear_delays.tcl > $$log 2>&1 || { grep -E "^(FAIL|Error)" $$log; exit 1; }; \
	    grep "^events:" $$log; grep -q "^events: $$corner corner done" $$log; done

event-clear-delays-fast-eco: fast-change
	$(MAKE) event-clear-delays $(FAST_ECO_CHECKS)

# expect_reset_miss CASE SPEF TEXT [VARIABLES]: the slow corner's run must fail on TEXT and leave no figures
define expect_reset_miss
	if $(4) RESET_DB=$(abspath $(CLOCK_DB)) RESET_SPEF=$(2) RESET_CORNER=slow RESET_FIGURES=$(RESET_CASES)/$(1).txt \
	    $(RESET_LATENCY) > $(RESET_CASES)/$(1).log 2>&1; then echo "reset-latency-bad: $(1) passed"; exit 1; fi
	grep "^FAIL  " $(RESET_CASES)/$(1).log | grep -F "$(3)" || { echo "reset-latency-bad: $(1) not caught: $(3)"; exit 1; }
	test ! -e $(RESET_CASES)/$(1).txt || { echo "reset-latency-bad: $(1) left figures"; exit 1; }
endef

# expect_figures_miss CASE SLOW FAST TEXT: the figures must fail on TEXT
define expect_figures_miss
	if tclsh scripts/reset_latency_figures.tcl $(2) $(3) > $(RESET_CASES)/$(1).log 2>&1; then \
	    echo "reset-latency-bad: $(1) passed"; exit 1; fi
	grep "^FAIL  " $(RESET_CASES)/$(1).log | grep -F "$(4)" || { echo "reset-latency-bad: $(1) not caught: $(4)"; exit 1; }
endef

# The run without the clear arcs must find no path past the synchronizer, missing or empty parasitics must stop
# it, and the figures must refuse a missing corner and a corner given twice
comma := ,

reset-latency-bad: $(CLOCK_DB)
	mkdir -p $(RESET_CASES)
	$(call extract_clock_parasitics,$(CLOCK_DB),slow,$(RESET_CASES)/reset_slow.spef)
	$(call expect_reset_miss,reset_no_clear_arcs,$(RESET_CASES)/reset_slow.spef,no path from the fall of ch_rst_n,RESET_CLEAR_ARCS=0)
	rm -f $(RESET_CASES)/reset_missing.spef
	$(call expect_reset_miss,reset_spef_missing,$(RESET_CASES)/reset_missing.spef,parasitics: no SPEF)
	: > $(RESET_CASES)/reset_empty.spef
	$(call expect_reset_miss,reset_spef_empty,$(RESET_CASES)/reset_empty.spef,parasitics: $(RESET_CASES)/reset_empty.spef is empty)
	RESET_DB=$(abspath $(CLOCK_DB)) RESET_SPEF=$(RESET_CASES)/reset_slow.spef RESET_CORNER=slow \
	    RESET_FIGURES=$(RESET_CASES)/reset_slow.txt $(RESET_LATENCY) > $(RESET_CASES)/reset_slow.log 2>&1 \
	    || { grep -E "^(FAIL|Error)" $(RESET_CASES)/reset_slow.log; exit 1; }
	rm -f $(RESET_CASES)/reset_absent.txt
	$(call expect_figures_miss,reset_fast_missing,$(RESET_CASES)/reset_slow.txt,$(RESET_CASES)/reset_absent.txt,reset_absent.txt is missing or empty)
	$(call expect_figures_miss,reset_slow_twice,$(RESET_CASES)/reset_slow.txt,$(RESET_CASES)/reset_slow.txt,holds the slow corner$(comma) not the fast corner)
	echo "reset-latency-bad: every planted fault was caught"

# TopMetal2 wide-line spacing on the final GDS and the grid's DEF
check-tm2: $(TM2_LAYOUTS)
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(TM2_LAYOUTS) --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --map $(KIT_LAYER_MAP)

# Two wide lines 3 um apart must fail, and the lines that keep the rule must not
TM2_BAD = $(CHECK_DIR)/cases/tm2_parallel

check-tm2-bad:
	mkdir -p $(CHECK_DIR)/cases
	$(PYTHON_EXE) tests/cases/tm2_parallel.py $(TM2_BAD).gds $(TM2_BAD).expected
	if $(PYTHON_EXE) scripts/check_tm2_spacing.py $(TM2_BAD).gds | tee $(TM2_BAD).log; then echo "check-tm2-bad: the case passed"; exit 1; fi
	grep -q "^tm2: FAIL, $$(cat $(TM2_BAD).expected) wide-line spacings" $(TM2_BAD).log \
	    || { echo "check-tm2-bad: expected $$(cat $(TM2_BAD).expected) spacing faults"; exit 1; }
	echo "check-tm2-bad: exactly the planted faults were caught"

# Figures for a sign-off run's record: worst paths and the cells that the flow added
RECORD_RUN ?= build/signoff/$(TOP)

.PHONY: record-figures
record-figures: $(BUILD_DIR)/final.def macro-interface
	python3 scripts/worst_paths.py $(RECORD_RUN)
	python3 scripts/added_cells.py --synth $(BUILD_DIR)/synth/synth.v --def $(BUILD_DIR)/final.def \
	    --lef $(CELL_LEF) --lef $(SRAM_LEF)

# SRAM interface: hold and setup into the SRAMs, the read paths out of them and the cells in front of each pin,
# at the slow and fast corners on the hand-off extraction
MACRO_SPEF ?= $(abspath $(BUILD_DIR)/final.spef)
MACRO_INTERFACE = BUILD_DIR=$(abspath $(BUILD_DIR)) PDK_ROOT=$(PDK_ROOT) FLOW_CONFIG=$(abspath $(FLOW_CONFIG)) MACRO_SPEF=$(MACRO_SPEF) \
	$(PNR) $(PNR_OPTIONS) scripts/macro_interface.tcl

# A SPEF whose capacitance is in another unit must stop the report
MACRO_BAD = $(abspath $(CHECK_DIR)/cases/macro_spef_unit)

.PHONY: macro-interface-bad
macro-interface-bad: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef
	mkdir -p $(dir $(MACRO_BAD))
	sed 's/^\*C_UNIT 1 PF/*C_UNIT 1 FF/' $(BUILD_DIR)/final.spef > $(MACRO_BAD).spef
	if MACRO_CORNER=slow MACRO_REPORT=$(MACRO_BAD).txt BUILD_DIR=$(abspath $(BUILD_DIR)) PDK_ROOT=$(PDK_ROOT) FLOW_CONFIG=$(abspath $(FLOW_CONFIG)) \
	    MACRO_SPEF=$(MACRO_BAD).spef $(PNR) $(PNR_OPTIONS) scripts/macro_interface.tcl > $(MACRO_BAD).log 2>&1; then \
	    echo "macro-interface-bad: the report ran on the bad SPEF"; exit 1; fi
	grep -F "gives capacitance in another unit" $(MACRO_BAD).log
	echo "macro-interface-bad: the SPEF in another unit stopped the report"

.PHONY: macro-interface
macro-interface: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef
	for corner in slow fast; do \
	    MACRO_CORNER=$$corner MACRO_REPORT=$(abspath $(BUILD_DIR))/macro_interface.$$corner.txt $(MACRO_INTERFACE) \
	        > $(BUILD_DIR)/macro_interface.$$corner.log 2>&1 || { tail -20 $(BUILD_DIR)/macro_interface.$$corner.log; exit 1; }; \
	    grep "^macro:" $(BUILD_DIR)/macro_interface.$$corner.log; done
	cat $(BUILD_DIR)/macro_interface.slow.txt; tail -n +2 $(BUILD_DIR)/macro_interface.fast.txt

# Layout picture for the README, drawn by the final stage
.PHONY: picture
picture: $(BUILD_DIR)/final.odb
	cp $(BUILD_DIR)/final.png doc/images/percale_enc_layout.png

# Hand-off views for chip integration: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode and corner
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_RECORD ?= run 16 in runs/ (r16_release.rst), make signoff in a clean checkout, layout of commit 056ccd0
HANDOFF_SESSION = BUILD_DIR=$(abspath $(BUILD_DIR)) PDK_ROOT=$(PDK_ROOT) FLOW_CONFIG=$(abspath $(FLOW_CONFIG)) HOOK_DIR=$(abspath tools/hooks) HANDOFF_DIR=$(abspath $(HANDOFF_DIR))

# Sign-off's extractor on the routed DEF, at nominal capacitance
EXTRACTOR := openroad

$(BUILD_DIR)/final.spef: $(BUILD_DIR)/final.def flow/handoff_extract.tcl $(FLOW_CONFIG)
	BUILD_DIR=$(abspath $(BUILD_DIR)) PDK_ROOT=$(PDK_ROOT) FLOW_CONFIG=$(abspath $(FLOW_CONFIG)) $(EXTRACTOR) -no_init -no_splash -threads $(TOOL_THREADS) \
	    -exit flow/handoff_extract.tcl > $(BUILD_DIR)/final.spef.log 2>&1 || { tail -20 $(BUILD_DIR)/final.spef.log; exit 1; }
	grep "^handoff:" $(BUILD_DIR)/final.spef.log

.PHONY: handoff
handoff: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef
	mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/PROVENANCE.txt $(HANDOFF_DIR)/percale_enc_func.sdc $(HANDOFF_DIR)/percale_enc_shift.sdc
	for corner in $(HANDOFF_CORNERS); do \
	    $(HANDOFF_SESSION) HANDOFF_CORNER=$$corner $(PNR) $(PNR_OPTIONS) flow/handoff.tcl > $(HANDOFF_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$$corner.log; exit 1; }; \
	    grep "^handoff:" $(HANDOFF_DIR)/$$corner.log; \
	    for mode in $(HANDOFF_MODES); do \
	        log=$(HANDOFF_DIR)/$$mode.$$corner.log; \
	        $(HANDOFF_SESSION) HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode $(PNR) $(PNR_OPTIONS) flow/handoff.tcl > $$log 2>&1 \
	        || { tail -20 $$log; exit 1; }; \
	        grep "^handoff:" $$log; \
	        if grep -E "\[WARNING STA-[0-9]+\] .*(not found|does nothing)" $$log; then exit 1; fi; \
	    done; done
	{ echo "commit $$(git rev-parse HEAD)"; \
	  echo "dirty $$(if [ -z "$$(git status --porcelain --untracked-files=no)" ]; then echo no; else echo yes; fi)"; \
	  echo "written $$(date -u +%Y-%m-%dT%H:%M:%SZ)"; \
	  echo "layout $(BUILD_DIR)/final.odb sha256 $$(sha256sum $(BUILD_DIR)/final.odb | cut -d' ' -f1)"; \
	  echo "record $(HANDOFF_RECORD)"; \
	  echo; cd $(HANDOFF_DIR) && sha256sum $$(ls | grep -v -e '\.log$$' -e '^PROVENANCE'); } > $(HANDOFF_DIR)/PROVENANCE.txt.new
	mv $(HANDOFF_DIR)/PROVENANCE.txt.new $(HANDOFF_DIR)/PROVENANCE.txt
	head -5 $(HANDOFF_DIR)/PROVENANCE.txt
	ls $(HANDOFF_DIR)

# Hand-off views read as a chip team reads them, against sign-off's figures
# HANDOFF_SIGNOFF may name a run of the timing checks alone, whose slacks are then read from its timing reports
HANDOFF_CHECK_DIR := build/handoff_checks
HANDOFF_SIGNOFF ?= build/signoff/$(TOP)
HANDOFF_REFERENCE_LEF ?=
HANDOFF_CHECK = $(PYTHON_EXE) scripts/check_handoff.py --handoff $(HANDOFF_DIR) --signoff $(HANDOFF_SIGNOFF) --kit $(KIT) \
    --sram $(SRAM) --reference-netlist $(BUILD_DIR)/final.v --threads $(TOOL_THREADS)

.PHONY: check-handoff check-handoff-bad
check-handoff: $(BUILD_DIR)/final.v
	$(HANDOFF_CHECK) --work $(HANDOFF_CHECK_DIR)/views $(if $(HANDOFF_REFERENCE_LEF),--reference-lef $(HANDOFF_REFERENCE_LEF)) \
	    $(if $(HANDOFF_REFERENCE_SIDES),--reference-sides)

# A constraint on a missing port, a slack that disagrees, early Liberty arcs and a sign-off run without slacks must each fail
HANDOFF_BAD = $(HANDOFF_CHECK_DIR)/cases

handoff_bad_case = $(HANDOFF_CHECK) --work $(HANDOFF_BAD)/$(1) --sdc-dir $(HANDOFF_BAD)/$(1) --modes func --corners fast \
    --skip provenance netlist lef liberty > $(HANDOFF_BAD)/$(1).log 2>&1

# A LEF with a pin moved and two pins swapped must fail against the reference LEF
define handoff_bad_lef
	mkdir -p $(HANDOFF_BAD)/moved_pin
	python3 tests/cases/handoff_bad_lef.py $(HANDOFF_DIR)/percale_enc.lef $(HANDOFF_BAD)/moved_pin/percale_enc.lef
	cp $(HANDOFF_DIR)/percale_enc.gds $(HANDOFF_BAD)/moved_pin/
	if $(HANDOFF_CHECK) --handoff $(HANDOFF_BAD)/moved_pin --work $(HANDOFF_BAD)/moved_pin --reference-lef $(HANDOFF_REFERENCE_LEF) \
	    --skip provenance netlist timing liberty > $(HANDOFF_BAD)/moved_pin.log 2>&1; then \
	    echo "check-handoff-bad: moved_pin passed"; exit 1; fi
	grep -F "FAIL  lef: pins stand in the reference's order" $(HANDOFF_BAD)/moved_pin.log
	grep -F "FAIL  lef: 168 of 169 pins on the reference's layers and shapes" $(HANDOFF_BAD)/moved_pin.log
endef

# On a new outline: a LEF with a west pin put on the east edge and two west pins swapped must fail against the
# reference's sides and order (HANDOFF_REFERENCE_SIDES)
HANDOFF_REFERENCE_SIDES ?=

define handoff_bad_lef_sides
	mkdir -p $(HANDOFF_BAD)/moved_side
	python3 tests/cases/handoff_bad_lef_sides.py $(HANDOFF_DIR)/percale_enc.lef $(HANDOFF_BAD)/moved_side/percale_enc.lef
	cp $(HANDOFF_DIR)/percale_enc.gds $(HANDOFF_BAD)/moved_side/
	if $(HANDOFF_CHECK) --handoff $(HANDOFF_BAD)/moved_side --work $(HANDOFF_BAD)/moved_side --reference-lef $(HANDOFF_REFERENCE_LEF) \
	    --reference-sides --skip provenance netlist timing liberty > $(HANDOFF_BAD)/moved_side.log 2>&1; then \
	    echo "check-handoff-bad: moved_side passed"; exit 1; fi
	grep -F "FAIL  lef: pins stand in the reference's order along each side" $(HANDOFF_BAD)/moved_side.log
	grep -F "FAIL  lef: 168 of 169 pins on the reference's sides and layers" $(HANDOFF_BAD)/moved_side.log
endef

check-handoff-bad: $(BUILD_DIR)/final.v
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	python3 tests/cases/handoff_bad_sdc.py $(HANDOFF_DIR)/percale_enc_func_fast.sdc $(HANDOFF_BAD)
	if $(call handoff_bad_case,missing_port); then echo "check-handoff-bad: missing_port passed"; exit 1; fi
	grep -F "FAIL  timing func fast: read and linked" $(HANDOFF_BAD)/missing_port.log
	grep -F "ahb_hmastlock" $(HANDOFF_BAD)/missing_port.log
	if $(call handoff_bad_case,late_inputs); then echo "check-handoff-bad: late_inputs passed"; exit 1; fi
	grep -F "FAIL  timing func fast setup" $(HANDOFF_BAD)/late_inputs.log
	python3 tests/cases/handoff_bad_liberty.py $(HANDOFF_DIR)/percale_enc_fast.lib $(HANDOFF_BAD)/early_outputs
	if $(HANDOFF_CHECK) --work $(HANDOFF_BAD)/early_outputs --liberty-dir $(HANDOFF_BAD)/early_outputs --modes func --corners fast \
	    --skip provenance netlist timing lef > $(HANDOFF_BAD)/early_outputs.log 2>&1; then \
	    echo "check-handoff-bad: early_outputs passed"; exit 1; fi
	grep -F "FAIL  liberty fast chan_* clock to output:" $(HANDOFF_BAD)/early_outputs.log
	mkdir -p $(HANDOFF_BAD)/no_slack/timing/func
	if $(HANDOFF_CHECK) --signoff $(HANDOFF_BAD)/no_slack --work $(HANDOFF_BAD)/no_slack --modes func --corners fast \
	    --skip provenance netlist timing lef liberty > $(HANDOFF_BAD)/no_slack.log 2>&1; then \
	    echo "check-handoff-bad: no_slack passed"; exit 1; fi
	grep -F "FAIL  sign-off func fast: no slack" $(HANDOFF_BAD)/no_slack.log
	$(if $(HANDOFF_REFERENCE_LEF),$(if $(HANDOFF_REFERENCE_SIDES),$(call handoff_bad_lef_sides),$(call handoff_bad_lef)))
	echo "check-handoff-bad: every planted fault was caught"

# Release 1.2 engineering change
# Release 1.1's sources and flow above stay as released, so that its routed layout is rebuilt exactly. The change
# is a patch applied to a copy of the sources, resynthesized, derived into a list of cells and connections against
# the routed netlist, and applied to the routed layout by flow/change.tcl.
ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN_JSON := $(ECO_SOURCE)/design.json
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN_JSON)"))["files"]))')
ECO_LIST := $(ECO_DIR)/change.eco
ECO_BUILD_DIR := build/percale_enc_eco
ECO_SIGNOFF_CONFIG := signoff/percale_enc_eco.toml
ECO_START_SUM := eco/release_1_1.sha256
ECO_OPTIONS := --near 'u_sequencer.u_polarity_sync.*=u_sequencer.u_record_sync.*' \
    --near 'u_event_reset_sync.stage1*=u_fab_reset_to_ch.stage1*' --near 'u_event_reset_sync.stage2*=u_fab_reset_to_ch.q$$*' \
    --near 'u_modulator.u_final.frame_last*=u_modulator.u_final.close_q*' --match-register-kinds \
    --scan-twins 'sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1,sg13g2_dfrbp_1=sg13g2_sdfrbp_1,sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2' \
    --first-stage '*stage1_q*' --max-fanout 8 --constant 'scan_en=0,test_mode=0' --keep-unloaded --patterns 65536

.PHONY: eco-source eco-synth eco-list eco-start change signoff-eco own-checks-eco own-checks-eco-bad check-floorplan-eco check-floorplan-eco-bad

$(ECO_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(INPUTS.eco_$*) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

INPUTS.eco_source = $(ECO_PATCHES) $(DESIGN_JSON) $(RTL_FILES) $(wildcard tb/* model/*.py) scripts/relocate_design.py
INPUTS.eco_synth = $(ECO_RTL_FILES) tools/synth.tcl tools/tools.mk constraints/func.sdc

$(ECO_DIR)/synth.inputs: $(ECO_DESIGN_JSON)

# Patched copy of the sources, with design.json naming the copy's files
eco-source: $(ECO_DESIGN_JSON)

$(ECO_DESIGN_JSON): $(ECO_DIR)/source.inputs
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model $(DESIGN_JSON) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch; done
	python3 scripts/relocate_design.py $(ECO_DESIGN_JSON) $(ECO_SOURCE) rtl tb model

# Synthesis of the patched copy, with the release's script
eco-synth: $(ECO_DIR)/synth/synth.v

$(ECO_DIR)/synth/synth.v: $(ECO_DIR)/synth.inputs $(ECO_DESIGN_JSON)
	@echo "synth: patched $(TOP) with $(PARAMETERS)"
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,$(@D),$(ECO_RTL_FILES))

# The start must be release 1.1's routed layout, to the byte
eco-start: $(BUILD_DIR)/final.odb
	sha256sum --check $(ECO_START_SUM)

# Cells and connections of the change, in the routed netlist's names
eco-list: $(ECO_LIST)

# The options as a file, rewritten only when they change
$(ECO_DIR)/options.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' "derive $(ECO_OPTIONS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_LIST): $(ECO_DIR)/synth/synth.v $(BUILD_DIR)/final.odb scripts/eco_derive.py $(ECO_DIR)/options.txt | eco-start
	python3 scripts/eco_derive.py --start $(BUILD_DIR)/final.v --def $(BUILD_DIR)/final.def --chains $(BUILD_DIR)/scan_chains.txt \
	    --new $(ECO_DIR)/synth/synth.v --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB_SLOW) $(ECO_OPTIONS) --out $@.new \
	    | tee $(ECO_DIR)/change.log
	mv $@.new $@

# The change on the routed layout
change: $(ECO_BUILD_DIR)/final.odb

$(ECO_BUILD_DIR)/final.odb: $(ECO_LIST) $(BUILD_DIR)/final.odb flow/change.tcl flow/change_extract.tcl $(FLOW_SETTINGS)
	mkdir -p $(ECO_BUILD_DIR)
	CHANGE_LIST=$(abspath $(ECO_LIST)) CHANGE_DIR=$(abspath $(ECO_BUILD_DIR)) \
	EXTRACTOR="$(EXTRACTOR) -no_init -no_splash -threads $(TOOL_THREADS) -exit" $(call layout,change)

$(ECO_BUILD_DIR)/final.def $(ECO_BUILD_DIR)/final.v $(ECO_BUILD_DIR)/final.gds $(ECO_BUILD_DIR)/scan_chains.txt: $(ECO_BUILD_DIR)/final.odb

# Sign-off of the change, and the project's own checks on the changed layout
ECO_SIGNOFF_RUN := build/signoff/$(TOP)_eco
ECO_CHECKS = CHECK_DIR=$(ECO_BUILD_DIR)/checks CHECK_NETLIST=$(ECO_BUILD_DIR)/final.v \
    SCAN_CHAINS=$(ECO_BUILD_DIR)/scan_chains.txt CLOCK_DB=$(ECO_BUILD_DIR)/final.odb CLOCK_SIGNOFF_RUN=$(ECO_SIGNOFF_RUN) \
    CLOCK_PLAN=$(ECO_BUILD_DIR)/trunk_plan.rst XCHECK_RTL=$(ECO_SOURCE)/rtl SCAN_CUT=u_sequencer.u_polarity_sync.q \
    TM2_LAYOUTS="$(ECO_BUILD_DIR)/final.gds $(ECO_BUILD_DIR)/final.def" -o $(ECO_BUILD_DIR)/final.odb

signoff-eco: change eco-source
	sha256sum --check eco/release_1_2.sha256
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) --out $(ECO_SIGNOFF_RUN)
	$(MAKE) own-checks-eco
	$(MAKE) sram-power-eco

own-checks-eco: change eco-source
	cp doc/trunk_plan.rst $(ECO_BUILD_DIR)/trunk_plan.rst
	$(MAKE) own-checks check-floorplan-eco $(ECO_CHECKS)

own-checks-eco-bad: change eco-source check-floorplan-eco-bad
	$(MAKE) scan-shift-bad $(ECO_CHECKS)

# A cell of the change moved into the clock corridor must fail the floorplan check
FLOORPLAN_ECO_BAD = $(ECO_BUILD_DIR)/checks/cases/floorplan_eco_bad

check-floorplan-eco-bad: change
	mkdir -p $(dir $(FLOORPLAN_ECO_BAD))
	python3 tests/cases/floorplan_eco_bad.py $(BUILD_DIR)/final.def $(ECO_BUILD_DIR)/final.def $(FLOORPLAN_ECO_BAD).def 1200,680
	if python3 scripts/check_floorplan.py --def $(FLOORPLAN_ECO_BAD).def --summary $(BUILD_DIR)/floorplan.txt \
	    --chains $(ECO_BUILD_DIR)/scan_chains.txt --settings flow/config.tcl --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
	    --start $(BUILD_DIR)/final.def > $(FLOORPLAN_ECO_BAD).log; then echo "check-floorplan-eco-bad: the bad case passed"; exit 1; fi
	grep -F "FAIL  corridor holds no cell that the change added" $(FLOORPLAN_ECO_BAD).log
	echo "check-floorplan-eco-bad: the moved cell was caught"

# Floorplan and scan targets on the changed layout
check-floorplan-eco: change
	python3 scripts/check_floorplan.py --def $(ECO_BUILD_DIR)/final.def --summary $(BUILD_DIR)/floorplan.txt \
	    --chains $(ECO_BUILD_DIR)/scan_chains.txt --settings flow/config.tcl --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
	    --start $(BUILD_DIR)/final.def

# Hand-off views of the changed layout, and their check against its sign-off
ECO_HANDOFF_DIR := build/handoff_eco
ECO_HANDOFF_RECORD ?= run 23 in runs/ (r23_release_1_2.rst), make signoff in a clean checkout, release 1.2 change on the layout of commit 3ec4206
ECO_HANDOFF = BUILD_DIR=$(ECO_BUILD_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_CHECK_DIR=build/handoff_eco_checks \
    HANDOFF_SIGNOFF=$(ECO_SIGNOFF_RUN) -o $(ECO_BUILD_DIR)/final.odb

.PHONY: handoff-eco check-handoff-eco
handoff-eco: change
	$(MAKE) handoff $(ECO_HANDOFF) HANDOFF_RECORD="$(ECO_HANDOFF_RECORD)"

check-handoff-eco: change
	$(MAKE) check-handoff check-handoff-bad $(ECO_HANDOFF)

# Slacks at the chan_bits and ahb_hrdata outputs and their registers' data pins, on a sign-off run's parasitics
# PORT_LAYOUT names the folder of final.v and PORT_SIGNOFF the sign-off run.
PORT_LAYOUT ?= $(BUILD_DIR)
PORT_SIGNOFF ?= build/signoff/$(TOP)

.PHONY: port-slacks
port-slacks:
	for pair in slow=slow_1p08V_125C:slow_1p08V_125C fast=fast_1p32V_m40C:fast_1p32V_m55C; do \
	    corner=$${pair%%=*}; names=$${pair#*=}; cells=$${names%%:*}; sram=$${names#*:}; \
	    PORT_LIBS="$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$$cells.lib $(KIT)/sg13g2_sram/lib/$(SRAM)_$$sram.lib" \
	    PORT_NETLIST=$(PORT_LAYOUT)/final.v PORT_SPEF=$(PORT_SIGNOFF)/parasitics/$$cells.spef PORT_SDC=$(FUNC_SDC) \
	    PORT_CORNER=$$corner sta -no_init -no_splash -exit scripts/port_slacks.tcl > $(PORT_LAYOUT)/port_slacks.$$corner.log 2>&1 \
	        || { tail -5 $(PORT_LAYOUT)/port_slacks.$$corner.log; exit 1; }; \
	    grep "^ports:" $(PORT_LAYOUT)/port_slacks.$$corner.log; done

# Release 1.3: the 138 MHz speed grade
# Release 1.1's function at ch_clk 7.246 ns, as a new layout on release 1.1's floorplan. The grade's changed modules
# stand under fast/rtl with their own module names' files, and fast/design.json lists them in place of release 1.1's;
# the grade has its own constraints (fast/constraints) and layout settings (fast/flow/config.tcl, which reads release
# 1.1's and adds its own). Every target above runs on the grade as fast-TARGET, in its own build folder.
FAST_BUILD_DIR := build/percale_enc_fast
FAST_SIGNOFF_CONFIG := signoff/percale_enc_fast.toml
FAST_SIGNOFF_RUN := build/signoff/$(TOP)_fast
FAST_HANDOFF_RECORD ?= the 138 MHz grade, make signoff in a clean checkout
FAST_VARS = BUILD_DIR=$(FAST_BUILD_DIR) DESIGN_JSON=fast/design.json FUNC_SDC=fast/constraints/func.sdc \
    FLOW_CONFIG=fast/flow/config.tcl GRADE_SETTINGS="flow/config.tcl fast/flow/release_1_1_pins.tcl" \
    SIGNOFF_CONFIG=$(FAST_SIGNOFF_CONFIG) CLOCK_SIGNOFF_RUN=$(FAST_SIGNOFF_RUN) RECORD_RUN=$(FAST_SIGNOFF_RUN) \
    HANDOFF_DIR=build/handoff_fast HANDOFF_CHECK_DIR=build/handoff_fast_checks HANDOFF_SIGNOFF=$(FAST_SIGNOFF_RUN) \
    PORT_SIGNOFF=$(FAST_SIGNOFF_RUN) SIGNOFF_RUN=$(FAST_SIGNOFF_RUN) HANDOFF_REFERENCE_LEF=build/handoff/percale_enc.lef \
    CLOCK_PLAN=doc/trunk_plan_fast.rst

fast-%: FORCE
	$(MAKE) $* $(FAST_VARS)

# The grade's pins are release 1.1's, placed by a script written from its routed layout
.PHONY: fast-pins
fast-pins: $(BUILD_DIR)/final.odb
	python3 scripts/pin_script.py $(BUILD_DIR)/final.def fast/flow/release_1_1_pins.tcl.new
	tail -n +2 fast/flow/release_1_1_pins.tcl.new | cmp - <(tail -n +2 fast/flow/release_1_1_pins.tcl) \
	    || { echo "fast-pins: release 1.1's pins differ from fast/flow/release_1_1_pins.tcl"; exit 1; }
	rm fast/flow/release_1_1_pins.tcl.new
	echo "fast-pins: the grade's pin script matches release 1.1's routed layout"

# The grade's RTL in one folder, release 1.1's modules with the grade's own in their place, for the four-state check
FAST_RTL_DIR := $(FAST_BUILD_DIR)/rtl

.PHONY: fast-rtl-folder signoff-fast own-checks-fast
fast-rtl-folder:
	rm -rf $(FAST_RTL_DIR) && mkdir -p $(FAST_RTL_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("fast/design.json"))["files"]))' | while read -r file; do \
	    test ! -e $(FAST_RTL_DIR)/$$(basename $$file) || { echo "fast-rtl-folder: two files named $$(basename $$file)"; exit 1; }; \
	    cp $$file $(FAST_RTL_DIR)/; done
	ls $(FAST_RTL_DIR) | wc -l

# Sign-off of the grade, and the project's own checks on its layout
signoff-fast: fast-layout
	sha256sum --check $(FAST_START_SUM)
	signoff run $(FAST_SIGNOFF_CONFIG) $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) --out $(FAST_SIGNOFF_RUN)
	$(MAKE) own-checks-fast
	$(MAKE) fast-record-figures
	$(MAKE) sram-power-fast

own-checks-fast: fast-rtl-folder
	$(MAKE) fast-own-checks fast-check-floorplan fast-check-corridor XCHECK_RTL=$(FAST_RTL_DIR)

# Every bad case of the own checks, on the grade's layout
.PHONY: own-checks-fast-bad
own-checks-fast-bad: fast-rtl-folder
	$(MAKE) fast-own-checks-bad fast-check-floorplan-bad fast-check-corridor-bad XCHECK_RTL=$(FAST_RTL_DIR)
	$(MAKE) fast-reads-bad

# Bad cases of the grade's two-cycle reads
# Each case is a patch in tests/cases, applied to a copy of the sources. The copy's testbench runs through
# sign-off and must fail on what the case plants. The capture case runs a second time with the bank's checks
# taken out, so that the macro model alone must fail the testbench on the early capture.
FAST_BAD_DIR := build/fast_bad

# fast_bad_copy CASE DIR: the sources in DIR, with tests/cases/CASE.patch applied
define fast_bad_copy
	echo "$@: $(1) in $(2)"
	rm -rf $(2) && mkdir -p $(2)/tests
	cp -r signoff fast rtl tb $(2)/
	cp -r tests/cases $(2)/tests/
	patch -s -p1 -d $(2) < tests/cases/$(1).patch
endef

# fast_bad_bench DIR PATTERN: run the testbench of DIR, whose workload run must fail with PATTERN in its log
define fast_bad_bench
	if (cd $(1) && signoff run signoff/percale_enc_fast.toml --only bench --out $(abspath $(1)).signoff) > $(1).log 2>&1; then \
	    echo "$@: $(1) passed the testbench"; exit 1; fi
	grep -E "$(2)" "$(1).signoff/bench/run.test=workload,seed=1.log" || { cat $(1).log; echo "$@: $(1) did not fail on $(2)"; exit 1; }
endef

.PHONY: fast-capture-bad fast-spacing-bad fast-reads-bad
fast-reads-bad: fast-capture-bad fast-spacing-bad

fast-capture-bad:
	$(call fast_bad_copy,fast_capture_first_edge,$(FAST_BAD_DIR)/capture_first_edge)
	$(call fast_bad_bench,$(FAST_BAD_DIR)/capture_first_edge,Assertion failed in .*a_capture_edge)
	$(call fast_bad_copy,fast_capture_first_edge,$(FAST_BAD_DIR)/capture_first_edge_model)
	sed -i '/Check the two-cycle reads/,/^  end$$/d' $(FAST_BAD_DIR)/capture_first_edge_model/fast/rtl/percale_bank.sv
	if grep -q "assert property (@(posedge free_clk)" $(FAST_BAD_DIR)/capture_first_edge_model/fast/rtl/percale_bank.sv; then \
	    echo "$@: the bank's checks are still in the copy"; exit 1; fi
	$(call fast_bad_bench,$(FAST_BAD_DIR)/capture_first_edge_model,ERROR recording 1 .* first mismatch)
	echo "$@: the capture at the first edge was caught by a_capture_edge and by the macro model"

fast-spacing-bad:
	$(call fast_bad_copy,fast_read_back_to_back,$(FAST_BAD_DIR)/read_back_to_back)
	$(call fast_bad_bench,$(FAST_BAD_DIR)/read_back_to_back,Assertion failed in .*a_read_spacing)
	echo "$@: the back-to-back drain reads were caught by a_read_spacing"

# Spare cells of the grade
# The list is committed, generated from the grade's routed layout. The map puts release 1.2's change
# onto the spares and needs release 1.2's layout (make change).
SPARE_LIST := fast/spare_cells.txt
RELEASE_DEF := build/$(TOP)/final.def
SPARE_LEFS := --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF)

.PHONY: spare-list spare-map check-corridor check-corridor-bad spare-picture

spare-list: $(BUILD_DIR)/final.odb
	python3 scripts/spare_list.py --def $(BUILD_DIR)/final.def $(SPARE_LEFS) --out $(SPARE_LIST)

spare-map: $(BUILD_DIR)/final.odb
	test -s $(ECO_LIST) -a -s $(ECO_BUILD_DIR)/final.def -a -s $(RELEASE_DEF) \
	    || { echo "spare-map: release 1.2's change list or layout is missing, run make change first"; exit 1; }
	python3 scripts/spare_map.py --change $(ECO_LIST) --start $(RELEASE_DEF) --changed $(ECO_BUILD_DIR)/final.def \
	    --grade $(BUILD_DIR)/final.def $(SPARE_LEFS) --lib $(CELL_LIB_SLOW) --out $(BUILD_DIR)/spare_map.txt

# The routed corridor holds the trunk, the bank gates and crossing repeaters, and nothing else
check-corridor: $(BUILD_DIR)/final.odb
	python3 scripts/check_floorplan.py --routed --def $(BUILD_DIR)/final.def --summary $(BUILD_DIR)/floorplan.txt \
	    --chains $(BUILD_DIR)/scan_chains.txt $(FLOORPLAN_SETTINGS) $(SPARE_LEFS)

# A repair buffer moved into the corridor of the routed layout must fail
CORRIDOR_BAD = $(BUILD_DIR)/cases/corridor_routed_bad

check-corridor-bad: $(BUILD_DIR)/final.odb
	mkdir -p $(BUILD_DIR)/cases
	python3 tests/cases/corridor_routed_bad.py $(BUILD_DIR)/final.def $(CORRIDOR_BAD).def $(CORRIDOR_BAD).expected $(CORRIDOR_POINT)
	if python3 scripts/check_floorplan.py --routed --def $(CORRIDOR_BAD).def --summary $(BUILD_DIR)/floorplan.txt \
	    --chains $(BUILD_DIR)/scan_chains.txt $(FLOORPLAN_SETTINGS) $(SPARE_LEFS) > $(CORRIDOR_BAD).log; then \
	    echo "check-corridor-bad: the bad case passed"; exit 1; fi
	grep -F "FAIL  corridor holds only" $(CORRIDOR_BAD).log | grep -qF "$$(cat $(CORRIDOR_BAD).expected) " \
	    || { echo "check-corridor-bad: not caught: $$(cat $(CORRIDOR_BAD).expected)"; exit 1; }
	echo "check-corridor-bad: the moved repair buffer was caught"

# Spare cells marked by kind over the routed layout
spare-picture: $(BUILD_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/spare_picture.py --gds $(BUILD_DIR)/final.gds --top $(TOP) \
	    --def $(BUILD_DIR)/final.def --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	    --out $(BUILD_DIR)/spares.png

# Hand-off views of the grade, and their check against its sign-off and against release 1.1's LEF pins
.PHONY: handoff-fast check-handoff-fast
handoff-fast:
	$(MAKE) fast-handoff HANDOFF_RECORD="$(FAST_HANDOFF_RECORD)"

check-handoff-fast:
	test -s build/handoff/percale_enc.lef || $(MAKE) handoff
	$(MAKE) fast-check-handoff fast-check-handoff-bad

# Release 1.4: release 1.2's register fields and sequencer mend on the grade, as an engineering change
# The grade's sources stay as released. The patches in eco_fast/ apply to a copy of the grade's sources, which is
# synthesized with the release's own constraints (eco_fast/constraints/func.sdc), derived into a list of cells
# and connections against the grade's routed netlist, and applied to the grade's routed layout by flow/change.tcl.
FAST_ECO_DIR := build/fast_eco
FAST_ECO_SOURCE := $(FAST_ECO_DIR)/source
FAST_FIELD_PATCHES := eco_fast/bench.patch eco_fast/design.patch eco_fast/model.patch eco_fast/rtl.patch
FAST_ECO_PATCHES := $(FAST_FIELD_PATCHES) eco_fast/events.patch
FAST_ECO_DESIGN_JSON := $(FAST_ECO_SOURCE)/fast/design.json
FAST_ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FAST_ECO_DESIGN_JSON)"))["files"]))')
FAST_ECO_SDC := eco_fast/constraints/func.sdc
FAST_ECO_CONFIG := eco_fast/flow/config.tcl
FAST_START_SUM := eco/release_1_3.sha256
FAST_ECO_LIST := $(FAST_ECO_DIR)/change.eco
FAST_ECO_BUILD_DIR := build/percale_enc_fast_eco
FAST_ECO_SIGNOFF_CONFIG := signoff/percale_enc_fast_eco.toml
FAST_ECO_SIGNOFF_RUN := build/signoff/$(TOP)_fast_eco
# The patch of the AHB read data loads the register file's word address bit 0 from a register, which no copy can
# relieve, so its ninth load is left to the change's repair, which buffers the net.
FAST_ECO_OPTIONS := $(ECO_OPTIONS) --ignore 'spare_*' --buffer-crowded

.PHONY: fast-eco-source fast-eco-synth fast-eco-list fast-eco-start fast-change

$(FAST_ECO_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(INPUTS.fast_eco_$*) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

INPUTS.fast_eco_source = $(FAST_ECO_PATCHES) fast/design.json $(wildcard rtl/* fast/rtl/* fast/tb/* fast/sim/* tb/* model/*.py) \
    scripts/relocate_design.py
INPUTS.fast_eco_synth = $(FAST_ECO_RTL_FILES) tools/synth.tcl tools/tools.mk $(FAST_ECO_SDC)
INPUTS.fast_eco_derive = $(FAST_ECO_DIR)/synth/synth.v $(FAST_BUILD_DIR)/final.def scripts/eco_derive.py $(FAST_ECO_DIR)/options.txt

$(FAST_ECO_DIR)/synth.inputs: $(FAST_ECO_DESIGN_JSON)
$(FAST_ECO_DIR)/derive.inputs: $(FAST_ECO_DIR)/synth/synth.v $(FAST_ECO_DIR)/options.txt | fast-eco-start

# Patched copy of the grade's sources
fast-eco-source: $(FAST_ECO_DESIGN_JSON)

$(FAST_ECO_DESIGN_JSON): $(FAST_ECO_DIR)/source.inputs
	rm -rf $(FAST_ECO_SOURCE) && mkdir -p $(FAST_ECO_SOURCE)
	cp -r rtl tb model fast $(FAST_ECO_SOURCE)/
	for patch in $(FAST_ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(FAST_ECO_SOURCE) < $$patch; done
	python3 scripts/relocate_design.py $(FAST_ECO_DESIGN_JSON) $(FAST_ECO_SOURCE) rtl tb model fast

# Synthesis of the patched copy at the grade's clock
fast-eco-synth: $(FAST_ECO_DIR)/synth/synth.v

$(FAST_ECO_DIR)/synth/synth.v: FUNC_SDC := $(FAST_ECO_SDC)
$(FAST_ECO_DIR)/synth/synth.v: $(FAST_ECO_DIR)/synth.inputs $(FAST_ECO_DESIGN_JSON)
	@echo "synth: patched $(TOP) of the grade with $(PARAMETERS)"
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,$(@D),$(FAST_ECO_RTL_FILES))

# The grade's layout, built once in a make run for its own sign-off and for the change
.PHONY: fast-layout
fast-layout:
	$(MAKE) fast-final

# The start must be the grade's routed layout, to the byte
fast-eco-start: fast-layout
	sha256sum --check $(FAST_START_SUM)

# Cells and connections of the change, in the grade's routed names; the grade's spare cells stay as they are
fast-eco-list: $(FAST_ECO_LIST)

$(FAST_ECO_DIR)/options.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' "derive $(FAST_ECO_OPTIONS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FAST_ECO_LIST): $(FAST_ECO_DIR)/derive.inputs
	python3 scripts/eco_derive.py --start $(FAST_BUILD_DIR)/final.v --def $(FAST_BUILD_DIR)/final.def \
	    --chains $(FAST_BUILD_DIR)/scan_chains.txt --new $(FAST_ECO_DIR)/synth/synth.v --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB_SLOW) \
	    $(FAST_ECO_OPTIONS) --out $@.new | tee $(FAST_ECO_DIR)/change.log
	mv $@.new $@

# The change on the grade's routed layout
FAST_ECO_SETTINGS := $(FAST_ECO_CONFIG) fast/flow/config.tcl flow/config.tcl flow/ties.tcl fast/constraints/func.sdc $(FAST_ECO_SDC) \
    tools/tools.mk \
    $(wildcard tools/hooks/*.tcl)
INPUTS.fast_eco_change = $(FAST_ECO_LIST) $(FAST_BUILD_DIR)/final.def flow/change.tcl flow/change_extract.tcl flow/stream.py \
    $(FAST_ECO_SETTINGS)

$(FAST_ECO_DIR)/change.inputs: $(FAST_ECO_LIST) | fast-eco-start

fast-change: $(FAST_ECO_BUILD_DIR)/final.odb

$(FAST_ECO_BUILD_DIR)/final.odb: BUILD_DIR := $(FAST_BUILD_DIR)
$(FAST_ECO_BUILD_DIR)/final.odb: FLOW_CONFIG := $(FAST_ECO_CONFIG)
$(FAST_ECO_BUILD_DIR)/final.odb: $(FAST_ECO_DIR)/change.inputs
	mkdir -p $(FAST_ECO_BUILD_DIR)
	CHANGE_LIST=$(abspath $(FAST_ECO_LIST)) CHANGE_DIR=$(abspath $(FAST_ECO_BUILD_DIR)) \
	EXTRACTOR="$(EXTRACTOR) -no_init -no_splash -threads $(TOOL_THREADS) -exit" $(call layout,change)
	cp $(FAST_BUILD_DIR)/floorplan.txt $(@D)/

$(FAST_ECO_BUILD_DIR)/final.def $(FAST_ECO_BUILD_DIR)/final.v $(FAST_ECO_BUILD_DIR)/final.gds $(FAST_ECO_BUILD_DIR)/scan_chains.txt: \
    $(FAST_ECO_BUILD_DIR)/final.odb

# Sign-off of release 1.4, and the project's own checks on its layout
FAST_ECO_RTL_DIR := $(FAST_ECO_BUILD_DIR)/rtl
FAST_ECO_CHECKS = $(FAST_VARS) FUNC_SDC=$(FAST_ECO_SDC) FLOW_CONFIG=$(FAST_ECO_CONFIG) BUILD_DIR=$(FAST_ECO_BUILD_DIR) \
    CHECK_DIR=$(FAST_ECO_BUILD_DIR)/checks CHECK_NETLIST=$(FAST_ECO_BUILD_DIR)/final.v \
    SCAN_CHAINS=$(FAST_ECO_BUILD_DIR)/scan_chains.txt CLOCK_DB=$(FAST_ECO_BUILD_DIR)/final.odb \
    SIGNOFF_CONFIG=$(FAST_ECO_SIGNOFF_CONFIG) CLOCK_SIGNOFF_RUN=$(FAST_ECO_SIGNOFF_RUN) RECORD_RUN=$(FAST_ECO_SIGNOFF_RUN) \
    SIGNOFF_RUN=$(FAST_ECO_SIGNOFF_RUN) PORT_SIGNOFF=$(FAST_ECO_SIGNOFF_RUN) CLOCK_PLAN=$(FAST_ECO_BUILD_DIR)/trunk_plan.rst \
    XCHECK_RTL=$(FAST_ECO_RTL_DIR) SCAN_CUT=u_sequencer.u_record_sync.q \
    TM2_LAYOUTS="$(FAST_ECO_BUILD_DIR)/final.gds $(FAST_ECO_BUILD_DIR)/final.def" \
    HANDOFF_DIR=build/handoff_fast_eco HANDOFF_CHECK_DIR=build/handoff_fast_eco_checks HANDOFF_SIGNOFF=$(FAST_ECO_SIGNOFF_RUN) \
    -o $(FAST_ECO_BUILD_DIR)/final.odb -o $(FAST_ECO_BUILD_DIR)/scan_chains.txt
FAST_ECO_HANDOFF_RECORD ?= release 1.4, make signoff in a clean checkout, engineering change on release 1.3's layout

.PHONY: signoff-fast-eco own-checks-fast-eco own-checks-fast-eco-bad fast-eco-rtl-folder check-floorplan-fast-eco \
    check-floorplan-fast-eco-bad handoff-fast-eco check-handoff-fast-eco fast-eco-record-figures fast-eco-port-slacks

# The patched RTL in one folder, for the four-state check and the event tests
fast-eco-rtl-folder: fast-eco-source
	rm -rf $(FAST_ECO_RTL_DIR) && mkdir -p $(FAST_ECO_RTL_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("$(FAST_ECO_DESIGN_JSON)"))["files"]))' | while read -r file; do \
	    test ! -e $(FAST_ECO_RTL_DIR)/$$(basename $$file) || { echo "fast-eco-rtl-folder: two files named $$(basename $$file)"; exit 1; }; \
	    cp $$file $(FAST_ECO_RTL_DIR)/; done
	ls $(FAST_ECO_RTL_DIR) | wc -l

signoff-fast-eco: fast-change fast-eco-source
	sha256sum --check $(FAST_START_SUM) eco/release_1_4.sha256
	signoff run $(FAST_ECO_SIGNOFF_CONFIG) $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) --out $(FAST_ECO_SIGNOFF_RUN)
	$(MAKE) own-checks-fast-eco
	$(MAKE) fast-eco-record-figures
	$(MAKE) sram-power-fast-eco

# Record figures of release 1.4: worst paths and the SRAM interface
fast-eco-record-figures: fast-change
	$(MAKE) macro-interface $(FAST_ECO_CHECKS)
	python3 scripts/worst_paths.py $(FAST_ECO_SIGNOFF_RUN)

own-checks-fast-eco: fast-change fast-eco-rtl-folder
	cp doc/trunk_plan_fast.rst $(FAST_ECO_BUILD_DIR)/trunk_plan.rst
	$(MAKE) own-checks check-corridor $(FAST_ECO_CHECKS)
	$(MAKE) check-floorplan-fast-eco

own-checks-fast-eco-bad: fast-change fast-eco-rtl-folder check-floorplan-fast-eco-bad
	cp doc/trunk_plan_fast.rst $(FAST_ECO_BUILD_DIR)/trunk_plan.rst
	$(MAKE) own-checks-bad check-corridor-bad $(FAST_ECO_CHECKS)

# A cell of the change moved into the clock corridor, and a spare flop given scan, must each fail the floorplan check
FLOORPLAN_FAST_ECO_BAD = $(FAST_ECO_BUILD_DIR)/checks/cases

check-floorplan-fast-eco-bad: fast-change
	mkdir -p $(FLOORPLAN_FAST_ECO_BAD)
	python3 tests/cases/floorplan_eco_bad.py $(FAST_BUILD_DIR)/final.def $(FAST_ECO_BUILD_DIR)/final.def \
	    $(FLOORPLAN_FAST_ECO_BAD)/floorplan_eco_bad.def 1200,680
	if python3 scripts/check_floorplan.py --def $(FLOORPLAN_FAST_ECO_BAD)/floorplan_eco_bad.def --summary $(FAST_BUILD_DIR)/floorplan.txt \
	    --chains $(FAST_ECO_BUILD_DIR)/scan_chains.txt --settings flow/config.tcl $(SPARE_LEFS) --start $(FAST_BUILD_DIR)/final.def \
	    > $(FLOORPLAN_FAST_ECO_BAD)/floorplan_eco_bad.log; then echo "$@: the moved cell passed"; exit 1; fi
	grep -F "FAIL  corridor holds no cell that the change added" $(FLOORPLAN_FAST_ECO_BAD)/floorplan_eco_bad.log
	python3 tests/cases/spare_scan_bad.py $(FAST_ECO_BUILD_DIR)/final.def spare_regs_flop_1 $(FLOORPLAN_FAST_ECO_BAD)/spare_scan_bad.def
	if python3 scripts/check_floorplan.py --def $(FLOORPLAN_FAST_ECO_BAD)/spare_scan_bad.def --summary $(FAST_BUILD_DIR)/floorplan.txt \
	    --chains $(FAST_ECO_BUILD_DIR)/scan_chains.txt --settings flow/config.tcl $(SPARE_LEFS) --start $(FAST_BUILD_DIR)/final.def \
	    > $(FLOORPLAN_FAST_ECO_BAD)/spare_scan_bad.log; then echo "$@: the spare with scan passed"; exit 1; fi
	grep -F "FAIL  no spare register has scan" $(FLOORPLAN_FAST_ECO_BAD)/spare_scan_bad.log
	echo "$@: the moved cell and the spare with scan were caught"

# Floorplan and scan targets on the changed layout
check-floorplan-fast-eco: fast-change
	python3 scripts/check_floorplan.py --def $(FAST_ECO_BUILD_DIR)/final.def --summary $(FAST_BUILD_DIR)/floorplan.txt \
	    --chains $(FAST_ECO_BUILD_DIR)/scan_chains.txt --settings flow/config.tcl $(SPARE_LEFS) --start $(FAST_BUILD_DIR)/final.def

# Hand-off views of release 1.4, and their check against its sign-off and release 1.1's LEF pins
handoff-fast-eco: fast-change
	$(MAKE) handoff $(FAST_ECO_CHECKS) HANDOFF_RECORD="$(FAST_ECO_HANDOFF_RECORD)"

check-handoff-fast-eco: fast-change
	test -s build/handoff/percale_enc.lef || $(MAKE) handoff
	$(MAKE) check-handoff check-handoff-bad $(FAST_ECO_CHECKS)

# Output slacks of release 1.4 on its sign-off's parasitics
fast-eco-port-slacks: fast-change
	$(MAKE) port-slacks $(FAST_ECO_CHECKS)

# Release 2.0: the compact derivative with four 1024x64 SRAMs
# Release 1.1's sources with release 1.2's patches, applied to a copy, and the derivative's own modules, patches,
# constraints and layout settings from compact/. Its stage scripts are compact/flow's where it has its own, else
# release 1.1's. Every target above runs on the derivative as compact-TARGET, in its own build folder.
COMPACT_DIR := build/compact
COMPACT_SOURCE := $(COMPACT_DIR)/source
COMPACT_PATCHES := $(ECO_PATCHES) compact/bench.patch compact/model.patch
COMPACT_DESIGN_JSON := $(COMPACT_SOURCE)/compact/design.json
COMPACT_BUILD_DIR := build/percale_enc_compact
COMPACT_SIGNOFF_CONFIG := signoff/percale_enc_compact.toml
COMPACT_SIGNOFF_RUN := build/signoff/$(TOP)_compact
COMPACT_SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist
COMPACT_HANDOFF_RECORD ?= release 2.0, make signoff in a clean checkout
COMPACT_VARS = BUILD_DIR=$(COMPACT_BUILD_DIR) DESIGN_JSON=$(COMPACT_DESIGN_JSON) SRAM=$(COMPACT_SRAM) \
    FLOW_CONFIG=compact/flow/config.tcl STAGE_DIRS="compact/flow flow" GRADE_SETTINGS="flow/config.tcl" \
    SIGNOFF_CONFIG=$(COMPACT_SIGNOFF_CONFIG) CLOCK_SIGNOFF_RUN=$(COMPACT_SIGNOFF_RUN) RECORD_RUN=$(COMPACT_SIGNOFF_RUN) \
    HANDOFF_DIR=build/handoff_compact HANDOFF_CHECK_DIR=build/handoff_compact_checks HANDOFF_SIGNOFF=$(COMPACT_SIGNOFF_RUN) \
    PORT_SIGNOFF=$(COMPACT_SIGNOFF_RUN) SIGNOFF_RUN=$(COMPACT_SIGNOFF_RUN) HANDOFF_REFERENCE_LEF=build/handoff/percale_enc.lef \
    HANDOFF_REFERENCE_SIDES=1 SPARE_LIST=compact/spare_cells.txt CLOCK_PLAN=doc/trunk_plan_compact.rst CORRIDOR_POINT=1200,650 FLOORPLAN_BAD_CASE=tests/cases/floorplan_compact_bad.py \
    FLOORPLAN_SETTINGS="--settings flow/config.tcl --settings compact/flow/config.tcl --bank-rows --pin-order fast/flow/release_1_1_pins.tcl"

.PHONY: compact-source ci-compact

$(COMPACT_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(INPUTS.compact_$*) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

INPUTS.compact_source = $(COMPACT_PATCHES) $(DESIGN_JSON) $(wildcard rtl/* tb/* model/*.py compact/design.json compact/rtl/* compact/tb/*) \
    scripts/relocate_design.py

# Patched copy of the sources, with the derivative's design.json naming the copy's files
compact-source: $(COMPACT_DESIGN_JSON)

$(COMPACT_DESIGN_JSON): $(COMPACT_DIR)/source.inputs
	rm -rf $(COMPACT_SOURCE) && mkdir -p $(COMPACT_SOURCE)
	cp -r rtl tb model compact $(DESIGN_JSON) $(COMPACT_SOURCE)/
	for patch in $(COMPACT_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(COMPACT_SOURCE) < $$patch; done
	python3 scripts/relocate_design.py $(COMPACT_DESIGN_JSON) $(COMPACT_SOURCE) rtl tb model compact

compact-%: compact-source FORCE
	$(MAKE) $* $(COMPACT_VARS)

# Function checks of the derivative
ci-compact: compact-source
	signoff run $(COMPACT_SIGNOFF_CONFIG) $(SIGNOFF_JOBS) --only lock,design,bench --out $(COMPACT_SIGNOFF_RUN).function

# The derivative's RTL in one folder, its own modules with release 1.2's patched ones, for the four-state check
COMPACT_RTL_DIR := $(COMPACT_BUILD_DIR)/rtl

.PHONY: compact-rtl-folder signoff-compact own-checks-compact own-checks-compact-bad compact-layout

compact-rtl-folder: compact-source
	rm -rf $(COMPACT_RTL_DIR) && mkdir -p $(COMPACT_RTL_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("$(COMPACT_DESIGN_JSON)"))["files"]))' | while read -r file; do \
	    test ! -e $(COMPACT_RTL_DIR)/$$(basename $$file) || { echo "compact-rtl-folder: two files named $$(basename $$file)"; exit 1; }; \
	    cp $$file $(COMPACT_RTL_DIR)/; done
	ls $(COMPACT_RTL_DIR) | wc -l

# The derivative's layout, built once in a make run
compact-layout:
	$(MAKE) compact-final

# Sign-off of the derivative, and the project's own checks on its layout; its DEF must match release 2.0's checksum
signoff-compact: compact-layout
	sha256sum --check compact/release_2_0.sha256
	signoff run $(COMPACT_SIGNOFF_CONFIG) $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) --out $(COMPACT_SIGNOFF_RUN)
	$(MAKE) own-checks-compact
	$(MAKE) compact-record-figures
	$(MAKE) sram-power-compact

own-checks-compact: compact-rtl-folder
	$(MAKE) compact-own-checks compact-check-floorplan compact-check-corridor XCHECK_RTL=$(COMPACT_RTL_DIR)

own-checks-compact-bad: compact-rtl-folder
	$(MAKE) compact-own-checks-bad compact-check-floorplan-bad compact-check-corridor-bad compact-macro-interface-bad \
	    XCHECK_RTL=$(COMPACT_RTL_DIR)
	$(MAKE) compact-swap-bad

# Bad cases of the derivative's drain swap
# Each case is a patch of the derivative's modules in tests/cases, applied to a copy of the patched sources, whose
# testbench runs through sign-off and must fail.
COMPACT_BAD_DIR := build/compact_bad

# compact_bad_copy CASE DIR: the patched sources in DIR, with tests/cases/CASE.patch applied
define compact_bad_copy
	echo "$@: $(1) in $(2)"
	rm -rf $(2) && mkdir -p $(2)/build/compact $(2)/tests
	cp -r signoff $(2)/
	cp -r tests/cases $(2)/tests/
	cp -r $(COMPACT_SOURCE) $(2)/build/compact/source
	patch -s -p1 -d $(2)/build/compact/source < tests/cases/$(1).patch
endef

# compact_bad_bench DIR PATTERN: run the testbench of DIR, whose workload run must fail with PATTERN in its log
define compact_bad_bench
	if (cd $(1) && signoff run $(COMPACT_SIGNOFF_CONFIG) $(SIGNOFF_JOBS) --only bench --out $(abspath $(1)).signoff) > $(1).log 2>&1; then \
	    echo "$@: $(1) passed the testbench"; exit 1; fi
	grep -E "$(2)" "$(1).signoff/bench/run.test=workload,seed=1.log" || { cat $(1).log; echo "$@: $(1) did not fail on $(2)"; exit 1; }
endef

.PHONY: compact-swap-bad
compact-swap-bad: compact-source
	$(call compact_bad_copy,compact_bis_swapped,$(COMPACT_BAD_DIR)/bis_swapped)
	$(call compact_bad_bench,$(COMPACT_BAD_DIR)/bis_swapped,ERROR recording 1 .* first mismatch)
	$(call compact_bad_copy,compact_swap_dropped,$(COMPACT_BAD_DIR)/swap_dropped)
	$(call compact_bad_bench,$(COMPACT_BAD_DIR)/swap_dropped,ERROR recording 1 .* first mismatch)
	echo "$@: the swap applied to BIS reads and the swap dropped were both caught by the testbench"

# Raw phase length of release 1.2 and of the derivative on the workload run, from a probe bound beside the bench
RAW_PHASE_DIR := build/raw_phase
SRAM_MODELS = $(KIT)/sg13g2_sram/verilog/$(1).v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: raw-phase
raw-phase: eco-source compact-source
	mkdir -p $(RAW_PHASE_DIR)
	for pair in release_1_2=$(ECO_DESIGN_JSON):$(SRAM) release_2_0=$(COMPACT_DESIGN_JSON):$(COMPACT_SRAM); do \
	    name=$${pair%%=*}; rest=$${pair#*=}; json=$${rest%%:*}; sram=$${rest#*:}; \
	    files=$$(python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $$json); \
	    mkdir -p $(RAW_PHASE_DIR)/$$name; \
	    $(SIMULATE) percale_enc_tb --timescale 1ns/1ps $$files $(call SRAM_MODELS,$$sram) -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	        tb/sg13g2_slgcp_1.sv tests/cases/raw_phase_probe.sv +test=workload +seed=1 +period_ns=8.695 > $(RAW_PHASE_DIR)/$$name/run.log 2>&1 \
	        || { tail -20 $(RAW_PHASE_DIR)/$$name/run.log; exit 1; }; \
	    grep -q "RAW_PHASE cluster" $(RAW_PHASE_DIR)/$$name/run.log || { echo "raw-phase: $$name printed no figure"; exit 1; }; \
	    sed -n "s/^RAW_PHASE /raw-phase: $$name /p" $(RAW_PHASE_DIR)/$$name/run.log; done

# Hand-off views of the derivative, and their check against its sign-off and against release 1.1's LEF pin sides and order
.PHONY: handoff-compact check-handoff-compact
handoff-compact: compact-layout
	$(MAKE) compact-handoff HANDOFF_RECORD="$(COMPACT_HANDOFF_RECORD)"

check-handoff-compact: compact-layout
	test -s build/handoff/percale_enc.lef || $(MAKE) handoff
	$(MAKE) compact-check-handoff compact-check-handoff-bad

# Standard-cell area of the derivative by unit and by strip, channel and corridor, from its routed database
# The cells must add up to the routed cell area that the routed repair stage reported for the same layout, unless
# REGION_AREA_TOTAL names another. The layout is built only when its database is missing.
REGION_AREA_DIR := build/region_area_compact
REGION_AREA_TOTAL ?=
REGION_AREA_MACRO ?= $(COMPACT_SRAM)

.PHONY: region-area-compact
region-area-compact:
	test -s $(COMPACT_BUILD_DIR)/final.odb || $(MAKE) compact-layout
	mkdir -p $(REGION_AREA_DIR)
	total="$(REGION_AREA_TOTAL)"; test -n "$$total" || total=$$(sed -n 's/^eco: eco cells \([0-9.]*\) um2.*/\1/p' $(COMPACT_BUILD_DIR)/eco.log); \
	REGION_DB=$(abspath $(COMPACT_BUILD_DIR))/final.odb REGION_MACRO=$(REGION_AREA_MACRO) REGION_TOTAL=$$total \
	    $(PNR) $(PNR_OPTIONS) scripts/region_area.tcl 2>&1 | tee $(REGION_AREA_DIR)/region_area.log | grep --line-buffered -E "^(region_area|Error)"

# Load gate pulses of release 1.5 on the workload run, from a probe bound beside the bench
# Each ch_clk load gate must pulse exactly as LOAD_PULSE_TABLE states in every cluster and never between clusters,
# and each FIFO entry gate exactly at the fab_clk edges with tready high and the write pointer on its entry.
LOAD_PULSE_DIR := build/lp_pulses
LOAD_PULSE_TABLE ?= doc/plan.rst
LOAD_PULSE_BAD := $(LOAD_PULSE_DIR)/remainder_gate_open

# load_pulse_run SOURCE DIR: the workload run of the patched copy in SOURCE with the probe, logged in DIR/run.log
define load_pulse_run
	mkdir -p $(2)
	design=$(1)/fast_lp/design.json; \
	files=$$(python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $$design); \
	period=$$(python3 -c 'import json,sys; print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "ch_clk"][0])' $$design); \
	echo "$@: workload run at $$period ns in $(2)"; \
	$(SIMULATE) percale_enc_tb --timescale 1ns/1ps $$files $(1)/fast/sim/$(SRAM).sv -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	    $(1)/tb/sg13g2_slgcp_1.sv tests/cases/load_pulse_probe.sv +test=workload +seed=1 +period_ns=$$period > $(2)/run.log 2>&1 \
	    || { tail -20 $(2)/run.log; exit 1; }
endef

.PHONY: lp-load-pulses lp-load-pulses-bad
lp-load-pulses: lp-source
	$(call load_pulse_run,$(LP_SOURCE),$(LOAD_PULSE_DIR)/workload)
	python3 scripts/load_pulses.py --table $(LOAD_PULSE_TABLE) --log $(LOAD_PULSE_DIR)/workload/run.log

# One remainder gate held open, with its assertion taken out, and one capture gate clocked from the inverted bank
# clock must each still pass the bench and fail the check on that gate alone
LOAD_PULSE_EDGE_BAD := $(LOAD_PULSE_DIR)/capture_clock_inverted

# load_pulse_bad PATCH DIR GATE TEXT: the release's copy with PATCH in DIR passes the bench, and the check fails
# on GATE with TEXT and on no other gate
define load_pulse_bad
	rm -rf $(2) && mkdir -p $(2)/source
	cp -r rtl tb model fast fast_lp $(2)/source/
	for patch in $(LP_PATCHES) tests/cases/$(1).patch; do \
	    patch -s -p1 --no-backup-if-mismatch -d $(2)/source < $$patch; done
	python3 scripts/relocate_design.py $(2)/source/fast_lp/design.json $(2)/source rtl tb model fast fast_lp
	$(call load_pulse_run,$(2)/source,$(2))
	grep -q "^BENCH PASS" $(2)/run.log || { echo "$@: $(1) failed the testbench"; exit 1; }
	if python3 scripts/load_pulses.py --table $(LOAD_PULSE_TABLE) --log $(2)/run.log > $(2)/check.log 2>&1; then \
	    cat $(2)/check.log; echo "$@: the check passed $(1)"; exit 1; fi
	grep -F "FAIL $(3): " $(2)/check.log | grep -F "$(4)" \
	    || { cat $(2)/check.log; echo "$@: the check did not name $(3) for $(1)"; exit 1; }
	if grep "FAIL" $(2)/check.log | grep -v -F "$(3)"; then \
	    echo "$@: the check failed on other gates too for $(1)"; exit 1; fi
endef

lp-load-pulses-bad:
	$(call load_pulse_bad,lp_remainder_gate_open,$(LOAD_PULSE_BAD),u_ldc.g_encoder[5].u_encoder.u_load_gate,pulses)
	if grep -q a_remainder_load $(LOAD_PULSE_BAD)/source/fast_lp/rtl/percale_ldc_encoder.sv; then \
	    echo "$@: a_remainder_load is still in the copy"; exit 1; fi
	$(call load_pulse_bad,lp_capture_clock_inverted,$(LOAD_PULSE_EDGE_BAD),u_buffer.u_bank1.g_capture[2].u_capture.u_load_gate,rose while ch_clk was low)
	echo "$@: the testbench passed a remainder gate held open and a capture gate on the inverted clock, and the pulse check caught both"

# Own checks of release 1.5
# The clock report, the trunk plan and the four-state check see the load gates on any layout that has them; these
# targets run them on release 1.5 with the load gate bad cases, and count its SRAM accesses on the workload for its
# power by unit. The release's variables are set in its section below.
LP_RTL_DIR = $(LP_BUILD_DIR)/rtl

.PHONY: lp-rtl-folder own-checks-lp own-checks-lp-bad sram-power-lp

# The release's RTL in one folder, its own modules with the patched ones, for the four-state check
lp-rtl-folder: lp-source
	rm -rf $(LP_RTL_DIR) && mkdir -p $(LP_RTL_DIR)
	python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(LP_DESIGN_JSON) | while read -r file; do \
	    test ! -e $(LP_RTL_DIR)/$$(basename $$file) || { echo "lp-rtl-folder: two files named $$(basename $$file)"; exit 1; }; \
	    cp $$file $(LP_RTL_DIR)/; done
	ls $(LP_RTL_DIR) | wc -l

own-checks-lp: lp-rtl-folder
	$(MAKE) lp-own-checks XCHECK_RTL=$(LP_RTL_DIR)

own-checks-lp-bad: lp-rtl-folder
	$(MAKE) lp-own-checks-bad lp-clock-report-load-bad lp-xcheck-gate-bad XCHECK_RTL=$(LP_RTL_DIR)

sram-power-lp: lp-source
	$(call sram_power,release 1.5,release_1_5,$(LP_BUILD_DIR),$(LP_DESIGN_JSON),$(SRAM),$(LP_SIGNOFF_RUN),$(FAST_SRAM_ESTIMATE_MW))

# Release 1.5: the low-power 138 MHz grade
# Release 1.4's register field patches, the release's events patch and the revision patch apply to a copy of the
# grade's sources, and the release's own modules (fast_lp/rtl) stand in fast_lp/design.json in place of the
# grade's. Its layout settings and stage scripts are fast_lp/flow's where it has its own, else the grade's and
# release 1.1's. Every target above runs on the release as lp-TARGET, in its own build folder.
LP_DIR := build/fast_lp
LP_SOURCE := $(LP_DIR)/source
LP_PATCHES := $(FAST_FIELD_PATCHES) fast_lp/events.patch fast_lp/revision.patch
LP_DESIGN_JSON := $(LP_SOURCE)/fast_lp/design.json
LP_BUILD_DIR := build/percale_enc_fast_lp
LP_SIGNOFF_CONFIG := signoff/percale_enc_fast_lp.toml
LP_SIGNOFF_RUN := build/signoff/$(TOP)_fast_lp

.PHONY: lp-source ci-lp

$(LP_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(INPUTS.lp_$*) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

INPUTS.lp_source = $(LP_PATCHES) $(wildcard rtl/* fast/rtl/* fast/tb/* fast/sim/* fast_lp/design.json fast_lp/rtl/* tb/* model/*.py) \
    scripts/relocate_design.py

# Patched copy of the sources, with the release's design.json naming the copy's files
lp-source: $(LP_DESIGN_JSON)

$(LP_DESIGN_JSON): $(LP_DIR)/source.inputs
	rm -rf $(LP_SOURCE) && mkdir -p $(LP_SOURCE)
	cp -r rtl tb model fast fast_lp $(LP_SOURCE)/
	for patch in $(LP_PATCHES); do patch -s -p1 --no-backup-if-mismatch -d $(LP_SOURCE) < $$patch; done
	python3 scripts/relocate_design.py $(LP_DESIGN_JSON) $(LP_SOURCE) rtl tb model fast fast_lp

# Function checks of the release
ci-lp: lp-source
	signoff run $(LP_SIGNOFF_CONFIG) $(SIGNOFF_JOBS) --only lock,design,bench --out $(LP_SIGNOFF_RUN).function

LP_HANDOFF_RECORD ?= release 1.5, make signoff in a clean checkout
LP_VARS = BUILD_DIR=$(LP_BUILD_DIR) DESIGN_JSON=$(LP_DESIGN_JSON) FUNC_SDC=fast_lp/constraints/func.sdc \
    FLOW_CONFIG=fast_lp/flow/config.tcl STAGE_DIRS="fast_lp/flow flow" \
    GRADE_SETTINGS="flow/config.tcl fast/flow/config.tcl fast/flow/release_1_1_pins.tcl" \
    SIGNOFF_CONFIG=$(LP_SIGNOFF_CONFIG) CLOCK_SIGNOFF_RUN=$(LP_SIGNOFF_RUN) RECORD_RUN=$(LP_SIGNOFF_RUN) \
    HANDOFF_DIR=build/handoff_fast_lp HANDOFF_CHECK_DIR=build/handoff_fast_lp_checks HANDOFF_SIGNOFF=$(LP_SIGNOFF_RUN) \
    PORT_SIGNOFF=$(LP_SIGNOFF_RUN) SIGNOFF_RUN=$(LP_SIGNOFF_RUN) HANDOFF_REFERENCE_LEF=build/handoff/percale_enc.lef \
    SPARE_LIST=fast_lp/spare_cells.txt CLOCK_PLAN=doc/trunk_plan_fast_lp.rst EQUIV_JOB=tools/eqcheck/percale_enc_fast_lp.yaml

lp-%: lp-source FORCE
	$(MAKE) $* $(LP_VARS)

# The release's layout, built once in a make run
.PHONY: lp-layout signoff-fast-lp ci-lp-layout
lp-layout:
	$(MAKE) lp-final

# Sign-off of release 1.5, and the project's own checks on its layout; its DEF must match its committed checksum
signoff-fast-lp: lp-layout
	sha256sum --check fast_lp/release_1_5.sha256
	signoff run $(LP_SIGNOFF_CONFIG) $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) --out $(LP_SIGNOFF_RUN)
	$(MAKE) own-checks-lp
	$(MAKE) lp-check-floorplan lp-check-corridor lp-load-pulses
	$(MAKE) lp-record-figures
	$(MAKE) sram-power-lp

# The release's function checks, its flow through placement with the proof, the early sign-off and the floorplan
# check, the load gate pulses, and the load gate bad cases of the clock report and the four-state check, which need
# the clock tree and so the routed layout (the clock report then reads the router's extraction)
ci-lp-layout: ci-lp
	$(MAKE) lp-place_detail
	$(MAKE) lp-equiv lp-early lp-check-floorplan lp-check-floorplan-bad lp-load-pulses lp-load-pulses-bad
	$(MAKE) lp-final lp-rtl-folder
	$(MAKE) lp-clock-report-load-bad lp-xcheck-gate-bad CLOCK_PARASITICS=router XCHECK_RTL=$(LP_RTL_DIR)

# Power of the release's layout at the clock tree, before routing: the workload run of the tree's netlist writes
# its activity, and the placed and clocked database is priced at the typical corner on placement estimates, with
# the SRAMs' accesses counted on the same run in place of their share
LP_TRIAL_DIR := build/lp_trial
LP_TRIAL = TRIAL_DB=$(abspath $(LP_BUILD_DIR))/cts.odb TRIAL_MACRO=$(SRAM) BUILD_DIR=$(abspath $(LP_BUILD_DIR)) PDK_ROOT=$(PDK_ROOT) \
    HOOK_DIR=$(abspath tools/hooks) FLOW_CONFIG=$(abspath fast_lp/flow/config.tcl) \
    TRIAL_LIBS="$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib"

.PHONY: lp-trial-power
lp-trial-power: lp-source
	test -s $(LP_BUILD_DIR)/cts.odb || $(MAKE) lp-cts
	rm -rf $(LP_TRIAL_DIR) && mkdir -p $(LP_TRIAL_DIR)
	$(LP_TRIAL) TRIAL_STEP=netlist TRIAL_NETLIST=$(abspath $(LP_TRIAL_DIR))/cts.v $(PNR) $(PNR_OPTIONS) scripts/trial_power.tcl \
	    > $(LP_TRIAL_DIR)/netlist.log 2>&1 || { tail -5 $(LP_TRIAL_DIR)/netlist.log; exit 1; }
	SIMULATE="$(SIMULATE)" SIMULATE_ACTIVITY="$(SIMULATE_ACTIVITY)" python3 scripts/sram_power.py --name "release 1.5 at the tree" \
	    --netlist $(LP_TRIAL_DIR)/cts.v \
	    --design $(LP_DESIGN_JSON) --macro $(SRAM) --liberty $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib --kit $(KIT) \
	    --activity $(LP_TRIAL_DIR)/workload.saif --work $(LP_TRIAL_DIR)/sram | tee $(LP_TRIAL_DIR)/sram.log
	$(LP_TRIAL) TRIAL_STEP=power TRIAL_SDC=$(abspath fast_lp/constraints/func.sdc) TRIAL_SAIF=$(abspath $(LP_TRIAL_DIR))/workload.saif \
	    TRIAL_SCOPE=percale_enc_tb/dut SDC_HELPER_DIR=$(SDC_HELPER_DIR) $(PNR) $(PNR_OPTIONS) scripts/trial_power.tcl \
	    > $(LP_TRIAL_DIR)/power.log 2>&1 || { tail -20 $(LP_TRIAL_DIR)/power.log; exit 1; }
	grep -q "^trial_power: total" $(LP_TRIAL_DIR)/power.log || { tail -20 $(LP_TRIAL_DIR)/power.log; exit 1; }
	counted=$$(sed -n 's/^sram_power: counted SRAM power \([0-9.]*\) mW.*/\1/p' $(LP_TRIAL_DIR)/sram.log | tail -1); \
	test -n "$$counted" || { echo "lp-trial-power: no counted SRAM power in $(LP_TRIAL_DIR)/sram.log"; exit 1; }; \
	sed -n 's/^trial_power: total \([0-9.]*\) mW, .* \([0-9.]*\) mW, the rest \([0-9.]*\) mW$$/\3/p' $(LP_TRIAL_DIR)/power.log \
	    | awk -v counted=$$counted '{printf "lp-trial-power: %.2f mW without the SRAMs, %.2f mW of counted SRAM accesses, %.2f mW to budget\n", $$1, counted, $$1 + counted}'

# Hand-off views of the release, and their check against its sign-off and against release 1.1's LEF pins, which are
# release 1.3's
.PHONY: handoff-lp check-handoff-lp
handoff-lp:
	$(MAKE) lp-handoff HANDOFF_RECORD="$(LP_HANDOFF_RECORD)"

check-handoff-lp:
	test -s build/handoff/percale_enc.lef || $(MAKE) handoff
	$(MAKE) lp-check-handoff lp-check-handoff-bad
