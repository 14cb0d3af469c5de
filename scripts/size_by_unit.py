#!/usr/bin/env python3
"""Cells and area of the flat synthesized netlist by unit and sub-unit."""

import argparse
import gzip
import re
import sys
from collections import defaultdict

instance_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?=,\s*\.|$)", re.S)
net_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?")
constant_pattern = re.compile(r"\d*'[bhdBHD][0-9a-fA-FxzXZ_]+")
output_pattern = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
liberty_pattern = re.compile(r"\b(cell|pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)|\b(direction|area)\s*:\s*\"?([\w.]+)\"?")
KINDS = ("register", "logic", "clock gate", "memory")
ADDED = (("rebuffer", "timing repair"), ("remap", "timing repair"), ("hold", "hold repair"),
         ("load_slew", "slew and load repair"), ("scan_en_buffer", "scan enable tree"), ("clkbuf", "clock tree"),
         ("input", "port buffers"), ("output", "port buffers"))


def read_liberty(paths):
    area = {}
    outputs = defaultdict(set)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        for group, name, attribute, value in liberty_pattern.findall(text):
            if group == "cell":
                cell, pin = name, None
            elif group:
                pin = name.split("[")[0]
            elif attribute == "area" and pin is None and cell not in area:
                area[cell] = float(value)
            elif attribute == "direction" and pin and value == "output":
                outputs[cell].add(pin)
    return area, outputs


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module ")) + 1:]

    ports = []
    for high, low, name in output_pattern.findall(body):
        ports += [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]

    cells = {}
    for master, name, connections in instance_pattern.findall(body):
        if master in ("input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, expression in pin_pattern.findall(connections.strip()):
            expression = constant_pattern.sub(" ", expression)
            pins[pin] = [net if net.startswith("\\") else re.sub(r"\s+", "", net)
                         for net in net_pattern.findall(expression)]
        cells[name.lstrip("\\")] = (master, pins)
    return cells, ports


def kind(master):
    if master.startswith(("DFF", "SDF")):
        return "register"
    if master.startswith("ICG"):
        return "clock gate"
    if master.startswith("fake"):
        return "memory"
    return "logic"


# hierarchy of a cell name, generate indices folded
def groups(name):
    parts = re.sub(r"\[\d+\]", "[*]", name).split(".")[:-1]
    if not parts:
        return "top", "top"
    if len(parts) == 1:
        return parts[0], parts[0] + " (own)"
    return parts[0], ".".join(parts[:2])


# placed cells of a layout by origin, from the names that the flow gives; fillers, decaps, taps and memories left out
def layout_cells(path):
    counts = defaultdict(int)
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            name, master = line.split()[1:3]
            if master.startswith(("FILLER", "DECAP", "TAPCELL", "fake")):
                continue
            origin = "from synthesis"
            if not re.fullmatch(r"_\d+_", name) and "$_" not in name:
                if master.startswith("TIE"):
                    origin = "tie cells"
                for prefix, added in ADDED:
                    if re.match(prefix + r"(_\w*)?\d", name):
                        origin = added
            counts[origin] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--layout", help="a DEF whose placed cells are counted by origin")
    arguments = parser.parse_args()

    area, outputs = read_liberty(arguments.liberty)
    cells, ports = read_netlist(arguments.netlist)
    missing = sorted({master for master, _pins in cells.values() if master not in area})
    if missing:
        sys.exit(f"no Liberty area for {', '.join(missing[:5])}")

    driver = {}
    inputs = {}
    for name, (master, pins) in cells.items():
        inputs[name] = []
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs[master]:
                    driver[net] = name
                else:
                    inputs[name].append(net)

    # registers, clock gates and memories keep their names; most logic cells get generated ones
    named = sorted(name for name, (master, _pins) in cells.items()
                   if kind(master) != "logic" or not re.fullmatch(r"_\d+_", name))

    # each logic cell counts with the nearest named cell or output port that it feeds
    owner = {name: groups(name) for name in named}
    frontier = [(inputs[name], owner[name]) for name in named]
    frontier += [([port], ("ports", "ports")) for port in ports]
    while frontier:
        following = []
        for nets, group in frontier:
            for net in nets:
                source = driver.get(net)
                if source is not None and source not in owner:
                    owner[source] = group
                    following.append((inputs[source], group))
        frontier = following

    table = defaultdict(lambda: defaultdict(float))
    for name, (master, _pins) in cells.items():
        unit, subunit = owner.get(name, ("unreached", "unreached"))
        for key in ((unit,), (unit, subunit), ("total",)):
            table[key][kind(master)] += 1
            if kind(master) != "memory":
                table[key]["cells"] += 1
                table[key]["cell area"] += area[master]
            else:
                table[key]["memory area"] += area[master]

    total = table[("total",)]["cells"]
    print(f"{'unit':36s} {'cells':>7s} {'share':>6s} {'registers':>9s} {'logic':>7s} {'gates':>5s} {'memories':>8s}"
          f" {'cell um2':>9s}")

    def line(label, row):
        print(f"{label:36s} {row['cells']:7.0f} {100 * row['cells'] / total:5.1f}%"
              + "".join(f" {row[kind]:{width}.0f}" for kind, width in zip(KINDS, (9, 7, 5, 8)))
              + f" {row['cell area']:9.1f}")

    units = sorted((key for key in table if len(key) == 1 and key != ("total",)), key=lambda key: -table[key]["cells"])
    for unit in units:
        line(unit[0], table[unit])
        subunits = sorted((key for key in table if len(key) == 2 and key[0] == unit[0]), key=lambda key: -table[key]["cells"])
        if len(subunits) > 1:
            for key in subunits:
                line("  " + key[1], table[key])
    line("total", table[("total",)])
    print(f"memories: {table[('total',)]['memory']:.0f}, {table[('total',)]['memory area']:.1f} um2")

    if arguments.layout:
        counts = layout_cells(arguments.layout)
        print(f"\n{'placed cells':36s} {'cells':>7s}")
        for origin, count in sorted(counts.items(), key=lambda item: -item[1]):
            print(f"{origin:36s} {count:7d}")
        print(f"{'total':36s} {sum(counts.values()):7d}")


if __name__ == "__main__":
    main()
