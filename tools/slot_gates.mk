# Slot and MERGE1 gates held open or shut in copies of the RTL, run on Poppy

SLOT_GATES_BUILD ?= $(or $(BUILD),build)/slot_gates
SLOT_GATES_CELLS ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)/verilog/stdcell
SLOT_GATES_SIM = poppy sim --top laoag_sidx_tb --seed 1 --threads 4 --build-threads 4
