import re
import sys

# Copies the reset controller, the AHB slave and the crossing out of the top
# level as it wires them, so that a port added to any of them needs no bench edit.
UNITS = ["psw_reset_ctrl", "psw_ahb_slave", "psw_cfg_cross"]
KEYWORDS = {"logic", "input", "output", "inout", "wire"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def module_names(text):
    return set(re.findall(r"^\s*module\s+(\w+)", text, flags=re.M))


def instances(text):
    found = []
    pattern = r"\b(\w+)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(((?:[^;])*?)\)\s*;"
    for match in re.finditer(pattern, text, flags=re.S):
        found.append((match.group(1), match.group(2), match.group(3), match.group(0)))
    return found


rtl = sys.argv[1]
out_wiring = sys.argv[2]
out_files = sys.argv[3]

top = strip_comments(open(f"{rtl}/psw.sv").read())

# NET DECLARATIONS
widths = {}
for match in re.finditer(r"\b(?:input|output|inout)\s+(?:logic|wire)?\s*((?:\[[^\]]*\]\s*)*)(\w+)", top):
    widths[match.group(2)] = match.group(1).strip()
for match in re.finditer(r"^\s*logic\s*((?:\[[^\]]*\]\s*)*)([\w\s,]+);", top, flags=re.M):
    for name in match.group(2).split(","):
        widths[name.strip()] = match.group(1).strip()

# INSTANCES
chosen = [item for item in instances(top) if item[0] in UNITS]
if sorted(item[0] for item in chosen) != sorted(UNITS):
    sys.exit("psw.sv: expected one instance each of " + ", ".join(UNITS))

nets = []
for _, _, ports, _ in chosen:
    for expression in re.findall(r"\.\w+\s*\(([^)]*)\)", ports):
        for name in re.findall(r"\b[A-Za-z_]\w*\b", expression):
            if name not in KEYWORDS and name not in nets:
                nets.append(name)

with open(out_wiring, "w") as wiring:
    for name in nets:
        if name not in widths:
            sys.exit(f"psw.sv: no declaration found for {name}")
        wiring.write(f"logic {widths[name]} {name};\n".replace("  ", " "))
    wiring.write("\n")
    for _, _, _, body in chosen:
        wiring.write(body + "\n\n")

# SOURCE FILES
files = []
pending = list(UNITS)
while pending:
    name = pending.pop()
    path = f"{rtl}/{name}.sv"
    if path in files:
        continue
    try:
        text = strip_comments(open(path).read())
    except FileNotFoundError:
        continue
    files.append(path)
    for kind, _, _, _ in instances(text):
        if kind not in module_names(text):
            pending.append(kind)
with open(out_files, "w") as listing:
    listing.write("\n".join(sorted(files)) + "\n")
