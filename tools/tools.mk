# Tool invocations of the flow, included by the Makefile
# Synthesis: gatesyn. Layout: laypnr. Equivalence: eqcheck.

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_NAMES  := tools/register_names.py
# The layout tool's own options and steps, which the flow's scripts call
# where they are defined
export LAYOUT_HOOKS := tools/layout_hooks.tcl
STAGE_TIMER  := /usr/bin/time -f 'stage %C: %e s elapsed, %M KiB peak'
# Layout stages run on the last THREADS cores, so that they share no core with
# other jobs on the machine.
PIN_CPUS     ?= $(shell n=$$(nproc); t=$(THREADS); [ $$n -gt $$t ] || t=$$n; echo $$((n - t))-$$((n - 1)))

# Synthesis
define run_synth
	@mkdir -p $(LOGS) $(RESULTS) $(REPORTS)
	rm -rf $(RESULTS)/stages
	DONT_USE_CELLS='$(SYNTH_DONT_USE)' $(STAGE_TIMER) -o $(LOGS)/1_synth.time \
	  gatesyn --run-record $(LOGS)/1_synth.record.json $(SYNTH_SCRIPT) > $(LOGS)/1_synth.log 2>&1 \
	  || { tail -30 $(LOGS)/1_synth.log; exit 1; }
	@grep -h 'FLOW-040\|FLOW-041\|FLOW-042\|PROOF-001' $(LOGS)/1_synth.log | tee $(REPORTS)/synth_excerpt.txt
	@cat $(LOGS)/1_synth.time
	REGISTER_NAMES=$(RESULTS)/1_synth_rtl_names.tsv DONT_USE_CELLS='$(SYNTH_DONT_USE)' $(STAGE_TIMER) \
	  -o $(LOGS)/1_synth_names.time gatesyn $(SYNTH_SCRIPT) > $(LOGS)/1_synth_names.log 2>&1 \
	  || { tail -30 $(LOGS)/1_synth_names.log; exit 1; }
	python3 $(SYNTH_NAMES) $(RESULTS)/1_synth_registers.tsv $(RESULTS)/1_synth_rtl_names.tsv \
	  $(RESULTS)/1_synth.v $(RESULTS)/stages/ladder.txt > $(LOGS)/1_synth_rename.log
	@cat $(LOGS)/1_synth_rename.log | tee -a $(REPORTS)/synth_excerpt.txt
	@cat $(LOGS)/1_synth_names.time
endef

# Layout stage $(1), from flow/$(1).tcl
define run_layout
	@mkdir -p $(LOGS) $(RESULTS) $(REPORTS)
	$(STAGE_TIMER) -o $(LOGS)/$(1).time taskset -c $(PIN_CPUS) \
	  laypnr -threads $(THREADS) -no_splash -exit -log $(LOGS)/$(1).log flow/$(1).tcl > /dev/null 2>&1 \
	  || { tail -30 $(LOGS)/$(1).log; exit 1; }
	@cat $(LOGS)/$(1).time
endef

# A test script $(1) of the layout's own checks, with its log in $(2)
define run_layout_test
	laypnr -threads 1 -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 || { tail -20 $(2); exit 1; }
	@grep -h 'as expected\|PASS' $(2)
endef

# A script $(1) of the own checks that reads a stage database, with its log in $(2)
define run_layout_check
	laypnr -threads 4 -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 || { tail -20 $(2); exit 1; }
endef

# Timing view of corner $(1) in mode $(2), in a session of its own, from the
# constraints without their driving cells
define run_view_corner
	grep -v '^ *set_driving_cell' $(SDC_FILE) > $(VIEWS)/model_$(2)_$(1).sdc
	VIEW_CORNER=$(1) VIEW_MODE=$(2) SDC_FILE=$(VIEWS)/model_$(2)_$(1).sdc $(STAGE_TIMER) -o $(LOGS)/views_$(2)_$(1).time \
	  taskset -c $(PIN_CPUS) laypnr -threads $(THREADS) -no_splash -exit -log $(LOGS)/views_$(2)_$(1).log \
	  flow/views_corner.tcl > /dev/null 2>&1 || { tail -30 $(LOGS)/views_$(2)_$(1).log; exit 1; }
	@cat $(LOGS)/views_$(2)_$(1).time
endef

# GDS of DEF $(1) into $(2)
# KLayout finds the LEFs of the technology file relative to the DEF, so the
# merge runs in the DEF's folder; from elsewhere the vias are lost with only
# a warning.
define run_gds_merge
	cd $(dir $(1)) && $(STAGE_TIMER) -o $(abspath $(LOGS))/gds.time klayout -zz \
	  -rd tech_file=$(KLAYOUT_TECH) -rd def_file=$(notdir $(1)) -rd out_file=$(abspath $(2)) \
	  -rd lef_files='$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)' -rd cell_gds='$(CELL_GDS)' \
	  -r $(abspath flow/finish_gds.py) > $(abspath $(LOGS))/gds.log 2>&1 \
	  || { tail -30 $(abspath $(LOGS))/gds.log; exit 1; }
	@cat $(LOGS)/gds.time
endef

# Equivalence of netlist $(1) with the RTL, in folder $(2) of the build folder
# The checker refuses symbolic links and inputs in its own folder, so it runs
# in the resolved build folder with its inputs one level down. Scan outputs go
# from both sides and scan_en is held at 0; with two clocks the glitch and
# crossing rule is off. Both resets are held for four cycles, which covers
# their synchronizers, and registers without a reset (the datapath storage)
# may power up to any value. With $(3), the register record of the synthesis
# that built the netlist, the job's copies of the netlist and of the stage
# ladder name the renamed registers by element again, as the reference does,
# and the spare flops that the change took (list $(4), if given) by the
# registers they hold (tools/equivalence_names.py); only names change.
EQUIV_ROOT = $(abspath $(realpath $(BUILD_DIR)))
define run_equivalence
	rm -rf $(EQUIV_ROOT)/$(2) && mkdir -p $(EQUIV_ROOT)/$(2)/inputs
	gatesyn ref --top $(DESIGN) $(foreach lib,$(LIB_FILES) $(MACRO_LIB_FILES),--lib $(lib)) \
	  --remove-port scan_out --findings $(EQUIV_ROOT)/$(2)/inputs/findings.txt \
	  -o $(EQUIV_ROOT)/$(2)/inputs/reference.v $(RTL_FILES) > $(LOGS)/$(2)_ref.log 2>&1 \
	  || { tail -20 $(LOGS)/$(2)_ref.log; exit 1; }
	tools/remove_port.py $(1) $(DESIGN) scan_out $(EQUIV_ROOT)/$(2)/inputs/netlist.v
	cp -r $(RESULTS)/stages $(EQUIV_ROOT)/$(2)/inputs/stages
	$(if $(3),python3 tools/equivalence_names.py $(3) $(RESULTS)/stages/ladder.txt \
	  $(EQUIV_ROOT)/$(2)/inputs/netlist.v $(EQUIV_ROOT)/$(2)/inputs/netlist.v $(EQUIV_ROOT)/$(2)/inputs/stages/ladder.txt $(4))
	@{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: $(DESIGN)"; \
	  echo "verilog_design2_top: $(DESIGN)"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(LIB_FILES) $(MACRO_LIB_FILES)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, rclk]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_n: 0, rrst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "unset_registers: chosen_after_reset"; \
	  echo "control_rule: off"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: equivalence.json"; \
	  echo "log_file: equivalence.log"; } > $(EQUIV_ROOT)/$(2)/job.yaml
	cd $(EQUIV_ROOT)/$(2) && $(STAGE_TIMER) -o equivalence.time eqcheck --config job.yaml > equivalence.out 2>&1; \
	  status=$$?; tail -5 equivalence.out; cat equivalence.time; exit $$status
endef
comma := ,
empty :=
space := $(empty) $(empty)
