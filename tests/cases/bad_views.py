#!/usr/bin/env python3
# ============================================================================
# bad_views.py : bad abstracts and model for the view read-back checks
# ============================================================================
"""Writes a bad copy of a good hand-off view at run time, one fault a copy:

  notch  the abstract gains a 20 x 20 um met3 obstruction inside the notch
  pin    fe_start moves 1 um south, off the notch's south-facing edge
  arc    the hwdata[13] setup (rising data) of the model is 0.2 ns later
"""

import argparse
import re
import sys

RECT = re.compile(r"^(\s*RECT\s+)([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)(\s*;.*)$")


def notch(lines, args):
    x0, y0 = args.notch[0] + 100.0, args.notch[1] + 40.0
    out, done, in_obs = [], 0, False
    for line in lines:
        out.append(line)
        if line.strip() == "OBS":
            in_obs = True
        if in_obs and line.strip() == "LAYER met3 ;" and not done:
            out.append(f"     RECT {x0:.3f} {y0:.3f} {x0 + 20:.3f} {y0 + 20:.3f} ;")
            done = 1
    return out, done


def pin(lines, args):
    out, done, inside = [], 0, False
    for line in lines:
        if line.strip() == "PIN fe_start":
            inside = True
        elif line.strip() == "END fe_start":
            inside = False
        match = RECT.match(line) if inside else None
        if match:
            head, x0, y0, x1, y1, tail = match.groups()
            line = f"{head}{x0} {float(y0) - 1.0:.3f} {x1} {float(y1) - 1.0:.3f}{tail}"
            done += 1
        out.append(line)
    return out, done


def arc(lines, args):
    out, done, inside, setup = [], 0, False, False
    for line in lines:
        if line.startswith("    pin("):
            inside = line.startswith('    pin("hwdata[13]")')
        if inside and "timing_type" in line:
            setup = "setup_rising" in line
        if inside and setup and "rise_constraint" in line:
            done = -1
        elif done == -1 and "values(" in line:
            value = float(re.search(r'values\("([-\d.]+)"\)', line).group(1))
            line = re.sub(r'values\("[-\d.]+"\)', f'values("{value + 0.2:.5f}")', line)
            done = 1
        out.append(line)
    return out, max(done, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["notch", "pin", "arc"])
    parser.add_argument("good")
    parser.add_argument("bad")
    parser.add_argument("--notch", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    args = parser.parse_args()
    if args.fault == "notch" and not args.notch:
        parser.error("notch needs --notch")

    lines = open(args.good).read().splitlines()
    out, done = {"notch": notch, "pin": pin, "arc": arc}[args.fault](lines, args)
    if not done:
        sys.exit(f"bad_views: {args.fault} found nothing to change in {args.good}")
    open(args.bad, "w").write("\n".join(out) + "\n")
    print(f"bad_views: {args.bad} written ({args.fault}, {done} lines changed)")


if __name__ == "__main__":
    main()
