#!/usr/bin/env python3
import csv
import re
import struct
import sys
import zlib
from array import array

UNITS = [
    ("ingress", "ingress ports", (31, 119, 180)),
    ("crossbar", "crossbar", (255, 127, 14)),
    ("egress", "egress ports", (44, 160, 44)),
    ("maps", "maps and commit", (214, 39, 40)),
    ("oam", "path OAM", (148, 103, 189)),
    ("engine", "engine", (140, 86, 75)),
    ("config", "AHB, crossing, resets", (227, 119, 194)),
    ("clock", "clock tree", (23, 190, 207)),
    ("spare", "spare islands", (0, 0, 0)),
]

# 5 x 7 glyphs, one byte a row, bit 4 leftmost
GLYPHS = {
    "A": "0e11111f111111", "B": "1e11111e11111e", "C": "0e11101010110e", "D": "1e11111111111e",
    "E": "1f10101e10101f", "F": "1f10101e101010", "G": "0e11101711110f",
    "H": "1111111f111111", "I": "0e04040404040e", "J": "0702020202120c", "K": "11121418141211",
    "L": "1010101010101f", "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e",
    "P": "1e11111e101010", "Q": "0e11111115120d", "R": "1e11111e141211", "S": "0f10100e01011e",
    "T": "1f040404040404", "U": "1111111111110e", "V": "11111111110a04", "W": "1111111515150a",
    "X": "11110a040a1111", "Y": "11110a04040404", "Z": "1f01020408101f",
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f",
    "3": "1f02040201110e", "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e",
    "7": "1f010204080808", "8": "0e11110e11110e", "9": "0e11110f01020c",
    " ": "00000000000000", ",": "000000000c0408", ".": "00000000000c0c", "-": "0000001f000000",
    "%": "18190204081303", "(": "02040808080402", ")": "08040202020408", "/": "00010204081000",
    ":": "000c0c000c0c00", "+": "0004041f040400", "_": "0000000000001f", ">": "08040201020408",
}

BLACK = (0, 0, 0)
GREY = (150, 150, 150)
TAKEN = (255, 215, 0)


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(b"\xff" * (width * height * 3))

    def put(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = (y * self.width + x) * 3
            self.pixels[offset:offset + 3] = bytes(colour)

    def fill(self, x0, y0, x1, y1, colour):
        for y in range(max(0, y0), min(self.height, y1)):
            for x in range(max(0, x0), min(self.width, x1)):
                self.put(x, y, colour)

    def outline(self, x0, y0, x1, y1, colour):
        for x in range(x0, x1 + 1):
            self.put(x, y0, colour)
            self.put(x, y1, colour)
        for y in range(y0, y1 + 1):
            self.put(x0, y, colour)
            self.put(x1, y, colour)

    def text(self, x, y, string, scale=2, colour=BLACK):
        for character in string.upper():
            rows = bytes.fromhex(GLYPHS.get(character, GLYPHS[" "]))
            for row, bits in enumerate(rows):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + column * scale, y + row * scale,
                                  x + (column + 1) * scale, y + (row + 1) * scale, colour)
            x += 6 * scale

    def save(self, path):
        stride = self.width * 3
        raw = b"".join(b"\x00" + bytes(self.pixels[y * stride:(y + 1) * stride])
                       for y in range(self.height))

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                         + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def blend(colour, share):
    return tuple(int(round(255 + (channel - 255) * share)) for channel in colour)


def read_units(path):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        sys.exit(f"unit_picture: {path} is empty")
    shapes = {"die": [], "core": [], "memory": [], "cell": []}
    for row in rows:
        box = tuple(float(row[key]) for key in ("x", "y", "width", "height"))
        shapes[row["kind"]].append((box, row["unit"]))
    if not shapes["die"] or not shapes["cell"]:
        sys.exit(f"unit_picture: {path} holds no die or no cells")
    known = {unit for unit, _, _ in UNITS}
    strays = {unit for _, unit in shapes["cell"] if unit not in known}
    if strays:
        sys.exit(f"unit_picture: cells of unknown units {sorted(strays)} in {path}")
    return shapes


class Frame:
    """Maps layout microns onto the canvas, north up."""

    def __init__(self, die, height, margin):
        _, _, self.die_width, self.die_height = die
        self.scale = height / self.die_height
        self.margin = margin
        self.width = int(round(self.die_width * self.scale))
        self.height = height

    def x(self, microns):
        return self.margin + microns * self.scale

    def y(self, microns):
        return self.margin + self.height - microns * self.scale

    def box(self, box):
        x, y, width, height = box
        return (int(round(self.x(x))), int(round(self.y(y + height))),
                int(round(self.x(x + width))) - 1, int(round(self.y(y))) - 1)


def draw_frame(canvas, frame, shapes, memory_fill):
    for (box, unit) in shapes["memory"]:
        x0, y0, x1, y1 = frame.box(box)
        canvas.fill(x0, y0, x1 + 1, y1 + 1, memory_fill(unit))
        canvas.outline(x0, y0, x1, y1, BLACK)
    x0, y0, x1, y1 = frame.box(shapes["die"][0][0])
    canvas.outline(x0, y0, x1, y1, BLACK)

    # Port bands of height/8 beside both edges, port 0 at the south
    (_, core_y, _, core_height), _ = shapes["core"][0]
    band = core_height / 8.0
    for port in range(8):
        low = int(round(frame.y(core_y + port * band)))
        high = int(round(frame.y(core_y + (port + 1) * band)))
        for x in (x0 - 6, x1 + 2):
            canvas.fill(x, high, x + 5, high + 1, GREY)
        canvas.text(x0 - 12, (low + high) // 2 - 3, str(port), 1, GREY)
        canvas.text(x1 + 8, (low + high) // 2 - 3, str(port), 1, GREY)


def read_taken(spares_path, changes_path):
    with open(changes_path) as listing:
        names = {line.split()[1] for line in listing if line.split()[:1] == ["take"]}
    places = []
    with open(spares_path, newline="") as stream:
        for row in csv.DictReader(stream):
            if row["name"] in names:
                places.append((int(row["x"]) / 1000.0, int(row["y"]) / 1000.0))
    if len(places) != len(names):
        sys.exit(f"unit_picture: {len(names) - len(places)} spares of {changes_path} are not in {spares_path}")
    return places


def placement(units_path, title, out_path, spares_path=None, changes_path=None):
    shapes = read_units(units_path)
    taken = read_taken(spares_path, changes_path) if changes_path else []
    frame = Frame(shapes["die"][0][0], 760, 20)
    legend = frame.width + 2 * frame.margin + 10
    canvas = Canvas(legend + 290, frame.height + 2 * frame.margin)
    colours = {unit: colour for unit, _, colour in UNITS}

    # Cell area of each unit in every pixel
    size = frame.width * frame.height
    coverage = {unit: array("f", bytes(4 * size)) for unit in colours}
    for (x, y, width, height), unit in shapes["cell"]:
        cover = coverage[unit]
        left = x * frame.scale
        right = (x + width) * frame.scale
        top = frame.height - (y + height) * frame.scale
        bottom = frame.height - y * frame.scale
        for row in range(max(0, int(top)), min(frame.height, int(bottom) + 1)):
            overlap_y = min(bottom, row + 1) - max(top, row)
            if overlap_y <= 0:
                continue
            for column in range(max(0, int(left)), min(frame.width, int(right) + 1)):
                overlap_x = min(right, column + 1) - max(left, column)
                if overlap_x > 0:
                    cover[row * frame.width + column] += overlap_x * overlap_y

    # Each pixel takes the colour of the unit with the most area in it, paler where cells are sparse
    for row in range(frame.height):
        for column in range(frame.width):
            index = row * frame.width + column
            best, total = None, 0.0
            for unit, cover in coverage.items():
                area = cover[index]
                total += area
                if area > 0 and (best is None or area > coverage[best][index]):
                    best = unit
            if best is not None:
                canvas.put(frame.margin + column, frame.margin + row,
                           blend(colours[best], 0.35 + 0.65 * min(1.0, total / 0.6)))

    # Clock buffers and spare cells are few and small, so each is drawn over the other units as
    # a dot of 3 x 3 pixels
    for (x, y, width, height), unit in shapes["cell"]:
        if unit in ("clock", "spare"):
            column = int(frame.x(x + width / 2.0))
            row = int(frame.y(y + height / 2.0))
            canvas.fill(column - 1, row - 1, column + 2, row + 2, colours[unit])

    # Spares that a fix takes, as squares of 7 x 7 pixels with a black edge
    for x, y in taken:
        column = int(frame.x(x))
        row = int(frame.y(y))
        canvas.fill(column - 3, row - 3, column + 4, row + 4, TAKEN)
        canvas.outline(column - 3, row - 3, column + 3, row + 3, BLACK)

    draw_frame(canvas, frame, shapes, lambda unit: blend(colours.get(unit, GREY), 0.2))

    y = frame.margin
    for line in title.split("|"):
        canvas.text(legend, y, line)
        y += 22
    y += 12
    for unit, label, colour in UNITS:
        canvas.fill(legend, y, legend + 14, y + 14, colour)
        canvas.text(legend + 22, y, label)
        y += 24
    if taken:
        canvas.fill(legend, y, legend + 14, y + 14, TAKEN)
        canvas.outline(legend, y, legend + 13, y + 13, BLACK)
        canvas.text(legend + 22, y, "spares taken")
        y += 24
    canvas.fill(legend, y, legend + 14, y + 14, blend(GREY, 0.2))
    canvas.outline(legend, y, legend + 13, y + 13, BLACK)
    canvas.text(legend + 22, y, "memory")
    y += 36
    canvas.text(legend, y, "0 to 7: port bands", 2, GREY)
    canvas.save(out_path)


HEAT = [(0.0, (255, 255, 255)), (0.25, (255, 245, 190)), (0.45, (254, 196, 79)),
        (0.6, (240, 110, 40)), (0.75, (200, 30, 30)), (1.0, (90, 0, 20))]


def heat(share):
    share = max(0.0, min(1.0, share))
    for (low, low_colour), (high, high_colour) in zip(HEAT, HEAT[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(int(round(a + (b - a) * part)) for a, b in zip(low_colour, high_colour))
    return HEAT[-1][1]


def read_congestion(path):
    boxes = set()
    entries = 0
    parsed = 0
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    with open(path) as stream:
        for line in stream:
            entries += line.startswith("violation type:")
            match = pattern.search(line)
            if match:
                parsed += 1
                x0, y0, x1, y1 = map(float, match.groups())
                boxes.add((x0, y0, x1 - x0, y1 - y0))
    if parsed != entries:
        sys.exit(f"unit_picture: {entries} entries in {path}, but {parsed} boxes read")
    return boxes


def congestion(units_path, usage_path, report_path, title, out_path):
    shapes = read_units(units_path)
    with open(usage_path, newline="") as stream:
        gcells = list(csv.DictReader(stream))
    if not gcells:
        sys.exit(f"unit_picture: {usage_path} is empty")
    frame = Frame(shapes["die"][0][0], 480, 20)
    legend = frame.width + 2 * frame.margin + 10
    canvas = Canvas(legend + 300, frame.height + 2 * frame.margin)

    for gcell in gcells:
        box = tuple(float(gcell[key]) for key in ("x", "y", "width", "height"))
        share = max(float(gcell["horizontal"]), float(gcell["vertical"])) / 100.0
        x0, y0, x1, y1 = frame.box(box)
        canvas.fill(x0, y0, max(x0, x1) + 1, max(y0, y1) + 1, heat(share))

    # Gcells that the router's report lists as over its adjusted capacity
    listed = read_congestion(report_path)
    for box in listed:
        x0, y0, x1, y1 = frame.box(box)
        canvas.fill(x0, y0, max(x0, x1) + 1, max(y0, y1) + 1, (0, 90, 255))

    draw_frame(canvas, frame, shapes, lambda unit: (235, 235, 235))

    y = frame.margin
    for line in title.split("|"):
        canvas.text(legend, y, line)
        y += 22
    y += 12
    canvas.text(legend, y, "tracks in use,")
    canvas.text(legend, y + 20, "busier direction")
    y += 48
    for step in range(101):
        canvas.fill(legend, y + 2 * (100 - step), legend + 20, y + 2 * (100 - step) + 2, heat(step / 100.0))
    canvas.outline(legend, y, legend + 20, y + 201, BLACK)
    for percent in (0, 25, 50, 75, 100):
        canvas.text(legend + 28, y + 2 * (100 - percent) - 6, f"{percent}%")
    y += 224
    canvas.fill(legend, y, legend + 14, y + 14, (0, 90, 255))
    canvas.text(legend + 22, y, f"{len(listed)} gcells over")
    canvas.text(legend + 22, y + 20, "adjusted capacity")
    canvas.save(out_path)


USAGE = """usage:
  unit_picture.py placement UNITS.csv TITLE OUT.png [SPARES.csv CHANGES.txt]
  unit_picture.py congestion UNITS.csv USAGE.csv CONGESTION.rpt TITLE OUT.png"""


def main(arguments):
    if len(arguments) in (4, 6) and arguments[0] == "placement":
        placement(*arguments[1:])
    elif len(arguments) == 6 and arguments[0] == "congestion":
        congestion(*arguments[1:])
    else:
        sys.exit(USAGE)


if __name__ == "__main__":
    main(sys.argv[1:])
