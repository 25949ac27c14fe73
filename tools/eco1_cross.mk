# Both directions of the ECO 1 bench patch, run on Poppy

# An include must not take over the default goal of the Makefile that reads it.
eco1_cross_default_goal := $(.DEFAULT_GOAL)

ECO1_CROSS_BUILD ?= $(or $(BUILD),build)/eco1_cross
ECO1_CROSS_CELLS ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)/verilog/stdcell
ECO1_CROSS_SIM = poppy sim --top laoag_sidx_tb --seed 1 --threads 4 --build-threads 4
ECO1_CROSS_ENV = ECO1_CROSS_SIM="$(ECO1_CROSS_SIM)" ECO1_CROSS_CELLS=$(ECO1_CROSS_CELLS)

.PHONY: eco1-cross eco1-cross-bad

# The locked bench on the patched RTL fails only where the function changed, and the patched
# bench on the 1.2 RTL fails at every new and changed check.
eco1-cross: eco1-src
	$(ECO1_CROSS_ENV) ECO1_CROSS_BUILD=$(ECO1_CROSS_BUILD) tests/cases/eco1_cross/run.sh

# The locked bench on the 1.2 RTL fails nothing, and direction A must report that.
eco1-cross-bad: eco1-src
	@mkdir -p $(ECO1_CROSS_BUILD)
	@$(ECO1_CROSS_ENV) ECO1_CROSS_BUILD=$(ECO1_CROSS_BUILD)/bad ECO1_CROSS_DIRECTIONS=A ECO1_CROSS_A_RTL=rtl \
	  tests/cases/eco1_cross/run.sh > $(ECO1_CROSS_BUILD)/bad.log 2>&1; status=$$?; cat $(ECO1_CROSS_BUILD)/bad.log; \
	if [ $$status -eq 1 ] && grep -q "^eco1_cross A: FAIL, no check failed" $(ECO1_CROSS_BUILD)/bad.log; then \
	  echo "eco1-cross-bad: PASS, direction A fails on the 1.2 RTL"; \
	else echo "eco1-cross-bad: FAIL, direction A gave exit $$status on the 1.2 RTL"; exit 1; fi

.DEFAULT_GOAL := $(eco1_cross_default_goal)
