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


def main(source, target, size=800):
    shapes = []
    with open(source) as dump:
        for line in dump:
            kind, group, *box = line.split()
            shapes.append((kind, group, [int(v) for v in box]))
    die = next(box for kind, _, box in shapes if kind == "die")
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
    for kind, group, box in shapes:
        if kind == "core":
            fill(box, (0, 0, 0), outline=True)
        elif kind == "tap":
            fill(box, (200, 200, 200))
        elif kind == "cell":
            fill(box, colours.get(group, OTHER))
    for kind, group, box in shapes:
        if kind == "macro":
            fill(box, (40, 40, 120))
        elif kind == "pin":
            grown = [box[0] - 250, box[1] - 250, box[2] + 250, box[3] + 250]
            fill(grown, (220, 0, 0))
    write_png(target, width, height, pixels)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
