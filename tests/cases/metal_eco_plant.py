import re
import sys

# Faults planted in a copy of an ECO's final DEF for its wire and cell check: the first
# standard cell moves by one site, and the first routed net that the change list leaves
# alone loses its last piece of wire.
final, changes, output = sys.argv[1:4]

listed = set()
with open(changes) as listing:
    for line in listing:
        words = line.split("#", 1)[0].split()
        if len(words) == 3 and words[0] == "connect":
            listed.add(words[2])

section = None
moved = None
cut = None
net = None
lines = []
with open(final) as definition:
    for line in definition:
        head = line.split()
        if head and head[0] in ("COMPONENTS", "NETS") and section is None:
            section = head[0]
        elif head[:2] in (["END", "COMPONENTS"], ["END", "NETS"]):
            section = None
        if section == "COMPONENTS" and moved is None and " + PLACED ( " in line and "FILLER" not in line:
            match = re.search(r"\+ PLACED \( (-?\d+) ", line)
            line = line[:match.start(1)] + str(int(match.group(1)) + 54) + line[match.end(1):]
            moved = head[1]
        if section == "NETS" and head[:1] == ["-"]:
            net = head[1]
        if section == "NETS" and cut is None and net not in listed and head[:1] == ["NEW"] and line.rstrip().endswith(";"):
            previous = lines.pop()
            if previous.split()[:1] == ["NEW"]:
                lines.append(previous.rstrip() + " ;\n")
                cut = net
                continue
            lines.append(previous)
        lines.append(line)

if moved is None or cut is None:
    sys.exit("metal_eco_plant: found no cell to move or net to cut")
with open(output, "w") as planted:
    planted.writelines(lines)
print(f"PLANTED {moved} moved by one site, last wire piece of {cut} removed")
