# The project's own checks of the targets that sign-off does not measure

CHECKS      := $(BUILD_DIR)/checks
CHECK_VIEW  := XDG_RUNTIME_DIR=$(abspath $(BUILD_DIR))/xdg openroad -no_splash -exit
FINAL_DEF   := $(FINAL)/$(DESIGN).def
FINAL_SPEF  := $(VIEWS)/$(DESIGN).spef
FINAL_NET   := $(FINAL)/$(DESIGN).v
CHAIN_REPORT := $(REPORTS)/6_cts_scan_chains.txt

.PHONY: own_checks check_slvt test_slvt_check check_clock_tree test_clock_tree_check bus_table test_bus_table \
        scan_flush test_scan_flush

own_checks: check_routed_floorplan check_slvt check_clock_tree check_hold_buffers check_sram_hold bus_table scan_flush xcheck

# Floorplan and scan targets on the routed layout, chains as stitched after the tree
.PHONY: check_routed_floorplan
check_routed_floorplan: $(FINAL_DEF)
	$(MAKE) check_floorplan PLACED_DEF=$(FINAL_DEF)

# SLVT share of the routed cells
check_slvt: $(FINAL_DEF)
	@mkdir -p $(CHECKS)
	CHECK_DEF=$< $(CHECK_VIEW) checks/slvt_share.tcl > $(CHECKS)/slvt.log 2>&1; status=$$?; tail -3 $(CHECKS)/slvt.log; exit $$status
test_slvt_check: $(PLACED_DEF)
	tests/checks/slvt_over_limit.sh $< $(CHECKS)/slvt_test

# Clock insertion delay and skew, on the routed design with its parasitics
check_clock_tree: $(FINAL_DEF) $(FINAL_SPEF)
	@mkdir -p $(CHECKS)
	CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) $(CHECK_VIEW) checks/clock_tree.tcl > $(CHECKS)/clock_tree.log 2>&1; \
	  status=$$?; tail -12 $(CHECKS)/clock_tree.log; exit $$status
test_clock_tree_check: $(FINAL_DEF)
	tests/checks/clock_tree_faults.sh $< $(CHECKS)/clock_tree_test

# Hold buffers by class, against the goal of release 1.3
HOLD_BUFFER_GOAL := 2500
.PHONY: check_hold_buffers test_hold_buffers_check check_sram_hold
check_hold_buffers: $(REPORTS)/9_hold_buffers.txt
	python3 checks/hold_buffers.py $< $(HOLD_BUFFER_GOAL)
test_hold_buffers_check: $(REPORTS)/9_hold_buffers.txt
	tests/checks/hold_buffers_faults.sh $< $(CHECKS)/hold_buffers_test

# Hold at every SRAM input at FF by sign-off, at least the 6 ps aim, beside the
# flow's reading
SRAM_HOLD_SIGNOFF ?= build/signoff/$(DESIGN)/timing/func/FF/sta.tsv
check_sram_hold: $(REPORTS)/9_sram_hold.txt
	python3 checks/hold_compare.py $< $(SRAM_HOLD_SIGNOFF) 30 6

# Bus table, from the routed design
bus_table: $(FINAL_DEF) $(FINAL_SPEF)
	@mkdir -p $(CHECKS)
	CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) CHECK_TABLE=$(REPORTS)/bus_table.rst \
	  $(CHECK_VIEW) checks/bus_table.tcl > $(CHECKS)/bus_table.log 2>&1; status=$$?; tail -14 $(CHECKS)/bus_table.log; exit $$status
test_bus_table: $(FINAL_DEF)
	tests/checks/bus_table_faults.sh $< "" $(CHECKS)/bus_table_test

# Scan flush through every chain of the routed netlist
scan_flush: $(FINAL_NET) $(CHAIN_REPORT)
	tests/scan/run_flush.sh $(FINAL_NET) $(CHAIN_REPORT) $(CHECKS)/scan_flush
test_scan_flush: $(RESULTS)/4_scan.v $(REPORTS)/4_scan_chains.txt
	tests/scan/broken_chain.py $(RESULTS)/4_scan.v $(REPORTS)/4_scan_chains.txt $(CHECKS)/broken_chain

# Latency bench with probes bound to the named signals
.PHONY: latency
latency:
	LATENCY_BUILD=$(BUILD_DIR)/latency THREADS=4 tests/latency/run.sh

# Spare check on the base's final database, and on a swapped and a used spare
.PHONY: test_spares_check
test_spares_check: $(RESULTS)/9_final.odb
	@mkdir -p $(CHECKS)
	SPARES_DB=$< SPARES_TEST_DIR=$(CHECKS)/spares_test $(call run_layout_test,tests/spares/broken_spare.tcl,$(CHECKS)/spares_test.log)

# Setup at every endpoint on global-route estimates or an extraction, beside
# sign-off's at SS,
# from which the flow's setup margin follows (doc/flow.rst, section Clock tree)
SETUP_DB     ?= $(RESULTS)/7_route_global.odb
SETUP_SIGNOFF ?= build/signoff/$(DESIGN)/timing/func/SS/sta.tsv
SETUP_SPEF   ?=
.PHONY: setup_compare
setup_compare:
	@mkdir -p $(CHECKS)
	SETUP_DB=$(SETUP_DB) SETUP_SPEF=$(SETUP_SPEF) SETUP_TABLE=$(CHECKS)/setup_endpoints.tsv \
	  $(call run_layout_check,checks/setup_endpoints.tcl,$(CHECKS)/setup_endpoints.log)
	@grep '^setup_endpoints' $(CHECKS)/setup_endpoints.log
	python3 checks/setup_compare.py $(CHECKS)/setup_endpoints.tsv $(SETUP_SIGNOFF)
