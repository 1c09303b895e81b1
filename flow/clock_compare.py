import re
import sys

# The clock reports of a metal-only fix against those of its start. The tree's cells and wires
# are the same (the fix's wire and cell check), but new signal wires beside clock wires change
# their coupling, so a figure may move by a little. Every line must match in its words, and
# every number within the tolerance.
start, fixed, tolerance = sys.argv[1], sys.argv[2], float(sys.argv[3])

NUMBER = re.compile(r"-?\d+(?:\.\d+)?")


def lines(path):
    with open(path) as report:
        return [line.rstrip("\n") for line in report]


before = lines(start)
after = lines(fixed)
failures = []
moved = []
if len(before) != len(after):
    failures.append(f"{start} has {len(before)} lines and {fixed} {len(after)}")
for number, (old, new) in enumerate(zip(before, after), 1):
    if old == new:
        continue
    if NUMBER.sub("#", old) != NUMBER.sub("#", new):
        failures.append(f"line {number} differs in its words: '{old.strip()}' against '{new.strip()}'")
        continue
    for first, second in zip(NUMBER.findall(old), NUMBER.findall(new)):
        delta = abs(float(first) - float(second))
        if delta > 0:
            moved.append((delta, number, old.strip(), new.strip()))
        if delta > tolerance:
            failures.append(f"line {number} moves by {delta:.1f}: '{old.strip()}' against '{new.strip()}'")

print(f"clock_compare: {fixed} against {start}")
print(f"clock_compare: {len(moved)} figures moved, the largest by {max((item[0] for item in moved), default=0.0):.1f} ps")
for delta, number, old, new in sorted(moved, reverse=True)[:10]:
    print(f"  line {number}, {delta:.1f}: {old}")
    print(f"  {' ' * len(str(number))}        {new}")
for failure in failures:
    print(f"clock_compare: FAIL {failure}")
if not failures:
    print(f"PASS every line of the clock report matches, each figure within {tolerance} ps")
sys.exit(1 if failures else 0)
