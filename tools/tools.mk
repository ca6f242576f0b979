# THREADS
THREADS ?= 8

# KIT VIEWS FOR THE TOOLS
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_LIBS := $(KIT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_SRAM)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# SYNTHESIS
# gatesyn with tools/synth.tcl: $(call synthesize,FOLDER,LANES,HIERARCHY) writes FOLDER/fyne_eq.v,
# its reports and the stages that guide eqcheck. HIERARCHY 1 keeps every module, for cell counts.
synthesize = mkdir -p $(1) && SYNTH_OUT=$(1) SYNTH_LANES=$(2) SYNTH_HIERARCHY=$(3) SYNTH_FILES=$(RTL_FILES) \
	SYNTH_SDC=$(FLOW_SDC) SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; exit 1; }

# LAYOUT
# laypnr runs one Tcl stage of flow/: $(call layout_stage,SCRIPT,LOG).
layout_stage = laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null \
	|| { grep -i -B2 -A8 "error" $(2) | tail -30; exit 1; }

# CELLS PER UNIT
# A table of cells per RTL module at each LANES value: $(call cell_counts,LANES..).
cell_counts = $(PYTHON) tools/cell_counts.py $(foreach lanes,$(1),--build $(lanes) \
	$(BUILD)/synth/lanes$(lanes)/hierarchy/cell_usage.rpt $(BUILD)/synth/lanes$(lanes)/cell_usage.rpt)

# EQUIVALENCE
# eqcheck proves a netlist equal to the RTL:
# $(call equivalence_check,WORK,LANES,NETLIST,STAGES,REMOVED_PORTS). It refuses a path through a link
# and inputs in its working folder, so it runs in the real folder WORK, with the reference and the
# netlist one folder below. Ports named in REMOVED_PORTS (the stitched scan outputs) are taken off
# the reference and off a copy of the netlist.
define equivalence_check
	@set -e; rm -rf $(1); mkdir -p $(1)/inputs; work=$$(readlink -f $(1)); \
	gatesyn ref --top fyne_eq -G LANES=$(2) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
		$(foreach port,$(5),--remove-port $(port)) \
		-o $$work/inputs/ref.v --findings $$work/inputs/findings.txt -f $(RTL_FILES); \
	$(if $(5),$(PYTHON) flow/remove_ports.py $(3) --top fyne_eq $(foreach port,$(5),--port $(port)) -o $$work/inputs/net.v, \
		cp $(3) $$work/inputs/net.v); \
	cp -r $(4) $$work/inputs/stages; \
	{ echo "input_paths:"; \
	  echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"; \
	  echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'fyne_eq'"; \
	  echo "verilog_design2_top: 'fyne_eq'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['mclk', 'hclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; } > $$work/job.yaml; \
	cd $$work && eqcheck --config job.yaml
endef

# The stitched netlist against the synthesized one, register by register, with the scan outputs
# taken off both and the spare flops off the stitched copy. BAD set to --bad also breaks one gate of
# that copy, and the job must then end NOT-EQUIVALENT. BAD reaches the shell once, ahead of the change
# to the work folder, since it may hold a command on paths relative to the checkout:
# $(call stitched_equivalence,WORK,SYNTH_NETLIST,STITCHED_NETLIST,BAD).
define stitched_equivalence
	@set -e; rm -rf $(1); mkdir -p $(1)/inputs; work=$$(readlink -f $(1)); \
	$(PYTHON) flow/remove_ports.py $(2) --top fyne_eq --port scan_out -o $$work/inputs/golden.v; \
	$(PYTHON) flow/remove_ports.py $(3) --top fyne_eq --port scan_out -o $$work/stitched.v; \
	$(PYTHON) flow/remove_spare_flops.py $$work/stitched.v $(4) -o $$work/inputs/net.v; \
	rm $$work/stitched.v; \
	{ echo "input_paths: ['inputs/golden.v', 'inputs/net.v']"; \
	  echo "verilog_design1_top: 'fyne_eq'"; \
	  echo "verilog_design2_top: 'fyne_eq'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "clock: ['mclk', 'hclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 600"; } > $$work/job.yaml; \
	cd $$work && status=0 && eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -v "search is at work" run.log | tail -3; \
	if [ -n "$(if $(strip $(4)),bad)" ]; then \
		if [ $$status -eq 1 ]; then echo "STITCHED EQUIVALENCE BAD CASE PASS: the broken gate is found"; \
		else echo "STITCHED EQUIVALENCE BAD CASE FAIL: exit $$status, not 1"; exit 1; fi; \
	else exit $$status; fi
endef

# The synthesized netlist: $(call equivalence,FOLDER,LANES).
equivalence = $(call equivalence_check,$(1)/equivalence,$(2),$(1)/fyne_eq.v,$(1)/stages,)
comma := ,

# SIMULATION
# Poppy compiles and runs a testbench in one call: $(call simulate,FILELIST,TOP,SEED).
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# A gate-level netlist with the kit's cell models, without their timing, from unknown state, and
# from the random start state {start}, drawn for every register and memory word of fyne_eq.
simulate_netlist = poppy sim -f {list} --top {top} --seed 1 -nospecify --threads 1
simulate_netlist_random = $(simulate_netlist) --two-state=random:{start} --two-state-module fyne_eq

# VERSIONS
.PHONY: tool-versions tools-check
tools-check: tool-versions

tool-versions:
	@gatesyn --version
	@laypnr -version
	@eqcheck --version
	@poppy --version
