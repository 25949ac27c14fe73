# No-table latency checks against a delayed copy of the RTL, run on Poppy

# An include must not take over the default goal of the Makefile that reads it.
latency_bad_default_goal := $(.DEFAULT_GOAL)

LATENCY_BAD_BUILD ?= $(or $(BUILD),build)/latency_bad
LATENCY_BAD_CELLS ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)/verilog/stdcell
LATENCY_BAD_SIM = poppy sim --top laoag_sidx_tb --seed 1 --threads 4 --build-threads 4
LATENCY_BAD_DELAY ?= yes

.PHONY: latency-bad

# Both benches on copies of the 1.2 and 1.3 RTL in which a descriptor that reads no table waits
# 4 cycles longer; LATENCY_BAD_DELAY=no runs the same on undelayed copies, which must fail.
latency-bad: eco1-src
	LATENCY_BAD_SIM="$(LATENCY_BAD_SIM)" LATENCY_BAD_CELLS=$(LATENCY_BAD_CELLS) LATENCY_BAD_BUILD=$(LATENCY_BAD_BUILD) \
	  LATENCY_BAD_DELAY=$(LATENCY_BAD_DELAY) tests/cases/latency_bad/run.sh

.DEFAULT_GOAL := $(latency_bad_default_goal)
