# Both directions of the ECO 2 bench patch, run on Poppy

# An include must not take over the default goal of the Makefile that reads it.
eco2_cross_default_goal := $(.DEFAULT_GOAL)

ECO2_CROSS_BUILD ?= $(or $(BUILD),build)/eco2_cross
ECO2_CROSS_CELLS ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)/verilog/stdcell
ECO2_CROSS_SIM = poppy sim --top laoag_sidx_tb --seed 1 --threads 4 --build-threads 4
ECO2_CROSS_ENV = ECO2_CROSS_SIM="$(ECO2_CROSS_SIM)" ECO2_CROSS_CELLS=$(ECO2_CROSS_CELLS)

.PHONY: eco2-cross eco2-cross-bad

# The version 2 bench on the ECO 2 RTL fails only where a TTL of 0 or 1 appears and at the ID, and the
# ECO 2 bench on the version 2 RTL fails at every new and changed check.
eco2-cross: eco1-src eco2-src
	$(ECO2_CROSS_ENV) ECO2_CROSS_BUILD=$(ECO2_CROSS_BUILD) tests/cases/eco2_cross/run.sh

# The version 2 bench on the version 2 RTL fails nothing, and direction A must report that.
eco2-cross-bad: eco1-src eco2-src
	@mkdir -p $(ECO2_CROSS_BUILD)
	@$(ECO2_CROSS_ENV) ECO2_CROSS_BUILD=$(ECO2_CROSS_BUILD)/bad ECO2_CROSS_DIRECTIONS=A ECO2_CROSS_A_RTL=build/eco1/src/rtl \
	  tests/cases/eco2_cross/run.sh > $(ECO2_CROSS_BUILD)/bad.log 2>&1; status=$$?; cat $(ECO2_CROSS_BUILD)/bad.log; \
	if [ $$status -eq 1 ] && grep -q "^eco2_cross A: FAIL, no check failed" $(ECO2_CROSS_BUILD)/bad.log; then \
	  echo "eco2-cross-bad: PASS, direction A fails on the version 2 RTL"; \
	else echo "eco2-cross-bad: FAIL, direction A gave exit $$status on the version 2 RTL"; exit 1; fi

.DEFAULT_GOAL := $(eco2_cross_default_goal)
