# Metal-only ECO: the ECO'd layout against the base it was made from

ECO_PYTHON  ?= $(or $(PYTHON_EXE),python3)
ECO_DEF     ?= $(FINAL)/$(DESIGN).def
ECO_GDS     ?= $(FINAL)/$(DESIGN).gds
ECO_REPORT  ?= $(BUILD_DIR)/checks/eco_compare.rpt

.PHONY: eco_compare test_eco_compare

eco_compare:
	@test -n "$(BASE_DEF)" -a -n "$(BASE_GDS)" -a -n "$(ECO_NETS)" \
	  || { echo "eco_compare: give BASE_DEF, BASE_GDS and ECO_NETS"; exit 2; }
	$(ECO_PYTHON) checks/eco_compare.py --base-def $(BASE_DEF) --base-gds $(BASE_GDS) \
	  --eco-def $(ECO_DEF) --eco-gds $(ECO_GDS) --nets $(ECO_NETS) --report $(ECO_REPORT) \
	  --technology $(KLAYOUT_TECH)

# Broken copies of a layout, by default the current build's
test_eco_compare:
	PYTHON_EXE=$(ECO_PYTHON) tests/eco_compare/run.sh $(or $(BASE_DEF),$(FINAL)/$(DESIGN).def) \
	  $(or $(BASE_GDS),$(FINAL)/$(DESIGN).gds) $(BUILD_DIR)/checks/eco_compare_test $(KLAYOUT_TECH)
