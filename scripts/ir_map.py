#!/usr/bin/env python3
"""Static drop maps, one panel a rail, from ir_floorplan.tcl or from the ir folder of a signoff run."""
import argparse
import csv
import struct
import sys
import zlib

FONT = {  # 5 x 7 glyphs, one row a string
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    " ": ["00000"] * 7,
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
    "t": ["01000", "01000", "11100", "01000", "01000", "01001", "00110"],
    "o": ["00000", "00000", "01110", "10001", "10001", "10001", "01110"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
}


def colour(share):
    """Blue at no drop, through green and yellow, to red at the scale's top."""
    share = min(max(share, 0.0), 1.0)
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 190, 90)), (0.66, (240, 220, 40)), (1.0, (220, 40, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(first, second))
    return stops[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def box(self, x0, y0, x1, y1, rgb):
        for y in range(max(0, int(y0)), min(self.height, int(y1) + 1)):
            row = self.pixels[y]
            for x in range(max(0, int(x0)), min(self.width, int(x1) + 1)):
                row[x] = rgb

    def text(self, x, y, words, scale=2):
        for glyph in words:
            for line, bits in enumerate(FONT[glyph]):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.box(x + column * scale, y + line * scale, x + column * scale + scale - 1, y + line * scale + scale - 1, (0, 0, 0))
            x += 6 * scale

    def save(self, path):
        raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in self.pixels)
        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0))
                         + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def floorplan_map(arguments):
    outlines = {row["instance"]: row for row in csv.DictReader(open(f"{arguments.folder}/instances.csv"))}
    if not outlines:
        sys.exit("ir_map: no instances")
    width = max(float(row["x1"]) for row in outlines.values())
    height = max(float(row["y1"]) for row in outlines.values())
    scale, margin, label = arguments.pixels, 10, 30
    panel = int(height * scale) + label + margin
    canvas = Canvas(int(width * scale) + 2 * margin, 2 * panel + 40)

    for index, (net, nominal) in enumerate((("VDD", arguments.supply), ("VSS", 0.0))):
        drops = {}
        for row in csv.DictReader(open(f"{arguments.folder}/{net}.voltage.csv")):
            name = row["Instance"].replace("\\", "")
            drops[name] = max(drops.get(name, 0.0), abs(float(row["Voltage"]) - nominal) * 1000)
        if not drops:
            sys.exit(f"ir_map: no voltages for {net}")
        top = index * panel
        worst = max(drops.values())
        canvas.text(margin, top + 6, f"{net} max {worst:.1f} mV {100 * worst / 1000 / arguments.supply:.2f}%")
        canvas.box(margin, top + label, margin + width * scale, top + label + height * scale, (225, 225, 225))
        # macros first, so that the cells beside them stay visible
        for name in sorted(drops, key=lambda name: outlines[name]["master"] not in ("vce_lane", "fakeram_256x128")):
            if name not in outlines:
                sys.exit(f"ir_map: {name} has no outline")
            row = outlines[name]
            x0, y0, x1, y1 = (float(row[key]) * scale for key in ("x0", "y0", "x1", "y1"))
            flip = top + label + height * scale
            canvas.box(margin + x0, flip - y1, margin + max(x1, x0 + 1), flip - y0, colour(drops[name] / arguments.scale_mv))

        # feed points of this rail's bumps
        for point in csv.DictReader(open(f"{arguments.folder}/bump_points.csv")):
            if point["net"] == net:
                x, y = margin + float(point["x"]) * scale, top + label + (height - float(point["y"])) * scale
                canvas.box(x - 1, y - 1, x + 1, y + 1, (0, 0, 0))
    return canvas, 2 * panel


# Each supply pin of the signoff run is a point: a pixel shows the worst drop
# of the pins that fall in it.
def signoff_map(arguments):
    panels = []
    for net, nominal in (("VDD", arguments.supply), ("VSS", 0.0)):
        path = f"{arguments.folder}/{net}.voltage.csv"
        points = []
        for row in csv.DictReader(open(path)):
            points.append((float(row["X location"]), float(row["Y location"]),
                           abs(float(row["Voltage"]) - nominal) * 1000))
        if not points:
            sys.exit(f"ir_map: no voltages in {path}")
        panels.append((net, points))
    width, height = arguments.die
    scale, margin, label = arguments.pixels, 10, 30
    panel = int(height * scale) + label + margin
    canvas = Canvas(int(width * scale) + 2 * margin, 2 * panel + 40)
    for index, (net, points) in enumerate(panels):
        top = index * panel
        worst = max(drop for _, _, drop in points)
        canvas.text(margin, top + 6, f"{net} max {worst:.2f} mV {100 * worst / 1000 / arguments.supply:.3f}%")
        canvas.box(margin, top + label, margin + width * scale, top + label + height * scale, (225, 225, 225))
        pixels = {}
        for x, y, drop in points:
            key = (int(x * scale), int((height - y) * scale))
            pixels[key] = max(pixels.get(key, 0.0), drop)
        for (x, y), drop in pixels.items():
            canvas.box(margin + x, top + label + y, margin + x + 1, top + label + y + 1, colour(drop / arguments.scale_mv))
    return canvas, 2 * panel


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="ir_floorplan.tcl's report folder, or a signoff run's ir folder with --die")
    parser.add_argument("png")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um; reads the signoff run's NET.voltage.csv")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale-mv", type=float, default=13.3, help="top of the colour scale")
    parser.add_argument("--pixels", type=float, default=2.0, help="pixels a micron")
    arguments = parser.parse_args()

    canvas, bar = signoff_map(arguments) if arguments.die else floorplan_map(arguments)
    bar += 5
    for step in range(200):
        canvas.box(10 + step * 2, bar, 10 + step * 2 + 1, bar + 10, colour(step / 199))
    canvas.text(10, bar + 14, f"0-{arguments.scale_mv:.1f} mV")
    canvas.save(arguments.png)


if __name__ == "__main__":
    main()
