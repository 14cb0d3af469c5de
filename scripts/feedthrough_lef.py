#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def blocked_tracks(tcl_path, table_path):
    pitches = {}
    for line in Path(table_path).read_text().splitlines():
        words = line.split()
        if len(words) == 7 and not line.startswith('#'):
            pitches[words[0]] = (words[1], float(words[3]))
    tracks = {}
    pattern = re.compile(r'create_obstruction -layer (\S+) -region \{(\S+) (\S+) (\S+) (\S+)\}')
    for line in Path(tcl_path).read_text().splitlines():
        found = pattern.match(line)
        if found:
            layer = found.group(1)
            x0, y0, x1, y1 = (float(value) for value in found.groups()[1:])
            low, high = (y0, y1) if pitches[layer][0] == 'HORIZONTAL' else (x0, x1)
            tracks.setdefault(layer, []).append((low, high))
    return pitches, tracks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('lef')
    parser.add_argument('blocked_tcl')
    parser.add_argument('blocked_table')
    parser.add_argument('output')
    options = parser.parse_args()

    pitches, tracks = blocked_tracks(options.blocked_tcl, options.blocked_table)
    text = Path(options.lef).read_text()
    lines = text.splitlines()
    try:
        start = lines.index('  OBS')
    except ValueError:
        print(f'FAIL  no OBS section in {options.lef}')
        return 1

    output = lines[:start + 1]
    index = start + 1
    opened = {}
    while lines[index].strip() != 'END':
        line = lines[index]
        layer = re.match(r'\s*LAYER (\S+) ;', line)
        if layer and layer.group(1) in tracks:
            name = layer.group(1)
            rect = lines[index + 1].split()
            if rect[0] != 'RECT' or lines[index + 2].strip().startswith('RECT'):
                print(f'FAIL  {name} obstruction is not one rectangle over the block')
                return 1
            x0, y0, x1, y1 = (float(value) for value in rect[1:5])
            direction, pitch = pitches[name]
            horizontal = direction == 'HORIZONTAL'
            low, high = (y0, y1) if horizontal else (x0, x1)

            # the free slot reaches the neighbouring tracks' wire edges, so a wire on the blocked track keeps minimum spacing
            slots = sorted((max(low, start_edge - pitch + (end_edge - start_edge)),
                            min(high, end_edge + pitch - (end_edge - start_edge)))
                           for start_edge, end_edge in tracks[name])
            output.append(line)
            edge = low
            for slot_low, slot_high in slots:
                if slot_low > edge:
                    box = (x0, edge, x1, slot_low) if horizontal else (edge, y0, slot_low, y1)
                    output.append('     RECT  {:.3f} {:.3f} {:.3f} {:.3f} ;'.format(*box))
                edge = max(edge, slot_high)
            if edge < high:
                box = (x0, edge, x1, high) if horizontal else (edge, y0, high, y1)
                output.append('     RECT  {:.3f} {:.3f} {:.3f} {:.3f} ;'.format(*box))
            opened[name] = len(slots)
            index += 2
            continue
        output.append(line)
        index += 1
    output.extend(lines[index:])

    missing = set(tracks) - set(opened)
    if missing:
        print(f'FAIL  no obstruction on {" ".join(sorted(missing))} in {options.lef}')
        return 1
    Path(options.output).write_text('\n'.join(output) + '\n')
    for name, count in sorted(opened.items()):
        print(f'handoff: {count} {name} feedthrough tracks left open in the abstract')
    return 0


if __name__ == '__main__':
    sys.exit(main())
