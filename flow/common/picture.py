import struct
import sys
import zlib

PALETTE = [
    (230, 97, 1), (253, 184, 99), (94, 60, 153), (178, 171, 210), (27, 158, 119),
    (217, 95, 2), (117, 112, 179), (231, 41, 138), (102, 166, 30), (230, 171, 2),
]
OTHER = (120, 120, 120)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def read_shapes(path):
    shapes = []
    with open(path) as dump:
        for line in dump:
            kind, group, *box = line.split()
            shapes.append((kind, group, [int(v) for v in box]))
    return shapes


def main(source, target, blocks=(), size=800):
    shapes = read_shapes(source)
    die = next(box for kind, _, box in shapes if kind == "die")

    # Each block instance gets its block's cells and macros, moved to its
    # origin. The blocks stand unturned (R0).
    own = {}
    for entry in blocks:
        master, path = entry.split("=", 1)
        own[master] = [s for s in read_shapes(path) if s[0] in ("cell", "macro", "tap")]
    placed = []
    for kind, group, box in shapes:
        if kind != "block":
            continue
        if group not in own:
            sys.exit(f"picture: no shapes for block {group}")
        placed.append(("macro_outline", group, box))
        for inner_kind, inner_group, inner in own[group]:
            moved = [inner[0] + box[0], inner[1] + box[1], inner[2] + box[0], inner[3] + box[1]]
            placed.append((inner_kind, inner_group, moved))
    shapes = [s for s in shapes if s[0] != "block"] + placed
    scale = size / max(die[2] - die[0], die[3] - die[1])
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [[255] * (3 * width) for _ in range(height)]

    def fill(box, colour, outline=False):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width - 1, int((box[2] - die[0]) * scale))
        y0 = max(0, int((die[3] - box[3]) * scale))
        y1 = min(height - 1, int((die[3] - box[1]) * scale))
        for y in range(y0, y1 + 1):
            row = pixels[y]
            for x in range(x0, x1 + 1):
                if outline and y0 < y < y1 and x0 < x < x1:
                    continue
                row[3 * x:3 * x + 3] = colour

    slices = sorted({g for k, g, _ in shapes if k == "cell" and g.startswith("g_slice")},
                    key=lambda g: int("".join(c for c in g if c.isdigit()) or 0))
    colours = {g: PALETTE[i % len(PALETTE)] for i, g in enumerate(slices)}
    units = sorted({g.rstrip("0123456789") for k, g, _ in shapes
                    if k == "cell" and g.startswith("u_") and g not in colours})
    for g in {g for k, g, _ in shapes if k == "cell" and g.startswith("u_")}:
        colours.setdefault(g, PALETTE[(units.index(g.rstrip("0123456789")) + 3) % len(PALETTE)])
    for kind, group, box in shapes:
        if kind == "core":
            fill(box, (0, 0, 0), outline=True)
        elif kind == "tap":
            fill(box, (200, 200, 200))
    # Unnamed logic first, so that the named units' registers stay visible.
    for kind, group, box in shapes:
        if kind == "cell" and group not in colours:
            fill(box, OTHER)
    for kind, group, box in shapes:
        if kind == "cell" and group in colours:
            fill(box, colours[group])
    for kind, group, box in shapes:
        if kind == "macro_outline":
            fill(box, (0, 0, 0), outline=True)
        elif kind == "macro":
            fill(box, (40, 40, 120))
        elif kind == "pin":
            grown = [box[0] - 250, box[1] - 250, box[2] + 250, box[3] + 250]
            fill(grown, (220, 0, 0))
    write_png(target, width, height, pixels)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
