import re
import sys
from collections import Counter

LIMIT = float(sys.argv[2]) if len(sys.argv) > 2 else 25.0

flavours = Counter()
cell = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|R|SL))\s")
for line in open(sys.argv[1]):
    match = cell.match(line)
    if match and not match.group(1).startswith(("TAPCELL", "FILLER", "DECAP")):
        flavours[match.group(2)] += 1

total = sum(flavours.values())
if total == 0:
    sys.exit(f"vt_share: no standard cells found in {sys.argv[1]}")
share = 100.0 * flavours["SL"] / total
print(f"cells {total}: LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']} ({share:.1f}%, limit {LIMIT:.0f}%)")
sys.exit(0 if share <= LIMIT else 1)
