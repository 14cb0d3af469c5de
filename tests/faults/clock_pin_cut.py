#!/usr/bin/env python3
import os
import re
import sys

path = sys.argv[1]
text = open(path).read()

components = text.index("\nCOMPONENTS ")
nets = text.index("\nNETS ")
flops = set(re.findall(r"^\s*- (\S+) (?:SDFH|DFFH|DFFL)\S* ", text[components:nets], re.M))
if not flops:
    sys.exit(f"{path}: no registers in COMPONENTS")

for match in re.finditer(r" \( (\S+) CLK \)", text[nets:]):
    if match.group(1) in flops:
        start, end = nets + match.start(), nets + match.end()
        break
else:
    sys.exit(f"{path}: no register clock pin in NETS")

with open(path + ".new", "w") as out:
    out.write(text[:start] + text[end:])
os.replace(path + ".new", path)
print(f"clock pin of {match.group(1)} disconnected")
