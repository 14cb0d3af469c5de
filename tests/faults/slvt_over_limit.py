#!/usr/bin/env python3
import os
import re
import sys

path = sys.argv[1]
target = 0.36
component = re.compile(r"^(\s*- \S+ )(\S+)_ASAP7_75t_(L|SL)( .*)$")
not_logic = ("FILLER", "DECAP", "TAPCELL")

# logic cells of each flavour; fillers, decaps and taps are not counted by the check
lines = open(path).read().split("\n")
start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
end = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))
logic = []
slvt = 0
for index in range(start + 1, end):
    match = component.match(lines[index])
    if match and not match.group(2).startswith(not_logic):
        logic.append(index)
        slvt += match.group(3) == "SL"
if not logic:
    sys.exit(f"{path}: no logic cells")

# swap LVT cells to SLVT, in file order, until the share passes the target
need = int(target * len(logic)) + 1 - slvt
swapped = 0
for index in logic:
    if swapped >= need:
        break
    match = component.match(lines[index])
    if match.group(3) == "L":
        lines[index] = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}"
        swapped += 1

with open(path + ".new", "w") as out:
    out.write("\n".join(lines))
os.replace(path + ".new", path)
print(f"{swapped} of {len(logic)} logic cells swapped to SLVT, {slvt + swapped} SLVT in all")
