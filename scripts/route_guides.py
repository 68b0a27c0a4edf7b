#!/usr/bin/env python3
"""Detours and demand in a global router's guide file.

Reads route.guide (the guides that global routing writes for detailed routing)
and reports, for 2-pin nets, how far the guides run beyond the pins' bounding
box. With --map it draws a demand map: per 6.9 um gcell, red is the share of
horizontal capacity (met1, met3) taken by guides, green the share of vertical
capacity (met2, met4); macro outlines from --macros are drawn in blue.

A 2-pin net is one whose guide has exactly two li1 boxes (its two cell pins).
Excess is the guide length beyond the pins' half-perimeter and one gcell at
each end; a detour is a net whose guides are longer than twice the half-
perimeter plus 100 um.

Exit status 1 when the file holds no guide, or a line cannot be read.
"""

import argparse
import struct
import sys
import zlib

GCELL = 6900            # database units (nm) per gcell on sky130hd
# Tracks per gcell after the global-route adjustments of route.tcl
H_TRACKS = (6.9 / 0.34) * 0.75 + (6.9 / 0.68) * 0.9
V_TRACKS = (6.9 / 0.46) * 0.8 + (6.9 / 0.92) * 0.9


def read_guides(path):
    nets = []
    name = None
    boxes = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            if line == "(":
                boxes = []
            elif line == ")":
                if name is None or boxes is None:
                    raise ValueError(f"{path}:{number}: ')' without a net")
                nets.append((name, boxes))
                name, boxes = None, None
            elif boxes is not None:
                fields = line.split()
                if len(fields) != 5:
                    raise ValueError(f"{path}:{number}: not a guide box: {line}")
                boxes.append((*map(int, fields[:4]), fields[4]))
            else:
                name = line
    if not nets:
        raise ValueError(f"{path}: no guide")
    return nets


def length(boxes):
    return sum(max(x1 - x0, y1 - y0) - GCELL for x0, y0, x1, y1, layer in boxes if layer != "li1")


def detours(nets):
    two_pin = excess = count = 0
    for _, boxes in nets:
        pins = {(b[0], b[1]) for b in boxes if b[4] == "li1"}
        if len(pins) != 2:
            continue
        (ax, ay), (bx, by) = pins
        half = abs(ax - bx) + abs(ay - by)
        run = length(boxes)
        two_pin += 1
        excess += max(0, run - half - 2 * GCELL)
        if run > 2 * half + 100000:
            count += 1
    return two_pin, excess, count


def write_png(path, rows):
    height, width = len(rows), len(rows[0]) // 3
    raw = b"".join(b"\x00" + bytes(row) for row in reversed(rows))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def demand_map(nets, macros, path):
    right = max(b[2] for _, boxes in nets for b in boxes)
    top = max(b[3] for _, boxes in nets for b in boxes)
    for box in macros:
        right, top = max(right, box[2]), max(top, box[3])
    width, height = right // GCELL + 1, top // GCELL + 1
    horizontal = [[0] * width for _ in range(height)]
    vertical = [[0] * width for _ in range(height)]
    for _, boxes in nets:
        for x0, y0, x1, y1, layer in boxes:
            grid = horizontal if layer in ("met1", "met3") else vertical if layer in ("met2", "met4") else None
            if grid is None:
                continue
            for gy in range(y0 // GCELL, (y1 - 1) // GCELL + 1):
                row = grid[gy]
                for gx in range(x0 // GCELL, (x1 - 1) // GCELL + 1):
                    row[gx] += 1
    pixels = [[0] * (3 * width) for _ in range(height)]
    for gy in range(height):
        for gx in range(width):
            pixels[gy][3 * gx] = min(255, int(255 * horizontal[gy][gx] / H_TRACKS))
            pixels[gy][3 * gx + 1] = min(255, int(255 * vertical[gy][gx] / V_TRACKS))
    for x0, y0, x1, y1 in macros:
        a, b, c, d = x0 // GCELL, y0 // GCELL, min(x1 // GCELL, width - 1), min(y1 // GCELL, height - 1)
        for gy in range(b, d + 1):
            pixels[gy][3 * a + 2] = pixels[gy][3 * c + 2] = 255
        for gx in range(a, c + 1):
            pixels[b][3 * gx + 2] = pixels[d][3 * gx + 2] = 255
    write_png(path, pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("guide")
    parser.add_argument("--map", help="PNG demand map to write")
    parser.add_argument("--macros", help="file of macro outlines, 'x0 y0 x1 y1' in database units per line")
    args = parser.parse_args()
    try:
        nets = read_guides(args.guide)
        macros = []
        if args.macros:
            with open(args.macros) as handle:
                for number, line in enumerate(handle, 1):
                    if line.strip():
                        fields = line.split()
                        if len(fields) != 4:
                            raise ValueError(f"{args.macros}:{number}: not an outline: {line.strip()}")
                        macros.append(tuple(map(int, fields)))
    except (OSError, ValueError) as error:
        print(f"route_guides: {error}", file=sys.stderr)
        return 1
    total = sum(length(boxes) for _, boxes in nets)
    two_pin, excess, count = detours(nets)
    print(f"nets {len(nets)}")
    print(f"guide length um {total / 1000:.0f}")
    print(f"2-pin nets {two_pin}")
    print(f"2-pin excess um {excess / 1000:.0f}")
    print(f"2-pin detours {count}")
    if args.map:
        demand_map(nets, macros, args.map)
    return 0


if __name__ == "__main__":
    sys.exit(main())
