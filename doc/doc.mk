# Integration guide: the tables of doc/integration.rst, generated from a built
# and signed-off block

INTEGRATION_BUILD   ?= $(BUILD_DIR)
INTEGRATION_SIGNOFF ?= build/signoff/$(DESIGN)
INTEGRATION_WORK    ?= build/integration
INTEGRATION_RUN     ?=
INTEGRATION_COMMIT  ?=

.PHONY: integration_tables test_integration_tables
integration_tables:
	@test -n "$(INTEGRATION_RUN)" && test -n "$(INTEGRATION_COMMIT)" || \
	  { echo "integration_tables: name the run and commit of the build in INTEGRATION_RUN and INTEGRATION_COMMIT"; exit 1; }
	python3 doc/integration/tables.py --build $(INTEGRATION_BUILD) --signoff $(INTEGRATION_SIGNOFF) \
	  --work $(INTEGRATION_WORK) --run $(INTEGRATION_RUN) --commit $(INTEGRATION_COMMIT) \
	  --chain-reports $(REPORTS)

# The generator must stop on a truncated abstract, a missing parasitics file and
# shift-mode constraints in the functional mode
test_integration_tables:
	tests/integration_tables/bad_inputs.sh $(INTEGRATION_BUILD) $(INTEGRATION_SIGNOFF) $(INTEGRATION_WORK)/bad_inputs

# SRAM power by pin class, from a sign-off run's power check
SRAM_POWER_RELEASE ?=
.PHONY: sram_power test_sram_power
sram_power:
	@test -n "$(INTEGRATION_RUN)" && test -n "$(SRAM_POWER_RELEASE)" || \
	  { echo "sram_power: name the run in INTEGRATION_RUN and the release in SRAM_POWER_RELEASE"; exit 1; }
	python3 doc/power/sram_power.py --power $(INTEGRATION_SIGNOFF)/power --report $(INTEGRATION_SIGNOFF)/report.json \
	  --netlist $(INTEGRATION_BUILD)/final/$(DESIGN).v --limits signoff/$(DESIGN).limits.toml --run "$(INTEGRATION_RUN)" \
	  --out doc/power/sram_pins_$(SRAM_POWER_RELEASE).rst
test_sram_power:
	tests/sram_power/bad_inputs.sh $(BUILD_DIR)/checks/sram_power_test $(INTEGRATION_SIGNOFF) $(FINAL)/$(DESIGN).v
