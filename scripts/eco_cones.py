#!/usr/bin/env python3
"""Edits that bring the changed cones of a resynthesized netlist into a routed database.

Gate and net names differ between the two netlists, so nets are compared by
value: both netlists are simulated bit-parallel from the same values of their
registers, memories and ports, and an endpoint whose input takes other values
is changed. Equal values can still hide a difference that no pattern reached,
so the ECO's netlist is proved equal to the new RTL afterwards.
"""

import argparse
import gzip
import random
import re
import sys
from collections import Counter, defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUFx|HB\d)")
DRIVE = re.compile(r"x\d+(p\d+)?(_ASAP7_75t_\w+)$")
CONSTANT = re.compile(r"^\d+'b([01])$")


def function_of(master):
    return DRIVE.sub("", master)


def read_directions(lef_files):
    directions = defaultdict(dict)
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def split_concat(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def bit_pins(pin, count, directions_of_master):
    if count == 1 and pin in directions_of_master:
        return [pin]
    bits = sorted((int(re.search(r"\[(\d+)\]$", name).group(1)), name)
                  for name in directions_of_master if name.startswith(pin + "["))
    if len(bits) != count:
        raise ValueError(f"pin {pin}: {count} nets for {len(bits)} bits")
    return [name for _, name in reversed(bits)]


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.drivers = {}
        self.inputs = set()
        self.outputs = set()
        text = open(path).read()
        module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        body = module.group(2)
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        if re.search(r"^\s*assign\b", body, re.M):
            raise ValueError(f"{path}: assign statements are not handled")
        instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
        connection = re.compile(r"\.(\w+)\((.*?)\)(?:,|\s*$)", re.S)
        for master, name, pins in instance.findall(body):
            if master in ("input", "output", "wire", "module") or PHYSICAL.match(master):
                continue
            if master not in directions:
                raise ValueError(f"{path}: no LEF view of {master}")
            name = name.lstrip("\\")
            connections = {}
            for pin, nets in connection.findall(pins):
                nets = [net.lstrip("\\").strip() for net in split_concat(nets)]
                for bit, net in zip(bit_pins(pin, len(nets), directions[master]), nets):
                    if net:
                        connections[bit] = net
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.drivers[net] = (name, pin)
        self.directions = directions

    def is_boundary(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def input_pins(self, name):
        master, connections = self.cells[name]
        return sorted(pin for pin, net in connections.items() if self.directions[master].get(pin) == "INPUT")


def read_functions(liberty_files):
    """Output functions of the combinational cells, as Python expressions over their input pins."""
    functions = defaultdict(dict)
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
                if found and cell and pin:
                    text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = re.sub(r"\b([A-Za-z]\w*)\b", r"v['\1']", text)
    return functions


class Simulation:
    """Bit-parallel values of every net over patterns that both netlists share.

    Registers, macros, ports and new registers are free inputs. Each pattern block
    sets their bits to 1 with its own probability, so that wide AND and OR terms,
    such as a tag compared with all ones, take both values in some patterns.
    """

    BLOCK = 256
    ONES = (0, 0, 1, 1, 2, 3, 4, 6, -2, -3, -4, -6)

    def __init__(self, functions, seed):
        self.functions = functions
        self.seed = seed
        self.width = self.BLOCK * len(self.ONES)
        self.mask = (1 << self.width) - 1
        self.free = {}
        self.compiled = {}

    def free_value(self, key):
        if key not in self.free:
            generator = random.Random(f"{self.seed}:{key}")
            value = 0
            for index, ones in enumerate(self.ONES):
                block = generator.getrandbits(self.BLOCK)
                for _ in range(abs(ones)):
                    other = generator.getrandbits(self.BLOCK)
                    block = block | other if ones > 0 else block & other
                value |= block << (index * self.BLOCK)
            self.free[key] = value
        return self.free[key]

    def gate(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                raise ValueError(f"no function for {master}/{pin}")
            text = re.sub(r"~(v\['\w+'\])", r"(m ^ \1)", text)
            if "~" in text:
                raise ValueError(f"{master}/{pin}: an inversion of a term is not handled")
            self.compiled[key] = eval("lambda v, m: (" + text + ") & m")
        return self.compiled[key]

    def of_netlist(self, netlist, overrides=None):
        memo = dict(overrides or {})

        def value(net):
            if net in memo:
                return memo[net]
            constant = CONSTANT.match(net)
            if constant:
                result = self.mask if constant.group(1) == "1" else 0
            elif net in netlist.inputs:
                result = self.free_value(("port", net))
            elif net not in netlist.drivers:
                result = self.free_value(("undriven", net))
            else:
                name, pin = netlist.drivers[net]
                master, connections = netlist.cells[name]
                if TIE.match(master):
                    result = self.mask if master.startswith("TIEHI") else 0
                elif netlist.is_boundary(name):
                    result = self.free_value((name, pin))
                else:
                    inputs = {input_pin: value(connections[input_pin]) for input_pin in netlist.input_pins(name)}
                    result = self.gate(master, pin)(inputs, self.mask)
            memo[net] = result
            return result

        return value


def endpoints(netlist):
    found = {}
    for name, (master, connections) in netlist.cells.items():
        if not netlist.is_boundary(name):
            continue
        for pin in netlist.input_pins(name):
            found[(name, pin)] = connections[pin]
    for port in netlist.outputs:
        found[("port", port)] = port
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("patched")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--scan-ports", nargs="*", default=["scan_out"],
                        help="outputs that only the layout drives, left out of the comparison")
    parser.add_argument("--min-ones", type=int, default=64)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    directions = read_directions(arguments.lef)
    released = Netlist(arguments.released, directions)
    patched = Netlist(arguments.patched, directions)
    simulation = Simulation(read_functions(arguments.liberty), arguments.seed)
    released_value = simulation.of_netlist(released)
    patched_value = simulation.of_netlist(patched)

    # Released nets by value. A value with few ones or few zeros can match by
    # chance, so such a net is never taken over.
    def driven_by_buffer(net):
        return net in released.drivers and BUFFER.match(released.cells[released.drivers[net][0]][0]) is not None

    def nets_by_value(value_of):
        found = {}
        for net in sorted(released.inputs) + sorted(released.drivers, key=driven_by_buffer):
            value = value_of(net)
            ones = bin(value).count("1")
            if min(ones, simulation.width - ones) >= arguments.min_ones:
                entries = found.setdefault(value, [])
                if len(entries) < 16:
                    entries.append(net)
        return found

    released_nets = nets_by_value(released_value)

    patched_ends = {key: net for key, net in endpoints(patched).items()
                    if key[0] != "port" or re.sub(r"\[\d+\]$", "", key[1]) not in arguments.scan_ports}
    released_ends = {}
    for name, pin in patched_ends:
        cell = released.cells.get(name)
        if name == "port":
            released_ends[(name, pin)] = pin
        elif cell and cell[1].get(pin):
            released_ends[(name, pin)] = cell[1][pin]
    changed = sorted(key for key, net in patched_ends.items()
                     if key not in released_ends or patched_value(net) != released_value(released_ends[key]))
    removed_registers = sorted(name for name in released.cells
                               if released.is_boundary(name) and name not in patched.cells)
    added_registers = sorted(name for name in patched.cells
                             if patched.is_boundary(name) and name not in released.cells)
    for name in added_registers:
        if not patched.cells[name][0].startswith("DFFHQN"):
            raise ValueError(f"new register {name} is a {patched.cells[name][0]}, not a DFFHQN flop")

    # Equal values over the patterns can still hide a difference in a case that
    # no pattern reached, so a released net stands in for a new one only when it
    # reads no register or port that the new one does not read.
    supports = ({}, {})

    def reads_of(netlist, memo, net):
        if net in memo:
            return memo[net]
        if CONSTANT.match(net):
            result = frozenset()
        elif net in netlist.inputs:
            result = frozenset([("port", net)])
        elif net not in netlist.drivers:
            result = frozenset([("undriven", net)])
        else:
            name, pin = netlist.drivers[net]
            master, connections = netlist.cells[name]
            if TIE.match(master):
                result = frozenset()
            elif netlist.is_boundary(name):
                result = frozenset([(name, pin)])
            else:
                result = frozenset().union(*(reads_of(netlist, memo, connections[input_pin])
                                              for input_pin in netlist.input_pins(name)))
        memo[net] = result
        return result

    def match(value, net):
        """A released net with this value whose support lies within the new net's, or None."""
        wanted = reads_of(patched, supports[1], net)
        for old in released_nets.get(value, []):
            if reads_of(released, supports[0], old) <= wanted:
                return old
        return None

    # A released register whose loads now want its value ANDed or ORed with a
    # new register of its own unit gets one gate at its output, and its loads move to it, in
    # place of copies of the cones that it feeds. Every endpoint that it
    # reaches must then come out as in the new netlist, changed or not.
    loads = defaultdict(list)
    for name in released.cells:
        for pin in released.input_pins(name):
            loads[released.cells[name][1][pin]].append(name)

    def fanout(net):
        nets, ends, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current in released.outputs:
                ends.add(("port", current))
            for cell in loads.get(current, []):
                master, connections = released.cells[cell]
                if released.is_boundary(cell):
                    ends.update((cell, pin) for pin, other in connections.items()
                                if other == current and (cell, pin) in patched_ends)
                    continue
                for pin, other in connections.items():
                    if directions[master].get(pin) == "OUTPUT" and other not in nets:
                        nets.add(other)
                        stack.append(other)
        return nets, ends

    def support(net, found, leaves):
        if net in found or net not in released.drivers:
            return leaves
        found.add(net)
        name, pin = released.drivers[net]
        if released.is_boundary(name):
            if name in patched.cells and not SEQUENTIAL.match(released.cells[name][0]).group(1).startswith("fake"):
                leaves.add((name, pin, net))
            return leaves
        for input_pin in released.input_pins(name):
            support(released.cells[name][1][input_pin], found, leaves)
        return leaves

    def patched_registers(net, found, registers):
        if net in found or net not in patched.drivers:
            return registers
        found.add(net)
        name, _ = patched.drivers[net]
        if patched.is_boundary(name):
            if name in added_registers:
                registers.add(name)
            return registers
        for input_pin in patched.input_pins(name):
            patched_registers(patched.cells[name][1][input_pin], found, registers)
        return registers

    def unit(name):
        return name.rsplit(".", 1)[0]

    targets = {key for key in changed if key in released_ends and key[0] not in added_registers}
    leaves = set()
    for key in targets:
        support(released_ends[key], set(), leaves)
    candidates = {}
    for name, pin, net in sorted(leaves):
        nets, ends = fanout(net)
        if ends & targets:
            modifiers = set()
            for key in ends:
                patched_registers(patched_ends[key], set(), modifiers)
            modifiers = {register for register in modifiers if unit(register) == unit(name)}
            if modifiers:
                candidates[net] = (name, pin, nets, ends, sorted(modifiers))

    forms = {
        "and": lambda leaf, modifier: leaf & modifier,
        "and_not": lambda leaf, modifier: leaf & (simulation.mask ^ modifier),
        "or": lambda leaf, modifier: leaf | modifier,
        "or_not": lambda leaf, modifier: leaf | (simulation.mask ^ modifier),
    }
    chosen = {}

    def endpoint_values(ends, overrides):
        affected = set()
        for net in overrides:
            affected |= candidates[net][2]
        memo = dict(overrides)

        def value(net):
            if net in memo:
                return memo[net]
            if net not in affected:
                return released_value(net)
            name, pin = released.drivers[net]
            master, connections = released.cells[name]
            inputs = {input_pin: value(connections[input_pin]) for input_pin in released.input_pins(name)}
            memo[net] = simulation.gate(master, pin)(inputs, simulation.mask)
            return memo[net]

        return {key: value(released_ends[key]) for key in ends}

    def overrides_of(choice):
        return {net: forms[form](released_value(net), simulation.free_value((register, "QN")))
                for net, (register, form) in choice.items()}

    def score(ends, choice):
        values = endpoint_values(ends, overrides_of(choice))
        return sum(bin(simulation.mask ^ (values[key] ^ patched_value(patched_ends[key]))).count("1")
                   for key in ends)

    # Substitutions are taken best first, each the one that brings the most
    # endpoint values closer to the new netlist, and the last ones taken are
    # dropped until every endpoint that they reach comes out exactly.
    order = []
    while True:
        best = (0, None)
        for net, (_, _, _, ends, modifiers) in candidates.items():
            if net in chosen:
                continue
            before = score(ends, chosen)
            if before == len(ends) * simulation.width:
                continue
            for register in modifiers:
                for form in forms:
                    gain = score(ends, {**chosen, net: (register, form)}) - before
                    if gain > best[0]:
                        best = (gain, (net, register, form))
        if best[1] is None:
            break
        net, register, form = best[1]
        chosen[net] = (register, form)
        order.append(net)
    def within_support(net, register):
        for key in candidates[net][3]:
            reads = reads_of(released, supports[0], released_ends[key]) | {(register, "QN")}
            if not reads <= reads_of(patched, supports[1], patched_ends[key]) | {(register, "QN")}:
                return False
        return True

    while order:
        ends = set().union(*(candidates[net][3] for net in order))
        if score(ends, chosen) == len(ends) * simulation.width \
                and all(within_support(net, chosen[net][0]) for net in order):
            break
        chosen.pop(order.pop())

    if chosen:
        released_value = simulation.of_netlist(released, overrides_of(chosen))
        released_nets = nets_by_value(released_value)
        changed = sorted(key for key, net in patched_ends.items()
                         if key not in released_ends or patched_value(net) != released_value(released_ends[key]))

    lines = []
    made = {}
    inverters = set()
    counts = Counter()

    substitution_gates = {"and": "AND2x2_ASAP7_75t_L", "or": "OR2x2_ASAP7_75t_L"}
    substitutions = []
    for net, (register, form) in sorted(chosen.items()):
        name, pin = candidates[net][:2]
        tag = arguments.prefix + re.sub(r"\W", "_", name.strip("_")) + "_" + pin
        modifier = f"pin:{register}/QN"
        if form.endswith("_not"):
            inverter = arguments.prefix + "not_" + re.sub(r"\W", "_", register.strip("_"))
            if inverter not in inverters:
                inverters.add(inverter)
                substitutions.append(f"cell {inverter} INVx1_ASAP7_75t_L")
                substitutions.append(f"net {inverter}_y")
                substitutions.append(f"connect {inverter} Y new:{inverter}_y")
                substitutions.append(f"connect {inverter} A {modifier}")
                counts["INV"] += 1
            modifier = f"new:{inverter}_y"
        master = substitution_gates[form.split("_")[0]]
        substitutions.append(f"cell {tag} {master}")
        substitutions.append(f"net {tag}_y")
        substitutions.append(f"connect {tag} Y new:{tag}_y")
        substitutions.append(f"connect {tag} B {modifier}")
        substitutions.append(f"substitute {name} {pin} {tag} A new:{tag}_y")
        counts[function_of(master)] += 1
        print(f"eco cones: the loads of {name}/{pin} take it {form.replace('_', ' ')} {register}, "
              f"for {len(candidates[net][3])} endpoints")

    def reference(net):
        """Where the database finds the value of a patched net, building its cone where needed."""
        if net in made:
            return made[net]
        value = patched_value(net)
        constant = CONSTANT.match(net)
        same = None if constant else match(value, net)
        other = None if constant or same is not None else match(value ^ simulation.mask, net)
        if same is not None:
            old = same
            if old in released.inputs:
                result = f"port:{old}"
            else:
                name, pin = released.drivers[old]
                master = released.cells[name][0]
                if TIE.match(master):
                    result = "constant:" + ("1" if master.startswith("TIEHI") else "0")
                elif released.is_boundary(name):
                    result = f"pin:{name}/{pin}"
                else:
                    result = f"net:{old}|pin:{name}/{pin}"
        elif other is not None:
            # the released layout has the complement, so one inverter takes it
            old = other
            cell = arguments.prefix + "not_" + re.sub(r"\W", "_", old.strip("_"))
            new_net = cell + "_y"
            made[net] = f"new:{new_net}"
            if cell in inverters:
                return made[net]
            inverters.add(cell)
            lines.append(f"cell {cell} INVx1_ASAP7_75t_L")
            lines.append(f"net {new_net}")
            lines.append(f"connect {cell} Y new:{new_net}")
            if old in released.inputs:
                source = f"port:{old}"
            else:
                driver, driver_pin = released.drivers[old]
                source = f"pin:{driver}/{driver_pin}" if released.is_boundary(driver) else f"net:{old}|pin:{driver}/{driver_pin}"
            lines.append(f"connect {cell} A {source}")
            counts["INV"] += 1
            return made[net]
        elif constant:
            result = f"constant:{constant.group(1)}"
        elif net not in patched.drivers:
            raise ValueError(f"patched net {net} has no driver")
        else:
            name, pin = patched.drivers[net]
            master, connections = patched.cells[name]
            if TIE.match(master):
                result = "constant:" + ("1" if master.startswith("TIEHI") else "0")
            elif patched.is_boundary(name):
                if name not in added_registers:
                    raise ValueError(f"{name}/{pin} differs but is not a new register")
                result = f"pin:{name}/{pin}"
            elif BUFFER.match(master):
                result = reference(connections["A"])
            else:
                cell = arguments.prefix + name.strip("_")
                new_net = arguments.prefix + "net_" + net.strip("_").replace("[", "_").replace("]", "")
                made[net] = f"new:{new_net}"
                lines.append(f"cell {cell} {master}")
                lines.append(f"net {new_net}")
                lines.append(f"connect {cell} {pin} new:{new_net}")
                for input_pin in patched.input_pins(name):
                    lines.append(f"connect {cell} {input_pin} {reference(connections[input_pin])}")
                counts[function_of(master)] += 1
                return made[net]
        made[net] = result
        return result

    def new_gates(net, seen):
        """Gates that a patched net's cone adds, where no released net has its value."""
        if net in seen or net in made or CONSTANT.match(net) or match(patched_value(net), net) is not None:
            return 0
        if match(patched_value(net) ^ simulation.mask, net) is not None:
            seen.add(net)
            return 1
        seen.add(net)
        if net not in patched.drivers:
            return 0
        name, _ = patched.drivers[net]
        master, connections = patched.cells[name]
        if patched.is_boundary(name) or TIE.match(master):
            return 0
        own = 0 if BUFFER.match(master) else 1
        return own + sum(new_gates(connections[pin], seen) for pin in patched.input_pins(name))

    def cone_nets(net, found):
        if net in found or net not in patched.drivers or match(patched_value(net), net) is not None:
            return found
        found.add(net)
        name, _ = patched.drivers[net]
        if not patched.is_boundary(name):
            for pin in patched.input_pins(name):
                cone_nets(patched.cells[name][1][pin], found)
        return found

    def old_cone_nets(net, depth, found):
        if depth == 0 or net in found or net not in released.drivers:
            return found
        found.add(net)
        name, _ = released.drivers[net]
        if not released.is_boundary(name):
            for pin in released.input_pins(name):
                old_cone_nets(released.cells[name][1][pin], depth - 1, found)
        return found

    def source_of(kind, net):
        """The edit reference of a candidate net, and the gates it costs."""
        if kind == "patched":
            return None, new_gates(net, set())
        if net in released.inputs:
            return f"port:{net}", 0
        driver, driver_pin = released.drivers[net]
        if released.is_boundary(driver):
            return f"pin:{driver}/{driver_pin}", 0
        return f"net:{net}|pin:{driver}/{driver_pin}", 0

    # An endpoint whose new value is its old one ANDed or ORed with a term takes
    # one gate after the old cone, in place of a copy of the whole new cone. The
    # term only has to match where the old value lets it through, and it is one
    # net or one gate of two nets, from the new cone, the last levels of the old
    # cone or the new registers.
    gates = {
        "and": ("AND2x2_ASAP7_75t_L", lambda x, y: x & y),
        "or": ("OR2x2_ASAP7_75t_L", lambda x, y: x | y),
        "nand": ("NAND2x1_ASAP7_75t_L", lambda x, y: simulation.mask ^ (x & y)),
        "nor": ("NOR2x1_ASAP7_75t_L", lambda x, y: simulation.mask ^ (x | y)),
    }

    def resubstitute(key, net):
        old_net = released_ends[key]
        old = released_value(old_net)
        new = patched_value(net)
        mask = simulation.mask
        full = new_gates(net, set())
        forms = []
        if new & (mask ^ old) == 0:
            forms.append(("and", old))
        if old & (mask ^ new) == 0:
            forms.append(("or", mask ^ old))
        if not forms:
            return None
        candidates = [("patched", candidate) for candidate in sorted(cone_nets(net, set()))]
        wanted = reads_of(patched, supports[1], net)
        candidates += [("released", candidate) for candidate in sorted(old_cone_nets(old_net, 4, set()))
                       if reads_of(released, supports[0], candidate) <= wanted]
        candidates += [("released", released.cells[name][1]["QN"]) for name in added_registers
                       if name in released.cells]
        candidates += [("register", name) for name in added_registers]
        values = []
        for kind, candidate in candidates:
            if kind == "register":
                values.append((simulation.free_value((candidate, "QN")), kind, candidate, 0))
            else:
                value = patched_value(candidate) if kind == "patched" else released_value(candidate)
                values.append((value, kind, candidate, source_of(kind, candidate)[1]))
        best = None
        for form, care in forms:
            target = new & care
            for value, kind, candidate, cost in values:
                for inverted in (False, True):
                    term = value ^ mask if inverted else value
                    if term & care == target and (best is None or cost + 1 + inverted < best[0]):
                        best = (cost + 1 + inverted, form, [(kind, candidate, inverted)], None)
            if best is not None and best[0] <= 2:
                continue
            for first in range(len(values)):
                for second in range(first + 1, len(values)):
                    one, two = values[first], values[second]
                    cost = one[3] + two[3] + 2
                    if best is not None and cost >= best[0]:
                        continue
                    for gate, (master, combine) in gates.items():
                        if combine(one[0], two[0]) & care == target:
                            best = (cost, form, [one[1:3] + (False,), two[1:3] + (False,)], gate)
                            break
        if best is None or best[0] >= full:
            return None
        cost, form, terms, gate = best
        name, pin = key
        tag = re.sub(r"\W", "_", name.strip("_")) + "_" + pin.replace("[", "_").replace("]", "")
        references = []
        for kind, candidate, inverted in terms:
            if kind == "register":
                reference_text = f"pin:{candidate}/QN"
            elif kind == "patched":
                reference_text = reference(candidate)
            else:
                reference_text = source_of(kind, candidate)[0]
            if inverted:
                inverter = f"{arguments.prefix}{tag}_not"
                lines.append(f"cell {inverter} INVx1_ASAP7_75t_L")
                lines.append(f"net {inverter}_y")
                lines.append(f"connect {inverter} Y new:{inverter}_y")
                lines.append(f"connect {inverter} A {reference_text}")
                reference_text = f"new:{inverter}_y"
                counts["INV"] += 1
            references.append(reference_text)
        if gate is not None:
            term_cell = f"{arguments.prefix}{tag}_term"
            lines.append(f"cell {term_cell} {gates[gate][0]}")
            lines.append(f"net {term_cell}_y")
            lines.append(f"connect {term_cell} Y new:{term_cell}_y")
            lines.append(f"connect {term_cell} A {references[0]}")
            lines.append(f"connect {term_cell} B {references[1]}")
            counts[function_of(gates[gate][0])] += 1
            references = [f"new:{term_cell}_y"]
        cell = f"{arguments.prefix}{tag}"
        lines.append(f"cell {cell} {gates[form][0]}")
        lines.append(f"net {cell}_y")
        lines.append(f"connect {cell} Y new:{cell}_y")
        lines.append(f"connect {cell} A net:{old_net}")
        lines.append(f"connect {cell} B {references[0]}")
        counts[function_of(gates[form][0])] += 1
        print(f"eco cones: {name}/{pin} takes its old cone and {cost} gates, against {full} for its new cone")
        return f"new:{cell}_y"

    for name in added_registers:
        lines.append(f"flop {name} {patched.cells[name][0]}")
    for name in removed_registers:
        lines.append(f"remove {name}")
    lines += substitutions
    for key in changed:
        name, pin = key
        if name == "port":
            raise ValueError(f"output port {pin} changed: not handled")
        if pin == "CLK" or pin == "clk":
            if name in added_registers:
                continue
            raise ValueError(f"clock of {name} changed: not handled")
        net = patched_ends[key]
        patch = None
        if key in released_ends:
            patch = resubstitute(key, net)
        lines.append(f"endpoint {name} {pin} {patch or reference(net)}")

    with open(arguments.edits, "w") as edits:
        edits.write("\n".join(lines) + "\n")

    units = Counter(re.sub(r"\..*", "", name.replace("u_", "", 1)) if "." in name else "top"
                    for name, _ in changed)
    print(f"eco cones: {len(changed)} changed endpoints, {len(added_registers)} new registers, "
          f"{len(removed_registers)} removed registers, {sum(counts.values())} new gates")
    for unit, count in sorted(units.items()):
        print(f"eco cones: {count} changed endpoints in {unit}")
    for key in changed:
        print(f"eco cones: endpoint {key[0]}/{key[1]}")
    for function, count in sorted(counts.items()):
        print(f"eco cones: {count} x {function}")


if __name__ == "__main__":
    main()
