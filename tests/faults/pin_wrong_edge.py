#!/usr/bin/env python3
import os
import re
import sys

path, port = sys.argv[1], sys.argv[2]
text = open(path).read()

# a pin statement of the PINS section, up to its placement
pattern = re.compile(r"(\n\s*- %s \+ NET .*?\+ LAYER \S+ \( (-?\d+) -?\d+ \) .*?\+ PLACED \( )(-?\d+)( -?\d+ \) N ;)" % re.escape(port), re.S)
match = pattern.search(text)
if not match:
    sys.exit(f"{path}: no placed pin {port} facing north")

# the west edge: the pin's box starts at x = 0
west = str(-int(match.group(2)))
text = text[:match.start(3)] + west + text[match.end(3):]
with open(path + ".new", "w") as out:
    out.write(text)
os.replace(path + ".new", path)
print(f"{port} moved from x {match.group(3)} to x {west}")
