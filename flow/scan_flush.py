import sys

from netlist import Netlist

CHAINS = 17

netlist = Netlist(sys.argv[1])
plusargs = open(sys.argv[2], "w")

# TRACE
# The scan flop has only QN, so every flop inverts, and so does every inverter on the way.
faults = []
on_chain = {}
for chain in range(CHAINS):
    net = f"scan_out[{chain}]"
    length = 0
    inversions = 0
    while True:
        net, driver = netlist.driver(net)
        if driver is None:
            if net != f"scan_in[{chain}]":
                faults.append(f"chain {chain} starts at {net}, not at scan_in[{chain}]")
            break
        name, pin = driver
        cell = netlist.cells[name]
        if cell.startswith("SDFH") and pin == "QN":
            if name in on_chain:
                faults.append(f"chain {chain} passes {name} of chain {on_chain[name]}")
                break
            on_chain[name] = chain
            length += 1
            inversions += 1
            net = netlist.pins[name]["SI"]
        elif cell.startswith(("BUF", "HB")):
            net = netlist.pins[name]["A"]
        elif cell.startswith(("INV", "CKINV")):
            inversions += 1
            net = netlist.pins[name]["A"]
        else:
            faults.append(f"chain {chain} passes {cell} {name}")
            break
    print(f"chain {chain:2d}: {length} flops, {'inverting' if inversions % 2 else 'not inverting'}")
    plusargs.write(f"+length_{chain}={length}\n+invert_{chain}={inversions % 2}\n")

# EVERY SCAN FLOP ON ONE CHAIN
scan_flops = [name for name, cell in netlist.cells.items() if cell.startswith("SDFH")]
off_chain = [name for name in scan_flops if name not in on_chain]
if off_chain:
    faults.append(f"{len(off_chain)} scan flops on no chain, such as {off_chain[0]}")
print(f"{len(on_chain)} of {len(scan_flops)} scan flops on the chains")

for fault in faults:
    print("FAIL " + fault)
sys.exit(1 if faults else 0)
