#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse_liberty(text):
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S).replace('\\\n', ' ')
    tokens = TOKEN.findall(text)
    root = Group('root', [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == '}':
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ''
        if following == ':':
            end = tokens.index(';', position)
            stack[-1].attributes[token] = unquote(' '.join(tokens[position + 2:end]))
            position = end + 1
        elif following == '(':
            close = tokens.index(')', position)
            arguments = [unquote(word) for word in tokens[position + 2:close] if word != ',']
            after = tokens[close + 1] if close + 1 < len(tokens) else ''
            if after == '{':
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].complex.setdefault(token, []).append(arguments)
                position = close + 2 if after == ';' else close + 1
        else:
            raise ValueError(f'unparsed Liberty near token {position}: {" ".join(tokens[position:position + 8])}')
    if len(stack) != 1:
        raise ValueError('unbalanced braces in the Liberty file')
    return root.groups[0]


def numbers(text):
    return [float(value) for value in text.replace('"', '').split(',') if value.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    weight = (point - low) / (high - low)
    return values[index] * (1 - weight) + values[index + 1] * weight


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.names[0] if group.names else 'scalar')
        variables = []
        axes = []
        for number in (1, 2):
            if f'index_{number}' in group.complex:
                axes.append(numbers(group.complex[f'index_{number}'][0][0]))
            elif template and f'index_{number}' in template.complex:
                axes.append(numbers(template.complex[f'index_{number}'][0][0]))
            if template and f'variable_{number}' in template.attributes:
                variables.append(template.attributes[f'variable_{number}'])
        rows = [numbers(row) for row in group.complex['values'][0]]
        self.variables = variables
        self.axes = axes
        self.rows = rows

    def value(self, point):
        if not self.axes:
            return self.rows[0][0]
        coordinates = [point[variable] for variable in self.variables]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.rows[0], coordinates[0])
        column = [interpolate(self.axes[1], row, coordinates[1]) for row in self.rows]
        return interpolate(self.axes[0], column, coordinates[0])


def liberty_arcs(path):
    library = parse_liberty(Path(path).read_text())
    templates = {group.names[0]: group for group in library.find('lu_table_template')}
    cells = library.find('cell')
    if len(cells) != 1:
        raise ValueError(f'{path} holds {len(cells)} cells, expected one')
    pins = []
    for group in cells[0].groups:
        if group.kind == 'pin':
            pins.append(group)
        elif group.kind == 'bus':
            pins.extend(group.find('pin'))
    arcs = {}
    for pin in pins:
        arcs[(pin.names[0], 'capacitance')] = float(pin.attributes.get('capacitance', 0.0))
        for timing in pin.find('timing'):
            kind = timing.attributes.get('timing_type', 'combinational')
            if kind == 'rising_edge':
                kind = 'clock_to_output_min' if 'sdf_cond' in timing.attributes else 'clock_to_output_max'
            tables = [Table(group, templates) for group in timing.groups
                      if group.kind in ('rise_constraint', 'fall_constraint', 'cell_rise', 'cell_fall')]
            arcs[(pin.names[0], kind)] = (timing.attributes.get('related_pin'), tables)
    return arcs


def signoff_facts(path):
    periods, uncertainty, delays, references, derates, loads = {}, {}, {}, {}, {}, {}
    slacks = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split('\t')
        if fields[0] == 'sdc' and fields[1] == 'create_clock':
            periods[fields[3]] = float(fields[5])
        elif fields[0] == 'sdc' and fields[1] == 'set_clock_uncertainty':
            uncertainty[(fields[2], fields[4])] = float(fields[3])
        elif fields[0] == 'sdc' and fields[1] in ('set_input_delay', 'set_output_delay'):
            port = fields[-1].removeprefix('ports:')
            clock = fields[fields.index('-clock') + 1].removeprefix('clocks:')
            side = 'max' if '-max' in fields else 'min'
            delays[(port, side)] = (clock, float(fields[2]))
        elif fields[0] == 'sdc' and fields[1] == 'set_load':
            loads[fields[-1].removeprefix('ports:')] = float(fields[-2])
        elif fields[0] == 'reference':
            references[fields[1]] = float(fields[3])
        elif fields[0] == 'slack':
            side, role, is_port, slack, end, start = fields[1], fields[2], fields[3], float(fields[4]), fields[5], fields[6]
            port = end if is_port == '1' else start
            key = (port, side)
            if is_port == '1' or '/' not in start:
                slacks[key] = min(slacks.get(key, slack), slack)
    return periods, uncertainty, delays, references, loads, slacks


def sdc_derates(path):
    derates = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == 'set_timing_derate' and words[2] == '-cell_delay':
            derates[words[1]] = float(words[3])
    if set(derates) != {'-early', '-late'}:
        raise ValueError(f'{path} sets no early and late cell derate for the whole design')
    return derates


def damage(arguments):
    port, kind, delta, source, target = arguments
    text = Path(source).read_text()
    start = text.index(f'pin("{port}")')
    end = text.index('\n    pin(', start + 1)
    block = text[start:end]
    at = block.index(f'timing_type : {kind};')
    stop = block.find('timing()', at)
    stop = len(block) if stop < 0 else stop

    def shifted(found):
        values = [f'{float(value) + float(delta):g}' for value in found.group(1).split(',')]
        return '"' + ','.join(values) + '"'

    changed = re.sub(r'"([-0-9.e,]+)"', shifted, block[at:stop])
    Path(target).write_text(text[:start] + block[:at] + changed + block[stop:] + text[end:])
    print(f'{port} {kind} moved by {delta} ps in {target}')
    return 0


def insertion(arguments):
    slew, paths = float(arguments[0]), arguments[1:]
    print(f'{"view":<22} {"clock":<9} {"min ps":>8} {"max ps":>8}  (rising edge, {slew:g} ps at the clock pin)')
    for path in paths:
        arcs = liberty_arcs(path)
        for (pin, kind), arc in sorted(arcs.items()):
            if kind != 'min_clock_tree_path':
                continue
            related, tables = arc
            earliest = tables[0].value({'input_net_transition': slew})
            latest = arcs[(pin, 'max_clock_tree_path')][1][0].value({'input_net_transition': slew})
            print(f'{Path(path).name:<22} {pin:<9} {earliest:8.1f} {latest:8.1f}')
    return 0


def main():
    if sys.argv[1:2] == ['--damage']:
        return damage(sys.argv[2:])
    if sys.argv[1:2] == ['--insertion']:
        return insertion(sys.argv[2:])
    parser = argparse.ArgumentParser()
    parser.add_argument('liberty')
    parser.add_argument('facts', help="sign-off's sta.tsv of the mode and corner")
    parser.add_argument('sdc', help="the mode's standalone SDC, for the derates")
    parser.add_argument('--ports', nargs='+', required=True)
    parser.add_argument('--slew', type=float, required=True, help='port and clock slew, ps')
    parser.add_argument('--tolerance', type=float, required=True, help='ps')
    options = parser.parse_args()

    for path in (options.liberty, options.facts, options.sdc):
        if not Path(path).is_file():
            print(f'FAIL  no file {path}')
            return 1
    arcs = liberty_arcs(options.liberty)
    periods, uncertainty, delays, references, loads, slacks = signoff_facts(options.facts)
    derates = sdc_derates(options.sdc)
    early, late = derates['-early'], derates['-late']

    # sign-off's port timing as the arc that the view should hold, in ps
    rows = []
    failures = 0
    for name in options.ports:
        bits = sorted({key[0] for key in arcs if key[0] == name or key[0].startswith(name + '[')})
        if not bits:
            print(f'FAIL  {name}: no arc in {options.liberty}')
            failures += 1
            continue
        for bit in bits:
            for side in ('max', 'min'):
                if (bit, side) not in delays or (bit, side) not in slacks:
                    print(f'FAIL  {bit}: no {side} delay or slack in {options.facts}')
                    failures += 1
                    continue
                clock, budget = delays[(bit, side)]
                period = periods[clock] * 1e3
                reference = references[clock] * 1e3
                slack = slacks[(bit, side)] * 1e3
                budget *= 1e3
                direction = 'input' if (bit, 'setup_rising') in arcs or (bit, 'hold_rising') in arcs else 'output'
                if direction == 'input' and side == 'max':
                    kind, what = 'setup_rising', 'setup'
                    expected = period - uncertainty[('-setup', clock)] * 1e3 - reference * late - budget - slack
                elif direction == 'input':
                    kind, what = 'hold_rising', 'hold'
                    expected = reference * early + budget - uncertainty[('-hold', clock)] * 1e3 - slack
                elif side == 'max':
                    kind, what = 'clock_to_output_max', 'output max'
                    expected = period - uncertainty[('-setup', clock)] * 1e3 + reference * early - budget - slack
                else:
                    kind, what = 'clock_to_output_min', 'output min'
                    expected = reference * late - budget + uncertainty[('-hold', clock)] * 1e3 + slack
                if (bit, kind) not in arcs:
                    print(f'FAIL  {bit}: no {kind} arc in {options.liberty}')
                    failures += 1
                    continue
                related, tables = arcs[(bit, kind)]

                # the output tables count the port's own wire, which the view gives as the pin's capacitance
                point = {'related_pin_transition': options.slew, 'constrained_pin_transition': options.slew,
                         'input_net_transition': options.slew,
                         'total_output_net_capacitance': loads.get(bit, 0.0) + arcs[(bit, 'capacitance')]}
                values = [table.value(point) for table in tables]
                view = min(values) if kind == 'clock_to_output_min' else max(values)
                difference = view - expected
                ok = abs(difference) <= options.tolerance
                failures += not ok
                rows.append((bit, related, what, view, expected, difference, ok))

    print(f'{"port":<16} {"clock":<9} {"arc":<11} {"view ps":>9} {"sign-off ps":>12} {"difference":>11}')
    for bit, related, what, view, expected, difference, ok in rows:
        print(f'{bit:<16} {related:<9} {what:<11} {view:9.1f} {expected:12.1f} {difference:+11.1f}  {"pass" if ok else "FAIL"}')
    print(f'{len(rows) - sum(not row[-1] for row in rows)} of {len(rows)} arcs within {options.tolerance:g} ps')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
