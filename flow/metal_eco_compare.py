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

# METAL OF THE TOUCHED NETS
# Wire pieces on one line of one layer are joined into runs, so that a piece which the router
# split where a new branch starts still counts as the same metal. A run, via or patch of the
# start that the final wire does not cover has been taken off.
def metal(route):
    runs = {}
    others = Counter()
    if not route:
        return runs, others
    for element, count in route_elements("+ ROUTED " + route).items():
        if element[0] != "wire" or any(point[2] is not None for point in element[-1]):
            others[element] += count
            continue
        (x0, y0, _), (x1, y1, _) = element[-1]
        if y0 == y1 and x0 != x1:
            key, span = (element[:-1], "y", y0), (min(x0, x1), max(x0, x1))
        elif x0 == x1 and y0 != y1:
            key, span = (element[:-1], "x", x0), (min(y0, y1), max(y0, y1))
        else:
            others[element] += count
            continue
        runs.setdefault(key, []).append(span)
    for key, spans in runs.items():
        joined = []
        for low, high in sorted(spans):
            if joined and low <= joined[-1][1]:
                joined[-1][1] = max(joined[-1][1], high)
            else:
                joined.append([low, high])
        runs[key] = joined
    return runs, others


def uncovered(spans, cover):
    length = 0
    for low, high in spans:
        for cover_low, cover_high in cover:
            if cover_high <= low or cover_low >= high:
                continue
            if cover_low > low:
                length += cover_low - low
            low = max(low, cover_high)
            if low >= high:
                break
        length += max(0, high - low)
    return length


def layers_of(element):
    if element[0] == "via":
        cut = re.fullmatch(r"VIA(\d)(\d)", element[-1])
        if not cut:
            sys.exit(f"metal_eco_compare: FAIL via {element[-1]} names no cut layer")
        return [f"M{cut.group(1)}", f"V{cut.group(1)}", f"M{cut.group(2)}"]
    return [element[1]]


def difference(before, after, layer_metal, layer_pieces):
    runs_before, others_before = before
    runs_after, others_after = after
    length = 0
    for key, spans in runs_before.items():
        lost = uncovered(spans, runs_after.get(key, []))
        if lost:
            layer_metal[key[0][1]] += lost
            length += lost
    pieces = 0
    for element, count in (others_before - others_after).items():
        pieces += count
        for layer in layers_of(element):
            layer_pieces[layer] += count
    return length, pieces


def by_layer(name):
    return (name[0], int(name[1:]))


try:
    touched = {}
    for name in rerouted:
        touched[name] = (
            metal(start_nets[name][1] if name in start_nets else ""),
            metal(final_nets[name][1] if name in final_nets else ""),
        )
except ValueError as error:
    sys.exit(f"metal_eco_compare: FAIL cannot parse a route: {error}")

with open(arguments.final) as definition:
    units_line = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", definition.read(20000))
if not units_line:
    sys.exit(f"metal_eco_compare: FAIL {arguments.final} states no database units")
units = float(units_line.group(1))

# A net that lost no pin should keep all its metal. Where the router moved some of it to make
# way for a new branch, the net is counted here, since the stage has no means to forbid that.
removed_metal, removed_pieces, added_metal, added_pieces = Counter(), Counter(), Counter(), Counter()
moved = []
emit("\ntouched nets, metal taken off and added (um of wire; vias and patches):")
for name, (before, after) in sorted(touched.items()):
    net_layers = [Counter() for _ in range(4)]
    lost_length, lost_pieces = difference(before, after, net_layers[0], net_layers[1])
    new_length, new_pieces = difference(after, before, net_layers[2], net_layers[3])
    for total, part in zip((removed_metal, removed_pieces, added_metal, added_pieces), net_layers):
        total.update(part)
    layers = sorted(set().union(*net_layers), key=by_layer)
    pins_before = start_nets[name][0] if name in start_nets else frozenset()
    pins_after = final_nets[name][0] if name in final_nets else frozenset()
    left = len(pins_before - pins_after)
    note = ""
    if name in start_nets and start_nets[name][1] and left == 0 and (lost_length or lost_pieces):
        moved.append(name)
        note = "  kept parts moved"
    emit(
        f"  {name:60s} off {lost_length / units:7.2f} {lost_pieces:3d}  on {new_length / units:7.2f} {new_pieces:3d}"
        f"  pins left {left}  {' '.join(layers)}{note}"
    )
kept = [name for name in touched if name in start_nets and start_nets[name][1] and name not in moved]
emit(f"touched nets with wire at the start: {len(kept) + len(moved)}, of which {len(moved)} lost no pin and had kept parts moved")

# MASK LAYERS
# A via is drawn on its cut layer and on both metals (VIA45 on M4, V4 and M5).
for table in (removed_metal, added_metal):
    for key in list(table):
        if table[key] == 0:
            del table[key]
emit("\nmask layers with metal taken off or added (um of wire; vias and patches):")
differing = set(removed_metal) | set(added_metal) | set(removed_pieces) | set(added_pieces)
for layer in sorted(differing, key=by_layer):
    emit(
        f"  {layer:4s} off {removed_metal[layer] / units:7.2f} {removed_pieces[layer]:3d}"
        f"  on {added_metal[layer] / units:7.2f} {added_pieces[layer]:3d}"
    )
emit(f"mask layers that differ: {' '.join(sorted(differing, key=by_layer)) or 'none'}")

emit("")
for failure in failures:
    emit(f"FAIL {failure}")
if not failures:
    emit(f"PASS every net outside the change list keeps its wires, and every cell its master and place ({len(rerouted)} nets rerouted)")
with open(arguments.report, "w") as report:
    report.write("\n".join(lines) + "\n")
sys.exit(1 if failures else 0)
