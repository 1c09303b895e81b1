#!/usr/bin/env python3
"""Wire resistance and capacitance per micron of the flow's extraction, on the metal-only
stage's layers, fitted over the two-pin nets of a routed DEF and its SPEF."""
import argparse
import re
import sys

LAYERS = {"M2", "M3", "M4"}
VIAS = {"M1", "M2", "M3"}  # layers on which a via up to M4 at most starts


def def_nets(path):
    """Yield (name, pins, wire length in um, via count, layers) for each routed signal net."""
    units = None
    in_nets = False
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(";"):
                yield net_figures(name, " ".join(text), units)
                name = None
    if units is None or not in_nets:
        sys.exit(f"{path}: no UNITS or NETS section")


def net_figures(name, text, units):
    head, _, routing = text.partition("+ ROUTED")
    pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head.split("+")[0][len(name) + 2:]))
    length = 0.0
    vias = 0
    layers = set()
    for statement in re.split(r"\bNEW\b", routing):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words or not routing:
            continue
        layers.add(words[0])
        points = []
        index = 1
        while index < len(words):
            if words[index] == "(":
                end = words.index(")", index)
                coords = words[index + 1:end]
                if len(coords) >= 2 and words[index - 1] != "RECT":
                    points.append(coords[:2])
                index = end + 1
            else:
                word = words[index]
                if word.startswith("VIA") or word.endswith("_VIA") or "via" in word.lower():
                    vias += 1
                index += 1
        last = None
        for x, y in points:
            if last is not None:
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                length += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
            else:
                last = (float(x), float(y))
    return name, pins, length / units, vias, layers


def spef_nets(path):
    """Yield (name, total capacitance in fF, sum of resistances in ohm) for each D_NET."""
    names = {}
    name = None
    cap = 0.0
    res = 0.0
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith("*D_NET") and " " in line.strip():
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    continue
                if line.strip() and not line.startswith("*"):
                    continue
                if line.startswith("*D_NET") or line.startswith("*PORTS") or line.startswith("*POWER"):
                    section = None
            if line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1])
                cap = float(words[2]) * 1000.0
                res = 0.0
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                yield name, cap, res
                section = None
            elif section == "res" and line.strip():
                res += float(line.split()[3])


def fit(samples):
    """Least squares y = a x + b over (x, y) samples."""
    count = len(samples)
    mean_x = sum(x for x, _ in samples) / count
    mean_y = sum(y for _, y in samples) / count
    sxx = sum((x - mean_x) ** 2 for x, _ in samples)
    sxy = sum((x - mean_x) * (y - mean_y) for x, y in samples)
    slope = sxy / sxx
    return slope, mean_y - slope * mean_x


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--min-length", type=float, default=3.0)
    parser.add_argument("--out", help="file for the fitted figures, else standard output")
    args = parser.parse_args()

    wires = {}
    for name, pins, length, vias, layers in def_nets(args.def_file):
        if pins == 2 and layers and layers <= LAYERS | VIAS and length >= args.min_length:
            wires[name.replace("\\", "")] = length
    samples_c = []
    samples_r = []
    for name, cap, res in spef_nets(args.spef_file):
        name = name.replace("\\", "")
        if name in wires:
            samples_c.append((wires[name], cap))
            samples_r.append((wires[name], res))
    if len(samples_c) < 1000:
        sys.exit(f"only {len(samples_c)} two-pin nets on M2 to M4 matched between DEF and SPEF")
    c_per_um, c_fixed = fit(samples_c)
    r_per_um, r_fixed = fit(samples_r)
    text = (f"nets {len(samples_c)}\nc_per_um {c_per_um:.5f}\nc_fixed {c_fixed:.4f}\n"
            f"r_per_um {r_per_um:.3f}\nr_fixed {r_fixed:.2f}\n")
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
