# Miter read with every library clock gate turned into a load enable on the flops that it clocks
import os

from pyosys import libyosys as ys

sources = os.environ["CONTEXT_SOURCES"].split()
output = os.environ["CONTEXT_RTLIL"]

design = ys.Design()
ys.run_pass("read_slang --top context_equiv " + " ".join(sources), design)
ys.run_pass("hierarchy -top context_equiv", design)
ys.run_pass("proc", design)
ys.run_pass("opt_clean", design)
top = design.top_module()


def bit_name(signal):
    bit = signal.to_sigbit_vector()[0]
    if bit.wire is None:
        return "constant"
    return f"{bit.wire.name.str()}[{bit.offset}]"


def port(cell, name):
    return cell.getPort(ys.IdString("\\" + name))


# gates by their gated clock
gates = {}
for name, cell in list(top.cells_.items()):
    if cell.type.str() == "\\ICGx1_ASAP7_75t_R":
        gates[bit_name(port(cell, "GCLK"))] = cell
if not gates:
    ys.log_error("no clock gate found\n")

# Each flop on a gated clock moves to the gate's clock input and loads when the gate would open,
# which for a latch-based gate is ENA or SE at the rising edge.
moved = {}
for name, cell in list(top.cells_.items()):
    if not cell.is_builtin_ff():
        continue
    clock = bit_name(port(cell, "CLK"))
    if clock not in gates:
        continue
    if cell.type.str() != "$dff" or not cell.getParam(ys.IdString("\\CLK_POLARITY")).as_bool():
        ys.log_error(f"{name.str()} is on a gated clock but is no rising-edge $dff\n")
    gate = gates[clock]
    if clock not in moved:
        enable = top.addWire(ys.IdString(gate.name.str() + "_load"), 1)
        top.addOr(ys.IdString(gate.name.str() + "_load_or"), port(gate, "ENA"), port(gate, "SE"),
                  ys.SigSpec(enable))
        moved[clock] = [enable, 0]
    top.addDffe(ys.IdString(name.str() + "_load"), port(gate, "CLK"), ys.SigSpec(moved[clock][0]),
                port(cell, "D"), port(cell, "Q"))
    moved[clock][1] += cell.getParam(ys.IdString("\\WIDTH")).as_int()
    top.remove(cell)

for clock, gate in gates.items():
    if clock not in moved:
        ys.log_error(f"gate {gate.name.str()} clocks no flop\n")
    top.remove(gate)

# Nothing may still read a gated clock, and every flop must be on clk.
for name, cell in top.cells_.items():
    for pin, signal in cell.connections().items():
        for bit in signal.to_sigbit_vector():
            if bit.wire is not None and f"{bit.wire.name.str()}[{bit.offset}]" in gates:
                ys.log_error(f"{name.str()} pin {pin.str()} still reads a gated clock\n")
    if cell.is_builtin_ff() and bit_name(port(cell, "CLK")) != "\\clk[0]":
        ys.log_error(f"{name.str()} is clocked by {bit_name(port(cell, 'CLK'))}, not clk\n")

flops = sum(count for enable, count in moved.values())
ys.log(f"gates_as_enables: {len(gates)} clock gates turned into load enables of {flops} flops\n")
ys.run_pass("opt_clean", design)
ys.run_pass(f"write_rtlil {output}", design)
