# Four-state reset check on the simulator, and the SLVT share

# An include must not take over the default goal of the Makefile that reads it.
xcheck_default_goal := $(.DEFAULT_GOAL)

XCHECK_BUILD ?= build/xcheck
XCHECK_CELLS ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)/verilog/stdcell
XCHECK_NETLIST ?= $(NETLIST)
XCHECK_SIM = poppy sim --top reset_x_tb --seed 1 --threads 2 --build-threads 2
XCHECK_RUN = python3 tests/xcheck/run.py

SLVT_INPUT ?= $(or $(NETLIST),build/synth/laoag_sidx.v)

.PHONY: xcheck-rtl xcheck-netlist xcheck-bad slvt slvt-bad

xcheck-rtl:
	$(XCHECK_RUN) rtl $(XCHECK_BUILD)/rtl --cells $(XCHECK_CELLS) -- $(XCHECK_SIM)

# The netlist starts from X with timing off, so only the cells' logic is simulated.
xcheck-netlist:
	$(XCHECK_RUN) netlist $(XCHECK_BUILD)/netlist --cells $(XCHECK_CELLS) --netlist "$(XCHECK_NETLIST)" \
	  -- $(XCHECK_SIM) -nospecify

xcheck-bad:
	$(XCHECK_RUN) fault $(XCHECK_BUILD)/fault --cells $(XCHECK_CELLS) -- $(XCHECK_SIM)

# The share at synthesis, and in the routed netlist after repair, hold buffers and the tree
SLVT_FINAL ?= $(LAYOUT_DIR)/final.v

slvt:
	python3 scripts/slvt_share.py $(SLVT_INPUT)
	python3 scripts/slvt_share.py $(SLVT_FINAL)

slvt-bad:
	tests/cases/slvt_share/run.sh

.DEFAULT_GOAL := $(xcheck_default_goal)
