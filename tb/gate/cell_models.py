import pathlib
import re
import sys

netlist, kit, output = sys.argv[1:4]
local_models = sys.argv[4:]

# CELLS OF THE NETLIST
text = pathlib.Path(netlist).read_text()
cells = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s+\S+\s*\(", text, re.M))

# MODELS GIVEN BESIDE THE KIT
defined = set()
for path in local_models:
    defined |= set(re.findall(r"^\s*module\s+(\w+)", pathlib.Path(path).read_text(), re.M))

# KIT MODELS, RVT ONLY
modules = {}
primitives = {}
for path in sorted(pathlib.Path(kit).glob("*.v")):
    source = path.read_text()
    for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", source, re.M | re.S):
        modules.setdefault(match.group(1), match.group(0))
    for match in re.finditer(r"^`ifdef\s+(_udp_def_\w+)\s*\n`else.*?^endprimitive\s*\n`endif", source, re.M | re.S):
        primitives.setdefault(match.group(1), match.group(0))

# RENAMED COPIES
missing = []
with open(output, "w") as out:
    out.write("`timescale 1ns/10ps\n")
    for name in sorted(primitives):
        out.write(primitives[name] + "\n\n")
    for cell in sorted(cells - defined):
        base = re.match(r"(\w+)_ASAP7_75t_\w+$", cell).group(1)
        if base not in modules:
            missing.append(cell)
            continue
        body = re.sub(r"^module\s+\w+", f"module {cell}", modules[base], count=1)
        out.write(f"`celldefine\n{body}\n`endcelldefine\n\n")

print(f"cell models: {len(cells)} cells, {len(cells & defined)} from local models, {len(missing)} missing")
if missing:
    print("no model for " + " ".join(sorted(missing)))
    sys.exit(1)
