#!/usr/bin/env python3
"""Setup at SS and hold at FF at each connected input of a metal-only change, in the flow's
extraction and in sign-off's, beside the length of the pin's net. A gap over the limit in the
unsafe direction (sign-off reading less slack) is a miss."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from series_wire import def_nets  # noqa: E402


def figures(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 4:
                sys.exit(f"{path}: unparsed line: {line.strip()}")
            pin, net, setup, hold = words
            table[pin] = (net, None if setup == "-" else float(setup), None if hold == "-" else float(hold))
    if not table:
        sys.exit(f"{path}: no pin")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="holds SOURCE_MODE_CORNER.txt for flow and signoff")
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=5.0)
    parser.add_argument("--modes", default="func shift")
    args = parser.parse_args()

    lengths = {name.replace("\\", ""): length for name, _, length, _, _ in def_nets(args.def_file)}
    misses = 0
    worst = 0.0
    print(f"{'pin':44} {'mode':5} {'wire um':>7} {'setup flow':>10} {'signoff':>8} {'gap':>6} "
          f"{'hold flow':>9} {'signoff':>8} {'gap':>6}")
    for mode in args.modes.split():
        tables = {}
        for source in ("flow", "signoff"):
            for corner in ("slow", "fast"):
                tables[source, corner] = figures(os.path.join(args.folder, f"{source}_{mode}_{corner}.txt"))
        pins = list(tables["flow", "slow"])
        for key, table in tables.items():
            if set(table) != set(pins):
                sys.exit(f"{key}: pins differ from the flow's at slow in mode {mode}")
        for pin in pins:
            net = tables["flow", "slow"][pin][0]
            if net.replace("\\", "") not in lengths:
                sys.exit(f"net {net} of {pin} has no routed wire in {args.def_file}")
            setup_flow = tables["flow", "slow"][pin][1]
            setup_signoff = tables["signoff", "slow"][pin][1]
            hold_flow = tables["flow", "fast"][pin][2]
            hold_signoff = tables["signoff", "fast"][pin][2]
            cells = []
            flags = []
            for check, flow, signoff in (("setup", setup_flow, setup_signoff), ("hold", hold_flow, hold_signoff)):
                if flow is None or signoff is None:
                    if (flow is None) != (signoff is None):
                        sys.exit(f"{pin}: {check} timed in one extraction only in mode {mode}")
                    cells += ["-", "-", "-"]
                    continue
                gap = flow - signoff
                worst = max(worst, gap)
                cells += [f"{flow:.1f}", f"{signoff:.1f}", f"{gap:+.1f}"]
                if gap > args.limit:
                    flags.append(f"MISS {check} read {gap:.1f} ps worse at sign-off")
                    misses += 1
            print(f"{pin:44} {mode:5} {lengths[net.replace(chr(92), '')]:7.2f} {cells[0]:>10} {cells[1]:>8} {cells[2]:>6} "
                  f"{cells[3]:>9} {cells[4]:>8} {cells[5]:>6} {' '.join(flags)}")
    print(f"largest gap in the unsafe direction {max(worst, 0.0):.1f} ps")
    if misses:
        print(f"FAIL {misses} figures read more than {args.limit} ps worse at sign-off than in the flow")
        sys.exit(1)
    print(f"PASS no figure reads more than {args.limit} ps worse at sign-off than in the flow")


if __name__ == "__main__":
    main()
