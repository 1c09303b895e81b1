import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("start", help="DEF of the released database")
parser.add_argument("final", help="DEF that the ECO wrote")
parser.add_argument("changes", help="change list as applied, hold repair included")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

failures = []
lines = []


def emit(text):
    print(text)
    lines.append(text)


def plain(name):
    return name.replace("\\", "")


# DEF READING
def sections(path):
    found = {}
    name = None
    body = []
    with open(path) as definition:
        for line in definition:
            head = line.split(None, 1)
            if not head:
                continue
            if name is None:
                if head[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    name = head[0]
                    body = []
            elif head[0] == "END" and line.split()[1:2] == [name]:
                found[name] = "".join(body)
                name = None
            else:
                body.append(line)
    for needed in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if needed not in found:
            sys.exit(f"metal_eco_compare: FAIL {path} has no {needed} section")
    return found


def statements(text):
    return [item.strip() for item in re.split(r";\s*\n", text) if item.strip()]


def components(text):
    cells = {}
    for item in statements(text):
        words = item.split()
        if words[0] != "-":
            sys.exit(f"metal_eco_compare: FAIL cannot parse component {item[:80]}")
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)\s*(\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", item)
        status = place.group(1) if place else "UNPLACED"
        where = (int(place.group(3)), int(place.group(4)), place.group(5)) if place and place.group(2) else None
        cells[plain(words[1])] = (words[2], status, where)
    return cells


# A route is taken apart into wire pieces, vias and patches, so that the same metal compares
# equal however the writer orders or joins its paths.
TOKENS = re.compile(r"\(|\)|[^\s()]+")


def route_elements(route):
    elements = Counter()
    for part in re.split(r"\s(?=NEW\s)|^\+\s*ROUTED\s|^\+\s*FIXED\s|^\+\s*COVER\s|^\+\s*NOSHIELD\s", route):
        tokens = TOKENS.findall(part)
        if tokens and tokens[0] == "NEW":
            tokens = tokens[1:]
        if not tokens:
            continue
        layer = tokens[0]
        index = 1
        flags = []
        points = []
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) < 2:
                    raise ValueError(f"short point in {part[:80]}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = values[2] if len(values) > 2 else None
                last = (x, y)
                points.append((x, y, extension))
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                box = tuple(int(value) for value in tokens[index + 2:close])
                elements[("patch", layer, *flags, points[-1][:2], box)] += 1
                index = close + 1
            elif token in ("TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
                flags.append(token)
                if token in ("TAPERRULE", "STYLE", "MASK"):
                    flags.append(tokens[index + 1])
                    index += 1
                index += 1
            elif re.fullmatch(r"\d+", token) and not points:
                flags.append(("width", token))
                index += 1
            elif token == "+":
                flags.append(" ".join(tokens[index:index + 2]))
                index += 2
            else:
                if not points:
                    raise ValueError(f"via without a point in {part[:80]}")
                elements[("via", layer, *flags, points[-1][:2], token)] += 1
                index += 1
        for first, second in zip(points, points[1:]):
            ends = tuple(sorted([first, second], key=lambda point: (point[0], point[1])))
            elements[("wire", layer, *[flag for flag in flags if flag != "MASK"], ends)] += 1
    return elements


def nets(text):
    found = {}
    for item in statements(text):
        match = re.match(r"-\s+(\S+)\s*(.*)$", item, re.S)
        if not match:
            sys.exit(f"metal_eco_compare: FAIL cannot parse net {item[:80]}")
        name = plain(match.group(1))
        rest = match.group(2)
        head, _, route = rest.partition("+ ROUTED")
        pins = frozenset(
            (plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])
        )
        attributes = " ".join(word for word in re.findall(r"\+\s*(USE\s+\S+|NONDEFAULTRULE\s+\S+)", head))
        found[name] = (pins, " ".join(route.split()), attributes)
    return found


# Routes whose text differs are compared piece by piece.
def same_wires(name, before, after):
    if before == after:
        return True
    try:
        return route_elements("+ ROUTED " + before) == route_elements("+ ROUTED " + after)
    except ValueError as error:
        sys.exit(f"metal_eco_compare: FAIL cannot parse the route of {name}: {error}")


start = sections(arguments.start)
final = sections(arguments.final)

# CHANGE LIST
# Nets that the list may change: the nets named in it and the nets that its pins were on at the start.
start_cells = components(start["COMPONENTS"])
final_cells = components(final["COMPONENTS"])
start_nets = nets(start["NETS"])
final_nets = nets(final["NETS"])
pin_nets = {}
for name, (pins, _, _) in start_nets.items():
    for pin in pins:
        pin_nets[pin] = name

allowed = set()
with open(arguments.changes) as listing:
    for number, line in enumerate(listing, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] in ("disconnect", "connect"):
            inst, _, pin = words[1].rpartition("/")
            if (inst, pin) in pin_nets:
                allowed.add(pin_nets[(inst, pin)])
            if words[0] == "connect":
                target = words[2]
                if "/" in target:
                    inst, _, pin = target.rpartition("/")
                    target = pin_nets.get((inst, pin), target)
                allowed.add(target)
        elif words[0] not in ("take", "net"):
            sys.exit(f"metal_eco_compare: FAIL line {number} of {arguments.changes} has an unknown word {words[0]}")

emit(f"Start {arguments.start}")
emit(f"Final {arguments.final}")
emit(f"Change list {arguments.changes}: {len(allowed)} nets may change\n")

# CELLS
added = sorted(set(final_cells) - set(start_cells))
removed = sorted(set(start_cells) - set(final_cells))
resized = sorted(name for name in set(start_cells) & set(final_cells) if start_cells[name][0] != final_cells[name][0])
moved = sorted(
    name for name in set(start_cells) & set(final_cells) if start_cells[name][1:] != final_cells[name][1:]
)
for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
    emit(f"cells {kind}: {len(names)}")
    for name in names[:20]:
        emit(f"  {name} {start_cells.get(name)} -> {final_cells.get(name)}")
    if names:
        failures.append(f"{len(names)} cells {kind}")

# PINS AND SUPPLIES
if start["PINS"] != final["PINS"]:
    failures.append("the port pins differ")
    emit("port pins: differ")
else:
    emit("port pins: the same")
if start["SPECIALNETS"] != final["SPECIALNETS"]:
    failures.append("the supply nets' wires differ")
    emit("special nets: differ")
else:
    emit("special nets: the same")

# NETS
rewired = []
rerouted = []
for name in sorted(set(start_nets) | set(final_nets)):
    before = start_nets.get(name)
    after = final_nets.get(name)
    if before is None or after is None or before[0] != after[0] or before[2] != after[2]:
        rewired.append(name)
    if before is None or after is None or not same_wires(name, before[1], after[1]):
        rerouted.append(name)
emit(f"\nnets compared: {len(set(start_nets) | set(final_nets))}")
emit(f"nets with other pins: {len(rewired)}")
emit(f"nets with other wires: {len(rerouted)}")
for name in rerouted:
    emit(f"  {'listed' if name in allowed else 'NOT LISTED'} {name}")
outside = [name for name in rewired if name not in allowed]
if outside:
    failures.append(f"{len(outside)} nets outside the change list have other pins: {' '.join(outside[:10])}")
outside = [name for name in rerouted if name not in allowed]
if outside:
    failures.append(f"{len(outside)} nets outside the change list have other wires: {' '.join(outside[:10])}")
unrouted = [name for name in allowed if name in final_nets and len(final_nets[name][0]) > 1 and not final_nets[name][1]]
if unrouted:
    failures.append(f"{len(unrouted)} nets of the change list have no wires: {' '.join(unrouted)}")

# MASK LAYERS
# Wire pieces and vias of every routed net, counted by layer, show which masks the change
# touches. A via is drawn on its cut layer and on both metals (VIA45 on M4, V4 and M5).
def layer_counts(net_routes):
    counts = Counter()
    for name, (_, route, _) in net_routes.items():
        if not route:
            continue
        try:
            elements = route_elements("+ ROUTED " + route)
        except ValueError as error:
            sys.exit(f"metal_eco_compare: FAIL cannot parse the route of {name}: {error}")
        for element, count in elements.items():
            layers = [element[1]]
            if element[0] == "via":
                cut = re.fullmatch(r"VIA(\d)(\d)", element[-1])
                if not cut:
                    sys.exit(f"metal_eco_compare: FAIL via {element[-1]} of {name} names no cut layer")
                layers = [f"M{cut.group(1)}", f"V{cut.group(1)}", f"M{cut.group(2)}"]
            for layer in layers:
                counts[(layer, element)] += count
    return counts


changed_nets = set(rerouted)
before_layers = layer_counts({name: start_nets[name] for name in changed_nets if name in start_nets})
after_layers = layer_counts({name: final_nets[name] for name in changed_nets if name in final_nets})
differing = Counter()
for key in set(before_layers) | set(after_layers):
    differing[key[0]] += abs(before_layers[key] - after_layers[key])
emit("\nmask layers with other wires or vias (pieces removed or added):")
for layer in sorted(differing, key=lambda name: (name[0], int(name[1:]))):
    if differing[layer]:
        emit(f"  {layer} {differing[layer]}")
emit(f"mask layers that differ: {' '.join(sorted((layer for layer in differing if differing[layer]), key=lambda name: (name[0], int(name[1:])))) or 'none'}")

emit("")
for failure in failures:
    emit(f"FAIL {failure}")
if not failures:
    emit(f"PASS every net outside the change list keeps its wires, and every cell its master and place ({len(rerouted)} nets rerouted)")
with open(arguments.report, "w") as report:
    report.write("\n".join(lines) + "\n")
sys.exit(1 if failures else 0)
