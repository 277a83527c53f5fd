# Simulator invocations of the project's own checks, included by the Makefile
# Four-state runs use poppy.

SIM_BUILD   := $(BUILD_DIR)/sim
XCHECK_TB   := tests/xcheck/fmbconv_xcheck_tb.sv
SIM_MODELS  := $(sort $(wildcard sim/models/*.v))

# Four-state check after reset
# The second run holds no reset and must fail, which shows the check can fail.
.PHONY: xcheck
xcheck:
	@mkdir -p $(SIM_BUILD)
	printf '%s\n' $(abspath $(RTL_FILES) $(SIM_MODELS) $(XCHECK_TB)) > $(SIM_BUILD)/xcheck.f
	poppy sim -f $(SIM_BUILD)/xcheck.f --top fmbconv_xcheck_tb --seed 1 > $(SIM_BUILD)/xcheck.log 2>&1 \
	  || { tail -20 $(SIM_BUILD)/xcheck.log; exit 1; }
	grep -q '^XCHECK PASS' $(SIM_BUILD)/xcheck.log
	if poppy sim -f $(SIM_BUILD)/xcheck.f --top fmbconv_xcheck_tb --seed 1 +skip_reset \
	  > $(SIM_BUILD)/xcheck_no_reset.log 2>&1; then \
	  echo "four-state check passed without a reset"; exit 1; fi
	grep -q 'unknown control outputs' $(SIM_BUILD)/xcheck_no_reset.log
	@echo "xcheck: known after reset; unknown without one, as expected"

# Testbench at EXPAND_COLUMNS = 5, from a top that sets the parameter by defparam
BENCH_C5_SIMULATOR := poppy sim --top fmbconv_c5_tb --timescale 1ns/1ps --threads 4 --seed 1
export BENCH_C5_SIMULATOR

.PHONY: bench_c5
bench_c5:
	C5_BUILD=$(SIM_BUILD)/c5 tests/c5/run.sh
