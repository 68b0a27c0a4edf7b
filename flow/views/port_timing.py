#!/usr/bin/env python3
# ============================================================================
# port_timing.py : model wrapper and port timing comparison
# ============================================================================
"""Model wrapper and the comparison of the port figures of a Liberty model
against those of the routed netlist with its extraction."""

import argparse
import os
import re
import sys

# write_timing_model takes the setup, hold and late clock-to-output figures from
# the same database and extraction, so the two sides differ only where the model
# approximates. Its clock-to-output tables add the chip's load through the
# output driver's own table, without the resistance of the block's wire to the
# pin, and interpolate linearly between load points; values carry 5 decimals.
# The tolerance is a tenth of the 0.2 ns shift that the bad model must show.
TOLERANCE = 0.020

GROUPS = [
    ("fe_sample", "clk_sample", r"fe_sample\[\d+\]"),
    ("fe_code_index", "clk_sample", r"fe_code_index\[\d+\]"),
    ("fe_valid, fe_start", "clk_sample", r"fe_valid|fe_start"),
    ("rst_sample_n", "clk_sample", r"rst_sample_n"),
    ("tb_time", "clk_sample", r"tb_time\[\d+\]"),
    ("ts_ready", "clk_sample", r"ts_ready"),
    ("sfd_strobe, ts_valid", "clk_sample", r"sfd_strobe|ts_valid"),
    ("ts_record", "clk_sample", r"ts_record\[\d+\]"),
    ("scan_in[6:0]", "clk_sample", r"scan_in\[[0-6]\]"),
    ("scan_out[6:0]", "clk_sample", r"scan_out\[[0-6]\]"),
    ("AHB inputs", "hclk", r"hsel|haddr\[\d+\]|htrans\[\d+\]|hwrite|hsize\[\d+\]|hwdata\[\d+\]|hready"),
    ("hresetn", "hclk", r"hresetn"),
    ("AHB outputs", "hclk", r"hrdata\[\d+\]|hreadyout|hresp"),
    ("scan_in[7]", "hclk", r"scan_in\[7\]"),
    ("scan_out[7]", "hclk", r"scan_out\[7\]"),
    ("scan_en, test_mode", None, r"scan_en|test_mode"),
]

# Figure from slack, by the index of its slack in (max rise, max fall, min rise,
# min fall). The model holds only the late clock-to-output and serves it for the
# early one too, which agrees with the layout only where one path reaches the pin.
CHECKS = {
    "input": [("setup", 0, lambda period, slack: period - slack),
              ("hold", 2, lambda period, slack: -slack)],
    "output": [("clock-to-output late", 0, lambda period, slack: period - slack),
               ("clock-to-output early", 2, lambda period, slack: slack)],
}


# ============================================================================
# Wrapper
# ============================================================================

def wrapper(args):
    text = open(args.lib).read()
    widths = {match.group(1): (match.group(2), match.group(3))
              for match in re.finditer(r'type \("(\w+)"\) \{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', text)}
    cell = re.search(r'cell \("(\w+)"\)', text).group(1)
    names, declarations = [], []
    for match in re.finditer(r'^    (bus|pin)\("([^"\[]+)"\) \{\n\s*(?:bus_type : \w+;\n\s*)?direction : (\w+);',
                             text, re.M):
        kind, name, direction = match.groups()
        width = "[{}:{}] ".format(*widths[name]) if kind == "bus" else ""
        names.append(name)
        declarations.append(f"  {direction} {width}{name};")
    if not names:
        sys.exit(f"port_timing: no ports in {args.lib}")
    connections = ", ".join(f".{name}({name})" for name in names)
    with open(args.out, "w") as out:
        out.write(f"module oahu_sfd_top ({', '.join(names)});\n")
        out.write("\n".join(declarations) + "\n")
        out.write(f"  {cell} u_block ({connections});\nendmodule\n")


# ============================================================================
# Comparison
# ============================================================================

def read_figures(path):
    clocks, ports = {}, {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words[0] == "corner":
            continue
        if words[0] == "clock" and len(words) == 3:
            clocks[words[1]] = float(words[2])
        elif words[0] == "port" and len(words) == 7:
            ports[words[1]] = (words[2], [None if value == "-" else float(value) for value in words[3:]])
        else:
            sys.exit(f"port_timing: {path} line {number} not understood: {line.strip()}")
    return clocks, ports


def group_of(port):
    found = [group for group in GROUPS if re.fullmatch(group[2], port)]
    return found[0] if len(found) == 1 else None


def compare(args):
    rows, misses = [], 0
    for corner in args.corners:
        sides = [read_figures(os.path.join(args.folder, f"{side}_{corner}.txt")) for side in ("model", "layout")]
        (model_clocks, model), (layout_clocks, layout) = sides
        for port in sorted(set(model) | set(layout)):
            if port in ("VDD", "VSS") and port not in layout:
                continue
            if group_of(port) is None or port not in model or port not in layout:
                rows.append((port, corner, "port", "", "", "", port, "FAIL"))
                misses += 1
        for name, clock, pattern in GROUPS:
            members = [port for port in layout if re.fullmatch(pattern, port)]
            if not members:
                rows.append((name, corner, "ports", "", "", "", "none in the layout", "FAIL"))
                misses += 1
                continue
            direction = layout[members[0]][0]
            for check, index, figure in CHECKS[direction]:
                worst, timed, mismatch = None, 0, []
                for port in members:
                    if port not in model:
                        continue
                    for edge, offset in (("rise", 0), ("fall", 1)):
                        model_slack = model[port][1][index + offset]
                        layout_slack = layout[port][1][index + offset]
                        if model_slack is None and layout_slack is None:
                            continue
                        if model_slack is None or layout_slack is None or clock is None:
                            mismatch.append(f"{port} {edge}")
                            continue
                        timed += 1
                        values = (figure(model_clocks[clock], model_slack), figure(layout_clocks[clock], layout_slack))
                        if worst is None or abs(values[0] - values[1]) > abs(worst[0] - worst[1]):
                            worst = (*values, f"{port} {edge}")
                if mismatch:
                    rows.append((name, corner, check, "", "", "", "path on one side only: " + ", ".join(mismatch[:3]), "FAIL"))
                    misses += 1
                elif worst is None:
                    rows.append((name, corner, check, "-", "-", "-", "no path on either side", "pass"))
                else:
                    model_value, layout_value, where = worst
                    difference = model_value - layout_value
                    result = "pass" if abs(difference) <= TOLERANCE else "FAIL"
                    misses += result == "FAIL"
                    rows.append((name, corner, check, f"{model_value:.3f}", f"{layout_value:.3f}",
                                 f"{difference:+.3f}", f"{where} ({timed} timed)", result))

    header = ("Group", "Corner", "Check", "Model", "Layout", "Difference", "At the port", "Result")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    print(f"Figures in ns at the port of the group with the largest difference; tolerance {TOLERANCE:.3f} ns")
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    print(f"PORT TIMING {'FAIL (' + str(misses) + ' rows)' if misses else 'PASS'}")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrap = commands.add_parser("wrapper")
    wrap.add_argument("lib")
    wrap.add_argument("out")
    check = commands.add_parser("compare")
    check.add_argument("folder")
    check.add_argument("corners", nargs="+")
    args = parser.parse_args()
    if args.command == "wrapper":
        wrapper(args)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
