#!/usr/bin/env python3
import re
import sys

path = sys.argv[1]
text = open(path).read()

# one spare of the tracker's first cluster, 20 um east of its place
found = re.search(r"(- spare_tracker_0_nand_0 \S+ \+ \w+ \( )(-?\d+)( -?\d+ \))", text)
if not found:
    sys.exit(f"{path}: no spare_tracker_0_nand_0")
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
moved = int(found.group(2)) + 20 * units
text = text[:found.start(2)] + str(moved) + text[found.end(2):]
open(path, "w").write(text)
print(f"{path}: spare_tracker_0_nand_0 moved 20 um east")
