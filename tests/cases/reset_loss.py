# The state[0] flop of the AHB-Lite slave loses its reset. Its input logic is copied for it
# alone with every copy of the fabric reset held inactive, so it keeps its function and every
# other flop keeps its reset. The slave's output flops are not taken, because the idle state
# writes them in every cycle and a lost reset there is not seen at the pins.
# Usage: reset_loss.py NETLIST FAULTY_NETLIST
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "flow"))
from netlist import OUTPUT_PINS, Netlist

TARGET = "u_ahb.state[0]$"
RESET_FLOP = "u_reset.u_fab.stage2_n$"  # its QN is the fabric reset, active high

netlist = Netlist(sys.argv[1])
(target,) = [name for name in netlist.find(TARGET) if netlist.cells[name].startswith("SDFH")]
(reset_flop,) = [name for name in netlist.find(RESET_FLOP) if netlist.cells[name].startswith("DFF")]

# COPIES OF THE RESET
# The value of each net while the reset is asserted, through buffers and inverters.
asserted = {netlist.pins[reset_flop]["QN"]: 1}
queue = list(asserted)
while queue:
    net = queue.pop()
    for name, pin in netlist.loads.get(net, []):
        cell = netlist.cells[name]
        if pin == "A" and cell.startswith(("BUF", "HB", "INV", "CKINV")):
            value = asserted[net] ^ cell.startswith(("INV", "CKINV"))
            output = netlist.pins[name]["Y"]
            if output not in asserted:
                asserted[output] = value
                queue.append(output)

# INPUT LOGIC OF THE TARGET
copies = {}
tied = []


def copy_net(net):
    if net in asserted:
        tied.append(net)
        return f"1'b{1 - asserted[net]}"
    net, driver = netlist.driver(net)
    if driver is None:
        return net
    name, pin = driver
    cell = netlist.cells[name]
    if cell.startswith(("SDFH", "DFF", "ICG", "fake", "TIE")):
        return net
    if name not in copies:
        number = len(copies)
        copies[name] = None
        if number > 5000:
            sys.exit("reset_loss: the input logic of the target is larger than expected")
        outputs = {}
        inputs = {}
        for gate_pin, source in netlist.pins[name].items():
            if gate_pin in OUTPUT_PINS:
                outputs[gate_pin] = f"reset_loss_{number}_{gate_pin}"
            else:
                inputs[gate_pin] = copy_net(source)
        copies[name] = (cell, f"reset_loss_{number}", inputs, outputs)
    return copies[name][3][pin]


def connect(net):
    return net + " " if net.startswith("\\") else net


new_input = copy_net(netlist.pins[target]["D"])
if not tied:
    sys.exit(f"reset_loss: no copy of the fabric reset reaches {target}")

# FAULTY NETLIST
text = netlist.text
start = text.index(f" {target} ")
end = text.index(";", start)
block = re.sub(r"\.D\([^)]*\)", f".D({connect(new_input)})", text[start:end], count=1)
lines = []
for cell, copy_name, inputs, outputs in copies.values():
    lines += [f" wire {net};" for net in outputs.values()]
    connections = ", ".join(f".{pin}({connect(net)})" for pin, net in {**inputs, **outputs}.items())
    lines.append(f" {cell} {copy_name} ({connections});")
tail = text.rindex("endmodule")
faulty = text[:start] + block + text[end:tail] + "\n".join(lines) + "\n" + text[tail:]
pathlib.Path(sys.argv[2]).write_text(faulty)
print(f"reset_loss: {target} takes a copy of {len(copies)} gates, with {len(tied)} reset inputs held inactive")
