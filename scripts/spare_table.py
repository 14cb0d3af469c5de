#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

KINDS = [
    ('inverter', 'INV'),
    ('buffer', 'BUF'),
    ('nand', 'NAND2'),
    ('nor', 'NOR2'),
    ('aoi21', 'AOI21'),
    ('aoi22', 'AOI22'),
    ('oai21', 'OAI21'),
    ('oai22', 'OAI22'),
    ('xor', 'XOR2'),
    ('ao22', 'AO22'),
    ('flop', 'Flop core_clk'),
    ('host_flop', 'Flop host_clk'),
    ('tie_high', 'Tie high'),
    ('tie_low', 'Tie low'),
]
KIND = '|'.join(kind for kind, _ in KINDS)
SPARE = re.compile(r'spare_([a-z_]+?)_(\d+)_(%s)_(\d+)$' % KIND)
MEMORY_SPARE = re.compile(r'spare_([a-z_]+?)_memory_(delay|tie_low)_(\d+)$')
COMPONENT = re.compile(r'-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)')


def read_components(def_path):
    text = Path(def_path).read_text()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    section = text[text.index('\nCOMPONENTS '):text.index('\nEND COMPONENTS')]
    components = []
    for entry in section.split(';')[1:]:
        found = COMPONENT.search(' '.join(entry.split()))
        if found:
            name, master, x, y, orient = found.groups()
            components.append((name, master, int(x) / units, int(y) / units, orient))
    return components


def read_spare_pins(def_path):
    """Nets on the input pins of each spare, from the NETS section."""
    text = Path(def_path).read_text()
    start = text.find('\nNETS ')
    if start < 0:
        return {}
    section = text[start:text.index('\nEND NETS', start)]
    pins = {}
    for entry in section.split(';')[1:]:
        head = entry.split('+', 1)[0]
        found = re.match(r'\s*-\s+(\S+)', head)
        if not found:
            continue
        net = found.group(1).replace('\\', '')
        for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head):
            inst = inst.replace('\\', '')
            if inst.startswith('spare_'):
                pins.setdefault(inst, {})[pin] = net
    return pins


def in_use(name, kind, pins):
    """A spare is in use once an input leaves its cluster's tie net."""
    connected = pins.get(name, {})
    if kind in ('flop', 'host_flop'):
        return not connected.get('D', '').startswith('spare_')
    if kind in ('tie_high', 'tie_low'):
        return False
    inputs = [net for pin, net in connected.items() if pin != 'Y']
    return any(not net.startswith('spare_') for net in inputs)


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ['MACRO']:
                macro = words[1]
            elif words[:1] == ['SIZE'] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def distance_to_box(x, y, box):
    x0, y0, x1, y1 = box
    return math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('output')
    parser.add_argument('--source', required=True, help='the run named in the table')
    parser.add_argument('--lef', nargs='*', default=[], help='macro LEFs, for the memory buffers')
    parser.add_argument('--bound', type=float, default=8.0, help='farthest spare from its cluster centre (um)')
    parser.add_argument('--memory-bound', type=float, default=6.0, help='farthest delay buffer from its memory (um)')
    parser.add_argument('--delays', type=int, default=5, help='delay buffers at each memory that has them')
    options = parser.parse_args()

    components = read_components(options.def_file)
    spare_pins = read_spare_pins(options.def_file)
    sizes = read_sizes(options.lef)
    in_use_rows = []
    clusters = {}
    memories = {}
    for name, master, x, y, orient in components:
        name = name.replace('\\', '')
        found = MEMORY_SPARE.match(name)
        if found:
            unit, kind, _ = found.groups()
            memories.setdefault(unit, []).append((kind, x, y))
            continue
        found = SPARE.match(name)
        if found:
            unit, cluster, kind, _ = found.groups()
            used = in_use(name, kind, spare_pins)
            clusters.setdefault(unit, {}).setdefault(int(cluster), []).append((kind, x, y, used))
            if used:
                output = spare_pins.get(name, {}).get('Y') or spare_pins.get(name, {}).get('QN', '')
                in_use_rows.append((name, master, x, y, output))

    failures = []
    if not clusters:
        failures.append('no spare cells in the DEF')
    if clusters and not memories:
        failures.append('no memory delay buffers in the DEF')

    cluster_rows = []
    for unit in sorted(clusters, key=lambda unit: -sum(len(cells) for cells in clusters[unit].values())):
        farthest = 0.0
        for number, cells in sorted(clusters[unit].items()):
            centre_x = sum(cell[1] for cell in cells) / len(cells)
            centre_y = sum(cell[2] for cell in cells) / len(cells)
            distance = max(math.hypot(cell[1] - centre_x, cell[2] - centre_y) for cell in cells)
            if distance > options.bound:
                failures.append(f'{unit} cluster {number}: a spare lies {distance:.1f} um from the cluster centre, '
                                f'at most {options.bound:.1f}')
            farthest = max(farthest, distance)
        cells = [cell for cells in clusters[unit].values() for cell in cells]
        counts = {kind: sum(1 for cell in cells if cell[0] == kind) for kind, _ in KINDS}
        in_use_count = sum(1 for cell in cells if cell[3])
        cluster_rows.append((unit, counts, len(cells), len(clusters[unit]), farthest, in_use_count))

    macros = []
    for name, master, x, y, orient in components:
        if master in sizes:
            width, height = sizes[master]
            if orient in ('E', 'W', 'FE', 'FW'):
                width, height = height, width
            macros.append((name, (x, y, x + width, y + height)))
    if memories and not macros:
        failures.append('no memory sizes (--lef) to check the delay buffers against')
    # each delay buffer and tie belongs to the memory nearest to it, which keeps five buffers and a tie
    memory_rows = []
    for unit in sorted(memories):
        served = {}
        farthest = 0.0
        for kind, x, y in memories[unit]:
            if not macros:
                break
            distance, name = min((distance_to_box(x, y, box), name) for name, box in macros)
            farthest = max(farthest, distance)
            served.setdefault(name, []).append(kind)
        if farthest > options.memory_bound:
            failures.append(f'{unit}: a memory delay buffer lies {farthest:.1f} um from its memory, at most {options.memory_bound:.1f}')
        for name, kinds in sorted(served.items()):
            if kinds.count('delay') != options.delays or kinds.count('tie_low') != 1:
                failures.append(f'{name}: {kinds.count("delay")} delay buffers and {kinds.count("tie_low")} ties beside it, '
                                f'{options.delays} and 1 expected')
        memory_rows.append((unit, len(served), sum(kinds.count('delay') for kinds in served.values()),
                            sum(kinds.count('tie_low') for kinds in served.values()), farthest))

    for failure in failures:
        print(f'FAIL  {failure}')
    if failures:
        return 1

    used = [(kind, title) for kind, title in KINDS if any(row[1][kind] for row in cluster_rows)]
    lines = [
        f'.. generated by scripts/spare_table.py (make spare-table) from {Path(options.def_file).name} of {options.source}; do not edit',
        '',
        '.. list-table:: Spare cells by site',
        '   :header-rows: 1',
        '',
        '   * - Site',
    ]
    lines += [f'     - {title}' for _, title in used]
    lines += ['     - Total', '     - In use', '     - Free', '     - Clusters', '     - Farthest from its centre (um)']
    for unit, counts, total, count, farthest, in_use_count in cluster_rows:
        lines.append(f'   * - {unit.replace("_", " ")}')
        lines += [f'     - {counts[kind]}' for kind, _ in used]
        lines += [f'     - {total}', f'     - {in_use_count}', f'     - {total - in_use_count}', f'     - {count}',
                  f'     - {farthest:.1f}']
    lines.append('   * - Total')
    lines += [f'     - {sum(row[1][kind] for row in cluster_rows)}' for kind, _ in used]
    total_in_use = sum(row[5] for row in cluster_rows)
    lines += [f'     - {sum(row[2] for row in cluster_rows)}', f'     - {total_in_use}',
              f'     - {sum(row[2] for row in cluster_rows) - total_in_use}', f'     - {sum(row[3] for row in cluster_rows)}',
              '     -', '']
    if in_use_rows:
        lines += [
            '.. list-table:: Spare cells in use',
            '   :header-rows: 1',
            '',
            '   * - Spare',
            '     - Cell',
            '     - Place (um)',
            '     - Output net',
        ]
        for name, master, x, y, output in sorted(in_use_rows):
            lines += [f'   * - ``{name}``', f'     - {master}', f'     - {x:.1f}, {y:.1f}', f'     - ``{output}``']
        lines.append('')
    lines += [
        '.. list-table:: Memory delay buffers',
        '   :header-rows: 1',
        '',
        '   * - Unit',
        '     - Memories with tied data bits',
        '     - Delay buffers',
        '     - Tie low',
        '     - Farthest from its memory (um)',
    ]
    for unit, count, delays, ties, farthest in memory_rows:
        lines += [f'   * - ``u_{unit}``', f'     - {count}', f'     - {delays}', f'     - {ties}', f'     - {farthest:.1f}']
    lines += ['   * - Total', f'     - {sum(row[1] for row in memory_rows)}', f'     - {sum(row[2] for row in memory_rows)}',
              f'     - {sum(row[3] for row in memory_rows)}', '     -', '']
    Path(options.output).write_text('\n'.join(lines))
    print(f'spare table: {sum(row[2] for row in cluster_rows)} cells in {sum(row[3] for row in cluster_rows)} clusters, '
          f'{len(in_use_rows)} in use, '
          f'{sum(row[2] + row[3] for row in memory_rows)} at {sum(row[1] for row in memory_rows)} memories')
    return 0


if __name__ == '__main__':
    sys.exit(main())
