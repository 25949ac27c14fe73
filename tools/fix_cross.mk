# Bench checks of the STATUS and table read fixes on both grades, run on Poppy

# An include must not take over the default goal of the Makefile that reads it.
fix_cross_default_goal := $(.DEFAULT_GOAL)

FIX_CROSS_BUILD ?= $(or $(BUILD),build)/fix_cross
FIX_CROSS_CELLS ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)/verilog/stdcell
FIX_CROSS_SIM = poppy sim --top laoag_sidx_tb --seed 1 --threads 4 --build-threads 4
FIX_CROSS_ENV = FIX_CROSS_SIM="$(FIX_CROSS_SIM)" FIX_CROSS_CELLS=$(FIX_CROSS_CELLS)

.PHONY: fix-cross

# The patched bench fails on the unfixed RTL of each grade at its new checks alone, and passes on
# the fixed RTL.
fix-cross: eco1-src eco2-src g1450-src g1600-src
	$(FIX_CROSS_ENV) FIX_CROSS_BUILD=$(FIX_CROSS_BUILD) tests/cases/fix_cross/run.sh

.DEFAULT_GOAL := $(fix_cross_default_goal)
