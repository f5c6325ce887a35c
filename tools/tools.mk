# Tool commands for the flow

TOOL_THREADS := 4

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_DONT_USE := sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*

# synthesize OUT_DIR [FILES]: flat netlist OUT_DIR/synth.v with stages for the proof, from FILES or the RTL
define synthesize
	SYNTH_TOP=$(TOP) SYNTH_PARAMETERS="$(PARAMETERS)" SYNTH_SDC=$(abspath $(FUNC_SDC)) \
	SDC_HELPER_DIR=$(SDC_HELPER_DIR) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEF=$(SRAM_LEF) \
	CELL_LIB=$(CELL_LIB_SLOW) MACRO_LIB=$(SRAM_LIB_SLOW) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH) $(SYNTH_SCRIPT) $(1) $(if $(2),$(2),$(RTL_FILES)) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -E "FLOW-040|Warning" $(1)/synth.log || true
endef

# reference OUT_FILE: the RTL as the proof's golden, without the scan outputs
define reference
	$(SYNTH) ref --top $(TOP) $(addprefix -G ,$(PARAMETERS)) --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB_SLOW) \
	--remove-port scan_out -o $(1) --findings $(1).findings $(RTL_FILES) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
endef

# Layout
PNR := laypnr
PNR_OPTIONS := -threads $(TOOL_THREADS) -no_init -no_splash -exit

# layout STAGE: run flow/STAGE.tcl, keep its log beside the checkpoint and show its progress lines.
# A constraint that matches nothing, or a gap that check_setup finds, fails the stage.
define layout
	BUILD_DIR=$(abspath $(BUILD_DIR)) PDK_ROOT=$(PDK_ROOT) HOOK_DIR=$(abspath tools/hooks) FLOW_CONFIG=$(abspath $(FLOW_CONFIG)) NETLIST=$(abspath $(BUILD_DIR)/synth/synth.v) \
	$(PNR) $(PNR_OPTIONS) $(call stage_script,$(1)) 2>&1 | tee $(BUILD_DIR)/$(1).log | grep --line-buffered -E "^(floorplan|pdn|scan|place|cts|route|final|eco|change|\[ERROR|Error)"
	! grep -E "\[WARNING STA-[0-9]+\] .*(not found|does nothing)|^Warning: There (is|are) [0-9]+ " $(BUILD_DIR)/$(1).log
endef

# Equivalence
EQUIV := eqcheck
EQUIV_JOB := tools/eqcheck/percale_enc.yaml
EQUIV_WALL_S := 1800

# prove DIR: prove DIR/in/net.v against the RTL
# The checker runs in the real folder with its inputs one folder below, since it refuses links and
# inputs in its working folder. Only exit code 0 passes.
define prove
	$(call reference,$(1)/in/ref.v)
	cp -r $(BUILD_DIR)/synth/stages $(1)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@CELL_LIB@|$(CELL_LIB_SLOW)|g' -e 's|@SRAM_LIB@|$(SRAM_LIB_SLOW)|g' \
	    -e 's|@WALL_S@|$(EQUIV_WALL_S)|g' -e 's|@THREADS@|$(TOOL_THREADS)|g' $(EQUIV_JOB) > $(1)/job.yaml
	cd $(1) && $(EQUIV) --config job.yaml 2>&1 | tee equiv.log | grep -E "Verdict|error"
endef

# Simulation
SIM := poppy

# Sign-off runs
SIGNOFF_JOBS := -j $(TOOL_THREADS)

# Fail at once where a tool is missing
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH) $(PNR) $(EQUIV) $(SIM) signoff; do \
	    command -v $$tool > /dev/null || { echo "check-tools: $$tool is not installed"; exit 1; }; \
	    echo "check-tools: $$($$tool --version 2>&1 | head -1)"; done

# Simulations of the sign-off scripts
# A script adds its testbench's top module and a file list (-f FILE).
SIMULATE := $(SIM) sim -nospecify --threads $(TOOL_THREADS) --top
# Options that make a simulation write the activity of a scope, with @FILE@ and @SCOPE@ filled in by the caller
SIMULATE_ACTIVITY := --activity @FILE@ --activity-scope @SCOPE@
# simulate_rtl_folder TOP DIR LIBRARIES: a testbench TOP on the design's modules as found in DIR by their file names,
# with LIBRARIES read as model files whose modules are never tops; the caller adds the bench's files and plusargs
simulate_rtl_folder = $(SIMULATE) $(1) --timescale 1ns/1ps -y $(2) +libext+.sv $(addprefix -v ,$(3))
# simulation_define NAME: the option that defines the macro NAME for a simulation
simulation_define = +define+$(1)
