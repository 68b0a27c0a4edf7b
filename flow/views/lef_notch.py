#!/usr/bin/env python3
# ============================================================================
# lef_notch.py : clear the notch and free layers in a LEF abstract
# ============================================================================
"""Cut every obstruction rectangle of the abstract against the notch, the
northeast corner left free for the chip, so that the top can route there.
Layers named with --free lose their obstruction altogether: the block's met5
holds only the supply straps, which are pins, and the rest is the chip's."""

import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")


def pieces(box, notch):
    """Parts of box outside notch, as at most four rectangles."""
    x0, y0, x1, y1 = box
    nx0, ny0, nx1, ny1 = notch
    if x1 <= nx0 or x0 >= nx1 or y1 <= ny0 or y0 >= ny1:
        return [box]
    out = []
    if y0 < ny0:
        out.append((x0, y0, x1, ny0))
    if y1 > ny1:
        out.append((x0, ny1, x1, y1))
    low, high = max(y0, ny0), min(y1, ny1)
    if x0 < nx0:
        out.append((x0, low, nx0, high))
    if x1 > nx1:
        out.append((nx1, low, x1, high))
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--notch", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--free", nargs="*", default=[], metavar="LAYER")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.lef).read().splitlines()
    out = []
    in_obs = False
    layer = None
    cut = 0
    freed = 0
    for line in text:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
        elif in_obs and stripped.startswith("LAYER "):
            layer = stripped.split()[1]
            if layer in args.free:
                freed += 1
                continue
        if in_obs and layer in args.free:
            continue
        match = RECT.match(line) if in_obs else None
        if match is None:
            out.append(line)
            continue
        indent = match.group(1)
        box = tuple(float(v) for v in match.group(2, 3, 4, 5))
        parts = pieces(box, args.notch)
        if parts != [box]:
            cut += 1
        for x0, y0, x1, y1 in parts:
            out.append(f"{indent}RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")

    # An abstract with no obstruction over the notch is suspect: the source
    # had none to cut, or the notch coordinates are wrong.
    if cut == 0:
        sys.exit(f"lef_notch: no obstruction of {args.lef} crosses the notch")
    if freed != len(set(args.free)):
        sys.exit(f"lef_notch: {args.lef} has no obstruction on some of {' '.join(args.free)}")
    open(args.out, "w").write("\n".join(out) + "\n")
    print(f"lef_notch: {cut} obstructions cut at the notch, {freed} layers freed")


if __name__ == "__main__":
    main()
