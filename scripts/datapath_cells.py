#!/usr/bin/env python3
"""Compare the cells of the lane XOR datapath in two flat synthesized netlists."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^  (\S+) (\\\S+|\S+)\s+\($")
PIN = re.compile(r"^\s+\.(\w+)\((.*)\),?$")


def cells(path, prefixes):
    found = {}
    with open(path) as netlist:
        current = None
        for line in netlist:
            match = CELL.match(line)
            if match:
                name = match.group(2).lstrip("\\")
                current = None
                if any(re.match(prefix, name) for prefix in prefixes):
                    current = name
                    found[name] = [match.group(1)]
                continue
            if current is None:
                continue
            if line.strip() == ");":
                current = None
                continue
            pin = PIN.match(line)
            if pin is None:
                sys.exit(f"unread line in {path}: {line.rstrip()}")
            found[current].append(f"{pin.group(1)}={pin.group(2).strip()}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--prefix", action="append", required=True,
                        help="regular expression for the instance names of the datapath")
    args = parser.parse_args()

    first = cells(args.first, args.prefix)
    second = cells(args.second, args.prefix)
    if not first:
        sys.exit(f"FAIL  no datapath cells in {args.first}")

    kinds = collections.Counter(entry[0] for entry in first.values())
    registers = sum(count for master, count in kinds.items() if master.startswith(("DFF", "SDF")))
    print(f"datapath: {len(first)} cells in {args.first}, {registers} of them registers")
    for master, count in kinds.most_common(8):
        print(f"  {master} {count}")

    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    changed = sorted(name for name in set(first) & set(second) if first[name] != second[name])
    for name in (only_first + only_second + changed)[:10]:
        print(f"  differs: {name}")
    if only_first or only_second or changed:
        print(f"FAIL  {len(only_first)} cells only in the first, {len(only_second)} only in the second, "
              f"{len(changed)} with other masters or nets")
        sys.exit(1)
    print(f"pass  all {len(first)} datapath cells are the same, gate for gate and net for net")


if __name__ == "__main__":
    main()
