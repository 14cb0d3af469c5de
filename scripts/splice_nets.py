#!/usr/bin/env python3
"""Put the wiring of some nets, routed in another session, into a DEF."""

import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")


def net_entries(lines):
    """Entries of the NETS section by name, as (first, last) line indexes."""
    entries = {}
    inside = False
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        found = ENTRY.match(line)
        if found and name is None:
            name = found.group(1)
            first = index
        if name is not None and line.rstrip().endswith(";"):
            entries[name] = (first, index)
            name = None
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("output")
    arguments = parser.parse_args()

    edited = open(arguments.edited).read().splitlines(keepends=True)
    routed = open(arguments.routed).read().splitlines(keepends=True)
    names = [line.strip() for line in open(arguments.nets) if line.strip()]
    edited_entries = net_entries(edited)
    routed_entries = net_entries(routed)

    replacements = {}
    for name in names:
        key = name if name in edited_entries else re.sub(r"([\[\]])", r"\\\1", name)
        if key not in edited_entries or key not in routed_entries:
            sys.exit(f"splice: net {name} is missing from one of the DEF files")
        first, last = routed_entries[key]
        entry = routed[first:last + 1]
        if not any("ROUTED" in line for line in entry):
            sys.exit(f"splice: net {name} has no wiring in {arguments.routed}")
        replacements[edited_entries[key][0]] = (edited_entries[key][1], entry)

    output = []
    index = 0
    while index < len(edited):
        if index in replacements:
            last, entry = replacements[index]
            output.extend(entry)
            index = last + 1
        else:
            output.append(edited[index])
            index += 1
    with open(arguments.output, "w") as handle:
        handle.writelines(output)
    print(f"splice: {len(replacements)} nets routed into {arguments.output}")


if __name__ == "__main__":
    main()
