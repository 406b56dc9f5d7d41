"""Picture of a functional ECO: where its cells are.

Reads the shapes dumps that flow/common/image.tcl writes of the start and
of the changed database, the patch's report and the timing round's swap
reports, and draws the changed top with every cell in light grey, macros and
hardened blocks as outlines, and on top of them, each grown so that it
shows: the patch's new cells (red), the start's cells that the patch
removed (black, at their place in the start) and the cells that a timing
round swapped to another threshold voltage (blue).

    python3 flow/eco/picture.py START.shapes CHANGED.shapes OUT.png \
        --removed NAME ... --swapped VT_REPORT ...

Exits with an error if a named cell is in neither dump, or if a report has
no swap line and no final count.
"""
import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 2)[0] + "/common")
from picture import read_shapes, write_png  # noqa: E402

GREY = (215, 215, 215)
OUTLINE = (0, 0, 0)
NEW = (220, 0, 0)
REMOVED = (0, 0, 0)
SWAPPED = (0, 70, 230)


def swapped_names(path):
    names = []
    counted = None
    with open(path) as report:
        for line in report:
            match = re.match(r"^(\S+)\s+\S+_ASAP7_75t_\S+\s+->\s+\S+_ASAP7_75t_\S+\s+endpoint", line)
            if match:
                names.append(match.group(1))
            match = re.match(r"^(\d+) swaps;", line)
            if match:
                counted = int(match.group(1))
    if counted is None:
        sys.exit(f"eco picture: {path} has no final count of swaps")
    if counted != len(names):
        sys.exit(f"eco picture: {path} counts {counted} swaps but lists {len(names)}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("changed")
    parser.add_argument("out")
    parser.add_argument("--removed", nargs="*", default=[])
    parser.add_argument("--swapped", nargs="*", default=[])
    parser.add_argument("--new-prefix", default="eco_cell_")
    parser.add_argument("--size", type=int, default=1800)
    parser.add_argument("--grow-um", type=float, default=1.2)
    parser.add_argument("--dbu", type=int, default=1000, help="database units a micron")
    args = parser.parse_args()

    changed = read_shapes(args.changed)
    start = {group: box for kind, group, box in read_shapes(args.start) if kind == "cell"}
    die = next(box for kind, _, box in changed if kind == "die")
    cells = {group: box for kind, group, box in changed if kind == "cell"}
    new = [name for name in cells if name.startswith(args.new_prefix)]
    if not new:
        sys.exit(f"eco picture: no cell named {args.new_prefix}* in {args.changed}")
    swapped = [name for report in args.swapped for name in swapped_names(report)]
    for name in swapped:
        if name not in cells:
            sys.exit(f"eco picture: swapped cell {name} is not in {args.changed}")
    for name in args.removed:
        if name not in start:
            sys.exit(f"eco picture: removed cell {name} is not in {args.start}")
        if name in cells:
            sys.exit(f"eco picture: removed cell {name} is still in {args.changed}")

    scale = args.size / max(die[2] - die[0], die[3] - die[1])
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [[255] * (3 * width) for _ in range(height)]
    grow = int(args.grow_um * args.dbu)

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

    def grown(box):
        return [box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow]

    for kind, group, box in changed:
        if kind == "cell":
            fill(box, GREY)
    for kind, group, box in changed:
        if kind in ("core", "macro"):
            fill(box, OUTLINE, outline=True)
    for name in args.removed:
        fill(grown(start[name]), REMOVED)
    for name in new:
        fill(grown(cells[name]), NEW)
    for name in swapped:
        fill(grown(cells[name]), SWAPPED)
    write_png(args.out, width, height, pixels)
    print(f"eco picture: {len(new)} new, {len(args.removed)} removed, {len(swapped)} swapped, {args.out}")


if __name__ == "__main__":
    main()
