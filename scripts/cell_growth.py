#!/usr/bin/env python3
"""Cells that each layout stage adds to the synthesized netlist, by the name that its step gives them.

usage: cell_growth.py NETLIST STAGE.def [STAGE.def ...]
"""

import os
import re
import sys

# order of the table's rows
KINDS = [
    ("synthesis", None),
    ("tie cells", None),
    ("port buffers", re.compile(r"(input|output)\d+$")),
    ("scan enable tree", re.compile(r"scan_en_buffer_\d+_\d+$")),
    ("clock tree", re.compile(r"clk(buf|inv|load)_\S+$")),
    ("setup repair", re.compile(r"(rebuffer|split|clone|gate_clone|remap)\d+$")),
    ("slew and load repair", re.compile(r"(load_slew|max_cap|max_length|wire|fanout)\d+$")),
    ("hold", re.compile(r"hold\d+$")),
]

PHYSICAL = re.compile(r"(FILLER_|PHY_EDGE_ROW_|TAP_TAPCELL_ROW_)\S+$")
MACRO_MASTER = re.compile(r"fake(ram|regfile)")
TIE_MASTER = re.compile(r"TIE(HI|LO)x")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def fail(message):
    print(f"cell_growth: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    """Instance names of a flat netlist, macros left out."""
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", netlist.read(), flags=re.S)
    names = set()
    for statement in text.split(";"):
        statement = re.sub(r"^\s*endmodule\b", "", statement).strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        match = VERILOG_INSTANCE.match(statement)
        if not match:
            fail(f"{path}: statement not understood: {statement[:80]}")
        if not MACRO_MASTER.match(match.group(1)):
            names.add(plain(match.group(2)))
    if not names:
        fail(f"{path}: no instances")
    return names


def read_def(path):
    """Instance name to master, from the COMPONENTS section."""
    components = {}
    declared = None
    inside = False
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            if not inside:
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                components[plain(match.group(1))] = match.group(2)
            elif not line.lstrip().startswith(("+", ";")) and line.strip():
                fail(f"{path}:{number}: component line not understood: {line.strip()[:80]}")
        else:
            fail(f"{path}: no complete COMPONENTS section")
    if declared != len(components):
        fail(f"{path}: {declared} components declared, {len(components)} read")
    return components


def classify(name, master, synthesized):
    if name in synthesized:
        return "synthesis"
    if TIE_MASTER.match(master):
        return "tie cells"
    for kind, pattern in KINDS[2:]:
        if pattern.match(name):
            return kind
    return None


def count_stage(path, synthesized):
    counts = dict.fromkeys([kind for kind, _ in KINDS], 0)
    unknown = []
    for name, master in read_def(path).items():
        if MACRO_MASTER.match(master) or PHYSICAL.match(name):
            continue
        kind = classify(name, master, synthesized)
        if kind is None:
            unknown.append(f"{name} ({master})")
        else:
            counts[kind] += 1
    if unknown:
        fail(f"{path}: {len(unknown)} instances of no known kind, first {', '.join(unknown[:5])}")
    return counts


def main(arguments):
    if len(arguments) < 2:
        fail("usage: cell_growth.py NETLIST STAGE.def [STAGE.def ...]")
    for path in arguments:
        if not os.path.isfile(path):
            fail(f"{path}: no such file")
    synthesized = read_netlist(arguments[0])
    stages = [(os.path.basename(path).removesuffix(".def"), count_stage(path, synthesized))
              for path in arguments[1:]]

    header = ["kind", "synthesis"] + [name for name, _ in stages]
    rows = []
    for kind, _ in KINDS:
        first = len(synthesized) if kind == "synthesis" else 0
        rows.append([kind, first] + [counts[kind] for _, counts in stages])
    totals = ["placed_cells", len(synthesized)] + [sum(counts.values()) for _, counts in stages]
    added = ["added by stage", ""]
    previous = len(synthesized)
    for total in totals[2:]:
        added.append(total - previous)
        previous = total

    width = max(len(name) for name in header[1:]) + 2
    print(f"{header[0]:<22}" + "".join(f"{name:>{width}}" for name in header[1:]))
    for row in rows + [totals, added]:
        print(f"{row[0]:<22}" + "".join(f"{value:>{width}}" if value == "" else f"{value:>{width},}"
                                         for value in row[1:]))


if __name__ == "__main__":
    main(sys.argv[1:])
