#!/usr/bin/env python3
# ============================================================================
# approved_cells.py : approved cell list and netlist check
# ============================================================================

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import tempfile

PREFIX = "sky130_fd_sc_hd__"
MACROS = {"sky130_sram_1kbyte_1rw1r_32x256_8"}
CLOCK_CELLS = ["clkbuf_2", "clkbuf_4", "clkbuf_8", "clkinv_2", "clkinv_4", "clkinv_8",
               "sdlclkp_1", "sdlclkp_2", "sdlclkp_4"]
PHYSICAL = re.compile(r"(^|_)(tap\w*|decap\w*|fill|conb|diode)_\d+$")
DEFAULT_CELLS = "build/cells"


# ---------------------------------------------------------------- Liberty

def library_path():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return os.path.join(root, "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")


def lef_path():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return os.path.join(root, "sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef")


def read_liberty(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if not name.startswith(PREFIX):
            continue
        end = text.find('cell (', match.end())
        body = text[match.end():end if end > 0 else len(text)]
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\bdirection\s*:\s*"?(\w+)"?', body, re.S):
            pins[pin.group(1)] = pin.group(3)
        cells[name[len(PREFIX):]] = pins
    return cells


def read_lef_cells(path):
    names = re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M)
    return [name[len(PREFIX):] for name in names if name.startswith(PREFIX)]


# ---------------------------------------------------------------- rules

def drive(name):
    match = re.search(r"_(\d+)$", name)
    return int(match.group(1)) if match else 0


def exclusion(name, pins):
    if PHYSICAL.search(name):
        return None
    inputs = [pin for pin, direction in pins.items() if direction == "input"]
    if len(inputs) >= 5:
        return "%d inputs" % len(inputs)
    if name.startswith("mux4"):
        return "4:1 multiplexer"
    inverted = [pin for pin in inputs if pin.endswith("_N")]
    if inverted or name.startswith("fahcin"):
        return "inverted input %s" % (",".join(inverted) or "CIN")
    if drive(name) > 8:
        return "drive %d" % drive(name)
    return None


def derive(library, lef, out):
    cells = read_liberty(library)
    for name in read_lef_cells(lef):
        if name not in cells and PHYSICAL.search(name):
            cells[name] = {}

    approved = []
    excluded = []
    for name in sorted(cells):
        reason = exclusion(name, cells[name])
        if reason:
            excluded.append((name, reason))
        else:
            approved.append(name)

    hold = [name for name in approved if re.match(r"^(buf_\d+|dlygate4sd\d_\d+)$", name)]
    delays = [name for name in approved if re.match(r"^(clkdlybuf4s|dlymetal6s)", name)]
    clock = [name for name in CLOCK_CELLS if name in approved]

    os.makedirs(out, exist_ok=True)
    full = lambda names: "".join(PREFIX + name + "\n" for name in names)
    open(os.path.join(out, "approved.txt"), "w").write(full(approved))
    open(os.path.join(out, "excluded.txt"), "w").write(
        "".join("%s%s  %s\n" % (PREFIX, name, reason) for name, reason in excluded))

    # Delay cells outside the hold family stay approved but are kept from the
    # tools, so that hold repair can only pick buffers and dlygate4sd.
    open(os.path.join(out, "dont_use.txt"), "w").write(full([name for name, _ in excluded] + delays))
    open(os.path.join(out, "clock.txt"), "w").write(full(clock))
    open(os.path.join(out, "hold.txt"), "w").write(full(hold))
    json.dump({PREFIX + name: pins for name, pins in cells.items()},
              open(os.path.join(out, "pins.json"), "w"), indent=0, sort_keys=True)
    print("approved %d, excluded %d, clock %d, hold %d (from %s)"
          % (len(approved), len(excluded), len(clock), len(hold), os.path.basename(library)))


# ---------------------------------------------------------------- Verilog netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def expression(toks, i):
    """Return the bits of a connection expression and the index after it."""
    bits = []
    if toks[i] == "{":
        i += 1
        while toks[i] != "}":
            if toks[i] == ",":
                i += 1
                continue
            part, i = expression(toks, i)
            bits.extend(part)
        return bits, i + 1
    name = toks[i].rstrip()
    i += 1
    if name.startswith("\\"):
        name = name[1:]
    if i < len(toks) and toks[i] == "[":
        close = toks.index("]", i)
        name += "[" + "".join(toks[i + 1:close]) + "]"
        i = close + 1
    return [name], i


def parse_netlist(path):
    toks = tokens(open(path).read())
    modules = {}
    i = 0
    while i < len(toks):
        if toks[i] != "module":
            i += 1
            continue
        name = toks[i + 1].lstrip("\\")
        module = {"instances": [], "assigns": [], "ports": []}
        modules[name] = module
        i += 2
        if toks[i] == "(":
            close = toks.index(")", i)
            module["ports"] = [tok.lstrip("\\") for tok in toks[i + 1:close] if tok != ","]
            i = close + 1
        while toks[i] != "endmodule":
            word = toks[i]
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                i = toks.index(";", i) + 1
            elif word == "assign":
                left, j = expression(toks, i + 1)
                right, j = expression(toks, j + 1) if toks[j] == "=" else ([], j)
                module["assigns"].extend(zip(left, right))
                i = toks.index(";", j) + 1
            elif word == ";":
                i += 1
            else:
                cell = word.lstrip("\\")
                j = i + 1
                if toks[j] == "#":
                    depth = 0
                    j += 1
                    while True:
                        depth += toks[j] == "("
                        depth -= toks[j] == ")"
                        j += 1
                        if depth == 0:
                            break
                instance = toks[j].lstrip("\\")
                j += 1
                if toks[j] == "[":
                    j = toks.index("]", j) + 1
                connections = {}
                j += 1
                while toks[j] != ")":
                    if toks[j] == "." and toks[j + 2] == "(":
                        pin = toks[j + 1]
                        if toks[j + 3] == ")":
                            bits, j = [], j + 4
                        else:
                            bits, j = expression(toks, j + 3)
                            j += 1
                        connections[pin] = bits
                    else:
                        j += 1
                module["instances"].append((cell, instance, connections))
                i = toks.index(";", j) + 1
        i += 1
    return modules


def flatten(modules):
    """Instances of the top module with nets joined across hierarchy and assigns."""
    used = {cell for module in modules.values() for cell, _, _ in module["instances"]}
    tops = [name for name in modules if name not in used] or list(modules)
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    def join(a, b):
        a, b = find(a), find(b)
        if a != b:
            parent[a] = b

    leaves = []

    def walk(name, prefix):
        module = modules[name]
        for left, right in module["assigns"]:
            join(prefix + left, prefix + right)
        for cell, instance, connections in module["instances"]:
            path = prefix + instance
            if cell in modules:
                for pin, bits in connections.items():
                    for k, bit in enumerate(bits):
                        inner = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - k)
                        join(path + "/" + inner, prefix + bit)
                walk(cell, path + "/")
            else:
                leaves.append((cell, path, {pin: [prefix + bit for bit in bits] for pin, bits in connections.items()}))

    walk(tops[0], "")
    return tops[0], modules[tops[0]]["ports"], leaves, find


def netlist_from_odb(path):
    handle, verilog = tempfile.mkstemp(suffix=".v")
    os.close(handle)
    script = "read_db %s\nwrite_verilog %s\nexit\n" % (path, verilog)
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit"], input=script, text=True,
                   stdout=subprocess.DEVNULL, check=True)
    return verilog


# ---------------------------------------------------------------- check

def read_list(path):
    return {line.split()[0] for line in open(path) if line.strip()}


def clock_cells(top_ports, leaves, find, pins, clocks):
    loads = {}
    drivers = {}
    by_path = {path: connections for _, path, connections in leaves}
    for cell, path, connections in leaves:
        directions = pins.get(cell, {})
        for pin, bits in connections.items():
            for bit in bits:
                if directions.get(pin) == "output":
                    drivers.setdefault(find(bit), []).append((cell, path))
                else:
                    loads.setdefault(find(bit), []).append((cell, path, pin))

    seen = set()
    found = []
    frontier = [find(port) for port in clocks]
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, path, pin in loads.get(net, []):
            directions = pins.get(cell)
            if directions is None:
                continue
            outputs = [name for name, direction in directions.items() if direction == "output"]
            if not outputs:
                continue
            short = cell[len(PREFIX):]
            if short.startswith(("dlclkp", "sdlclkp")) and pin != "CLK":
                continue
            if short.startswith(("df", "sdf", "edf", "sedf", "dlx", "dlr")):
                continue
            found.append((cell, path))
            connections = by_path[path]
            for name in outputs:
                frontier.extend(find(bit) for bit in connections.get(name, []))
    return found


def check(netlists, cells, clocks):
    approved = read_list(os.path.join(cells, "approved.txt"))
    clock_list = read_list(os.path.join(cells, "clock.txt"))
    pins = json.load(open(os.path.join(cells, "pins.json")))
    failed = False
    for path in netlists:
        verilog = netlist_from_odb(path) if path.endswith(".odb") else path
        modules = parse_netlist(verilog)
        top, ports, leaves, find = flatten(modules)
        offenders = [(cell, name) for cell, name, _ in leaves if cell not in approved and cell not in MACROS]
        present = [port for port in clocks if port in ports]
        on_clock = clock_cells(ports, leaves, find, pins, present)
        clock_offenders = [(cell, name) for cell, name in on_clock if cell not in clock_list]
        for cell, name in offenders:
            print("%s: %s is %s, not approved" % (path, name, cell))
        for cell, name in clock_offenders:
            print("%s: %s is %s on a clock net, not a clock cell" % (path, name, cell))
        status = "FAIL" if offenders or clock_offenders else "PASS"
        print("%s %s: %d instances, %d not approved, %d of %d clock-net cells off the clock list (clocks %s)"
              % (status, path, len(leaves), len(offenders), len(clock_offenders), len(on_clock),
                 " ".join(present) or "none"))
        failed |= bool(offenders or clock_offenders)
    return 1 if failed else 0


# ---------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser(description="Approved sky130_fd_sc_hd cells")
    sub = parser.add_subparsers(dest="mode", required=True)
    make = sub.add_parser("derive", help="write the lists")
    make.add_argument("--lib", default=library_path())
    make.add_argument("--lef", default=lef_path())
    make.add_argument("--out", default=DEFAULT_CELLS)
    test = sub.add_parser("check", help="check netlists against the lists")
    test.add_argument("netlists", nargs="+")
    test.add_argument("--cells", default=DEFAULT_CELLS)
    test.add_argument("--clocks", default="clk_sample,hclk")
    args = parser.parse_args()

    if args.mode == "derive":
        derive(args.lib, args.lef, args.out)
        return 0
    if not os.path.exists(os.path.join(args.cells, "pins.json")):
        derive(library_path(), lef_path(), args.cells)
    return check(args.netlists, args.cells, args.clocks.split(","))


if __name__ == "__main__":
    sys.exit(main())
