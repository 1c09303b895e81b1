import argparse
import re
import sys
from collections import defaultdict
from decimal import Decimal, InvalidOperation

STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise Unreadable(f"{where}: '{text}' is not a number") from None
    return format(value.normalize(), "f")


# LEF ABSTRACT
class Tokens:
    def __init__(self, path):
        self.path = path
        with open(path) as lef:
            text = "\n".join(line.split("#", 1)[0] for line in lef)
        self.words = text.split()
        self.position = 0

    def next(self):
        if self.position >= len(self.words):
            raise Unreadable(f"{self.path}: ends inside a statement")
        word = self.words[self.position]
        self.position += 1
        return word

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def done(self):
        return self.position >= len(self.words)


def read_port(tokens, pin, where):
    shapes = []
    layer = None
    while (word := tokens.next()) != "END":
        words = tokens.statement()
        if word == "LAYER":
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                raise Unreadable(f"{where}: pin {pin} has a shape before its layer")
            if words[:1] == ["MASK"]:
                words = words[2:]
            points = [number(value, where) for value in words]
            if word == "RECT" and len(points) != 4:
                raise Unreadable(f"{where}: pin {pin} has a rectangle of {len(points)} numbers")
            shapes.append(f"{layer} {word.lower()} {' '.join(points)}")
        elif word == "VIA":
            shapes.append(f"via {' '.join(words)}")
    return shapes


def read_abstract(path):
    tokens = Tokens(path)
    records = defaultdict(list)
    macros = 0
    while not tokens.done():
        word = tokens.next()
        if word == "MACRO":
            macros += 1
            name = tokens.next()
            size = None
            origin = ["0", "0"]
            while (word := tokens.next()) != "END":
                if word == "PIN":
                    pin = tokens.next()
                    direction = use = "?"
                    shapes = []
                    while (word := tokens.next()) != "END":
                        if word == "PORT":
                            shapes.extend(read_port(tokens, pin, path))
                            continue
                        words = tokens.statement()
                        if word == "DIRECTION":
                            direction = words[0]
                        elif word == "USE":
                            use = words[0]
                    if tokens.next() != pin:
                        raise Unreadable(f"{path}: pin {pin} does not end by its name")
                    if not shapes:
                        raise Unreadable(f"{path}: pin {pin} has no shape")
                    records[f"pin {pin}"] = sorted(f"{direction} {use} {shape}" for shape in shapes)
                elif word == "OBS":
                    while tokens.next() != "END":
                        tokens.statement()
                else:
                    words = tokens.statement()
                    if word == "SIZE":
                        if len(words) != 3 or words[1] != "BY":
                            raise Unreadable(f"{path}: SIZE {' '.join(words)}")
                        size = [number(words[0], path), number(words[2], path)]
                    elif word == "ORIGIN":
                        origin = [number(value, path) for value in words]
            if tokens.next() != name:
                raise Unreadable(f"{path}: macro {name} does not end by its name")
            if size is None:
                raise Unreadable(f"{path}: macro {name} has no SIZE")
            records["outline"] = [f"{name} size {size[0]} by {size[1]} origin {' '.join(origin)}"]
        elif word == "END":
            if tokens.next() == "LIBRARY":
                break
        elif word == "UNITS":
            while tokens.next() != "END":
                tokens.statement()
            tokens.next()
        else:
            tokens.statement()
    if macros != 1:
        raise Unreadable(f"{path}: {macros} macros, where the abstract has exactly one")
    if not any(key.startswith("pin ") for key in records):
        raise Unreadable(f"{path}: no pin")
    return records


# FINAL DEF
def read_layout(path):
    records = defaultdict(list)
    rows = defaultdict(list)
    statement = []
    section = None
    declared = counted = 0
    ended = False
    components_read = False
    with open(path) as layout:
        for line in layout:
            if section is not None:
                if line.startswith("END "):
                    if line.split()[1] != section:
                        raise Unreadable(f"{path}: section {section} ends as {line.strip()}")
                    if section == "COMPONENTS":
                        if statement:
                            raise Unreadable(f"{path}: a component statement runs into END COMPONENTS")
                        if counted != declared:
                            raise Unreadable(f"{path}: {counted} of {declared} components")
                        components_read = True
                    section = None
                elif section == "COMPONENTS":
                    statement.extend(line.split())
                    if statement and statement[-1] == ";":
                        counted += 1
                        component(statement, records, path)
                        statement = []
                continue
            statement.extend(line.split("#", 1)[0].split())
            if not statement:
                continue
            if statement[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES",
                                "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "PINPROPERTIES",
                                "PROPERTYDEFINITIONS", "STYLES"):
                if statement[-1] == ";" or statement[0] == "PROPERTYDEFINITIONS":
                    section = statement[0]
                    if section == "COMPONENTS":
                        declared = int(statement[1])
                    statement = []
                continue
            if statement[0] == "END":
                if statement[1:] == ["DESIGN"]:
                    ended = True
                    break
                raise Unreadable(f"{path}: {' '.join(statement)} outside a section")
            if statement[-1] != ";":
                continue
            words = statement
            statement = []
            if words[0] == "UNITS":
                records["units"] = [f"{words[3]} per micron"]
            elif words[0] == "DIEAREA":
                points = [number(value, path) for value in words[1:-1] if value not in ("(", ")")]
                records["die"] = [" ".join(points)]
            elif words[0] == "ROW":
                row(words, rows, path)
    if section is not None or not ended:
        raise Unreadable(f"{path}: ends before END DESIGN")
    for key in ("units", "die"):
        if key not in records:
            raise Unreadable(f"{path}: no {key.upper() if key == 'units' else 'DIEAREA'}")
    if not rows:
        raise Unreadable(f"{path}: no ROW")
    if not components_read:
        raise Unreadable(f"{path}: no COMPONENTS section")
    if not any(key.startswith("memory ") for key in records):
        raise Unreadable(f"{path}: no memory among the components")
    row_records(rows, records, path)
    return records


def component(words, records, path):
    if words[0] != "-" or len(words) < 4:
        raise Unreadable(f"{path}: component '{' '.join(words)}'")
    name, master = words[1].replace("\\", ""), words[2]
    # Every master outside the standard-cell library is a memory.
    if STANDARD_CELL.search(master):
        return
    place = "unplaced"
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            x, y, orientation = words[index + 2], words[index + 3], words[index + 5]
            place = f"{word} {number(x, path)} {number(y, path)} {orientation}"
    records[f"memory {name}"] = [f"{master} {place}"]


def row(words, rows, path):
    if len(words) < 7:
        raise Unreadable(f"{path}: ROW '{' '.join(words)}'")
    site, x, y, orientation = words[2], int(words[3]), int(words[4]), words[5]
    count, step = 1, 0
    if "DO" in words:
        index = words.index("DO")
        count = int(words[index + 1])
        if int(words[index + 3]) != 1:
            raise Unreadable(f"{path}: row {words[1]} is not one site high")
        if "STEP" in words:
            step = int(words[words.index("STEP") + 1])
    rows[y].append((x, count, step, site, orientation))


# Rows with the same segments, one above the other with alternating orientation, make one band.
def row_records(rows, records, path):
    heights = {upper - lower for lower, upper in zip(sorted(rows), sorted(rows)[1:])}
    height = min(heights) if heights else 0
    segments = sum(len(line) for line in rows.values())
    left = min(x for line in rows.values() for x, *_ in line)
    right = max(x + count * step for line in rows.values() for x, count, step, *_ in line)
    records["core"] = [f"{left} {min(rows)} {right} {max(rows) + height}"]
    records["rows"] = [f"{segments} rows on {len(rows)} lines, {height} apart"]
    bands = []
    for y in sorted(rows):
        orientations = {orientation for *_, orientation in rows[y]}
        if len(orientations) != 1:
            raise Unreadable(f"{path}: rows at y {y} differ in orientation")
        orientation = orientations.pop()
        kinds = {(site, step) for _, _, step, site, _ in rows[y]}
        if len(kinds) == 1:
            site, step = kinds.pop()
            starts = " ".join(f"{x}+{count}" for x, count, *_ in sorted(rows[y]))
            shape = f"site {site} step {step} at {starts}"
        else:
            shape = " ".join(f"site {site} step {step} at {x}+{count}" for x, count, step, site, _ in sorted(rows[y]))
        last = bands[-1] if bands else None
        if last and last["shape"] == shape and y == last["top"] + height and orientation != last["orientation"]:
            last.update(top=y, orientation=orientation, lines=last["lines"] + 1)
        else:
            bands.append({"bottom": y, "top": y, "first": orientation, "orientation": orientation,
                          "lines": 1, "shape": shape})
    for band in bands:
        records[f"rows from {band['bottom']}"] = [f"{band['lines']} lines, {band['first']} first, {band['shape']}"]


# REFERENCE
def write(arguments):
    records = read_abstract(arguments.lef)
    records.update(read_layout(arguments.layout))
    with open(arguments.reference, "w") as reference:
        reference.write("# Generated by flow/footprint.py from the abstract (psw.lef) and final DEF (psw.def) of\n")
        reference.write(f"# release {arguments.release}, commit {arguments.commit}. DEF figures are in database units.\n")
        groups = ("outline", "pin ", "units", "die", "core", "rows", "rows from ", "memory ")
        order = sorted(records, key=lambda key: max(index for index, group in enumerate(groups) if key.startswith(group)))
        for key in order:
            for value in records[key]:
                reference.write(f"{key} | {value}\n")


def read_reference(path):
    records = defaultdict(list)
    with open(path) as reference:
        for number_of_line, line in enumerate(reference, 1):
            if line.startswith("#") or not line.strip():
                continue
            if " | " not in line:
                raise Unreadable(f"{path}: line {number_of_line} has no record")
            key, value = line.rstrip("\n").split(" | ", 1)
            records[key].append(value)
    if not records:
        raise Unreadable(f"{path}: no record")
    return records


def check(arguments):
    reference = read_reference(arguments.reference)
    build = read_abstract(arguments.lef)
    build.update(read_layout(arguments.layout))
    failures = 0
    for key in list(reference) + [key for key in build if key not in reference]:
        expected, found = sorted(reference.get(key, [])), sorted(build.get(key, []))
        if expected == found:
            continue
        failures += 1
        if not found:
            print(f"FAIL {key}: missing, reference {'; '.join(expected[:3])}")
        elif not expected:
            print(f"FAIL {key}: not in the reference, found {'; '.join(found[:3])}")
        else:
            lost = [value for value in expected if value not in found]
            gained = [value for value in found if value not in expected]
            print(f"FAIL {key}: reference {'; '.join(lost[:3]) or 'the same shapes'}, "
                  f"found {'; '.join(gained[:3]) or 'the same shapes, repeated'}")
    pins = sum(1 for key in reference if key.startswith("pin "))
    memories = sum(1 for key in reference if key.startswith("memory "))
    if failures:
        print(f"FOOTPRINT: {failures} records differ from {arguments.reference}")
        return 1
    print(f"PASS footprint: outline, {pins} pins, die, core, rows and {memories} memories "
          f"as in {arguments.reference}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    writer = modes.add_parser("write")
    writer.add_argument("lef")
    writer.add_argument("layout")
    writer.add_argument("reference")
    writer.add_argument("--release", required=True)
    writer.add_argument("--commit", required=True)
    checker = modes.add_parser("check")
    checker.add_argument("reference")
    checker.add_argument("lef")
    checker.add_argument("layout")
    arguments = parser.parse_args()
    try:
        if arguments.mode == "write":
            write(arguments)
            return 0
        return check(arguments)
    except (OSError, Unreadable, ValueError, IndexError) as error:
        print(f"FAIL footprint: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
