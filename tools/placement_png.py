#!/usr/bin/env python3
"""Draw a placement picture (PNG) from a nextpnr-ecp5 --write JSON, one colour per design region."""
import argparse
import os
import struct
import sys
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import shell_lock  # noqa: E402

# first matching prefix wins
REGIONS = [
    ("u_shell.u_link_a", (230, 80, 60)),
    ("u_shell.u_link_b", (240, 160, 40)),
    ("u_shell.u_host_if", (60, 140, 230)),
    ("u_shell", (150, 150, 150)),
    ("u_core.g_bank", (60, 180, 90)),
    ("u_core.u_sort.u_path_a", (120, 110, 255)),
    ("u_core.u_sort.u_path_b", (255, 110, 190)),
    ("u_core.u_sort", (235, 225, 90)),
    ("u_core", (40, 200, 200)),
]
OTHER = (90, 90, 90)
SIDES = {True: (60, 140, 230), False: (240, 160, 40)}
OUTLINE = (255, 255, 255)
BACKGROUND = (20, 20, 28)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def colour_of(name):
    for prefix, colour in REGIONS:
        if name.startswith(prefix):
            return colour
    return OTHER


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="JSON written by nextpnr --write")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=3)
    parser.add_argument("--sides", action="store_true", help="shell cells blue and core cells orange")
    args = parser.parse_args()

    cells = shell_lock.routed_cells(args.netlist)
    names = shell_lock.cell_names(cells) if args.sides else {}
    placed = []
    for name, (kind, bel, _) in cells.items():
        match = shell_lock.BEL_TILE.match(bel)
        if match:
            colour = SIDES[shell_lock.is_shell(names[name], kind)] if args.sides else colour_of(name)
            placed.append((int(match.group(1)), int(match.group(2)), colour))
    if not placed:
        sys.exit("placement_png: no placed cell in the netlist")

    columns = max(x for x, _, _ in placed) + 1
    rows = max(y for _, y, _ in placed) + 1
    width, height = columns * args.scale, rows * args.scale
    pixels = bytearray(BACKGROUND * (width * height))
    for x, y, colour in placed:
        for dy in range(args.scale - 1):
            for dx in range(args.scale - 1):
                offset = ((y * args.scale + dy) * width + x * args.scale + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)

    # Shell region outlines
    for x0, y0, x1, y1 in shell_lock.SHELL_REGIONS.values():
        left, top, right, bottom = x0 * args.scale, y0 * args.scale, (x1 + 1) * args.scale - 1, (y1 + 1) * args.scale - 1
        edge = [(x, y) for x in range(left, right + 1) for y in (top, bottom)]
        edge += [(x, y) for y in range(top, bottom + 1) for x in (left, right)]
        for x, y in edge:
            if x < width and y < height:
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(OUTLINE)
    write_png(args.png, width, height, pixels)
    print(f"placement_png: {len(placed)} cells on a {columns} x {rows} grid")


if __name__ == "__main__":
    main()
