#!/usr/bin/env python3
# ============================================================================
# cells.py   Cells, flops and area of a netlist by unit
# ============================================================================

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict, deque


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKENS = re.compile(
    r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)"
    r"|\b(?:pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)"
    r"|\bdirection\s*:\s*\"?(\w+)"
    r"|\barea\s*:\s*([0-9.eE+-]+)"
    r"|\b(ff|latch|memory)\s*\("
    r"|\b(clock_gating_integrated_cell)\s*:")


# Each cell's area, output pins and kind: flop, latch, gate, macro or logic
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt", errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            raise Failure(f"can't read Liberty {path}: {error}")
        cell = pin = None
        for match in LIBERTY_TOKENS.finditer(text):
            name, pin_name, direction, area, group, gating = match.groups()
            if name:
                cell = cells[name] = {"area": None, "outputs": set(), "kind": "logic"}
                pin = None
            elif cell is None:
                continue
            elif pin_name:
                pin = pin_name
            elif direction:
                if pin and direction == "output":
                    cell["outputs"].add(pin)
            elif area:
                cell["area"] = float(area)
            elif group:
                cell["kind"] = {"ff": "flop", "latch": "latch", "memory": "macro"}[group]
            elif gating:
                cell["kind"] = "gate"
    if not cells:
        raise Failure("no cells in the Liberty files")
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", re.S)
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
BIT = re.compile(rf"^({IDENTIFIER})\s*(?:\[(\d+)\])?$")
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$|^\d+$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, module):
        try:
            with open(path, errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            raise Failure(f"can't read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)

        bodies = re.findall(rf"\bmodule\s+({IDENTIFIER})\s*(?:\(.*?\))?\s*;(.*?)\bendmodule\b", text, re.S)
        if not bodies:
            raise Failure(f"no module in {path}")
        if module:
            bodies = [body for body in bodies if plain(body[0]) == module]
            if not bodies:
                raise Failure(f"no module {module} in {path}")
        self.name, body = plain(bodies[-1][0]), bodies[-1][1]

        self.widths = {}
        self.ports = {}
        self.instances = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                for name in names.split(","):
                    name = plain(name.strip())
                    self.widths[name] = (int(msb), int(lsb)) if msb else None
                    if kind != "wire":
                        self.ports[name] = kind
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise Failure(f"unparsed statement in {path}: {statement[:80]}")
            cell, name, pins = instance.groups()
            connections = {}
            for pin, expression in CONNECTION.findall(pins.strip()):
                connections[plain(pin)] = self.bits(expression)
            self.instances[plain(name)] = (plain(cell), connections)
        if not self.instances:
            raise Failure(f"module {self.name} in {path} holds no instances")

    # Bits of a connection, most significant first, None for a constant
    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            for part in expression.strip("{} ").split(","):
                result += self.bits(part)
            return result
        if CONSTANT.match(expression):
            width = int(expression.split("'")[0]) if "'" in expression else 1
            return [None] * max(width, 1)
        bit = BIT.match(expression)
        if not bit:
            raise Failure(f"unparsed connection: {expression[:80]}")
        name, index = plain(bit.group(1)), bit.group(2)
        if index is not None:
            return [f"{name}[{index}]"]
        bounds = self.widths.get(name)
        if bounds is None:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def pattern(text):
    return re.compile("^" + re.escape(text).replace(r"\*", ".*") + "$")


class Units:
    def __init__(self, path):
        self.order = []
        self.names = {}
        self.needs = {}
        self.cells = []
        self.pins = []
        self.ports = []
        self.gate = None
        self.unread = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Failure(f"can't read {path}: {error}")
        for number, line in enumerate(lines, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            kind, rest = words[0], words[1:]
            if kind == "unit" and len(rest) >= 3:
                key, need, name = rest[0], rest[1], " ".join(rest[2:])
                self.order.append(key)
                self.names[key] = name
                if need != "-" and not re.fullmatch(r"[0-9+*()-]+", need):
                    raise Failure(f"{path}:{number}: flops needed must be a sum of products")
                self.needs[key] = None if need == "-" else int(eval(need, {"__builtins__": {}}))
            elif kind == "cell" and len(rest) == 2:
                self.cells.append((rest[0], pattern(rest[1])))
            elif kind == "pin" and len(rest) >= 3:
                self.pins.append((rest[0], pattern(rest[1]), [pattern(word) for word in rest[2:]]))
            elif kind == "port" and len(rest) >= 2:
                self.ports.append((rest[0], [pattern(word) for word in rest[1:]]))
            elif kind == "gate" and len(rest) == 1:
                self.gate = rest[0]
            elif kind == "unread" and len(rest) == 1:
                self.unread = rest[0]
            else:
                raise Failure(f"{path}:{number}: unparsed line")
        used = [rule[0] for rule in self.cells + self.pins + self.ports] + [self.gate, self.unread]
        for key in used:
            if key is not None and key not in self.names:
                raise Failure(f"{path}: unit {key} is used but not listed")

    def of_cell(self, name):
        for key, rule in self.cells:
            if rule.match(name):
                return key
        return None

    def of_pin(self, name, pin):
        for key, rule, pins in self.pins:
            if rule.match(name) and any(word.match(pin) for word in pins):
                return key
        return None

    def of_port(self, name):
        for key, rules in self.ports:
            if any(rule.match(name) for rule in rules):
                return key
        return None


# ----------------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------------

ANCHORS = ("flop", "latch", "gate", "macro", "box")


def breakdown(netlist, library, units):
    problems = []
    kind = {}
    for name, (cell, _) in netlist.instances.items():
        kind[name] = library[cell]["kind"] if cell in library else "box"
        if kind[name] != "box" and library[cell]["area"] is None:
            problems.append(f"{cell} has no area in the Liberty files")

    # Drivers and loads of every bit
    driver = {}
    loads = defaultdict(list)
    for name, direction in netlist.ports.items():
        for bit in netlist.bits(name):
            if direction == "input":
                driver[bit] = ("port", name)
            else:
                loads[bit].append(("port", name))
    boxes = []
    for name, (cell, connections) in netlist.instances.items():
        for pin, bits in connections.items():
            if kind[name] == "box":
                boxes.append((name, pin, bits))
                continue
            output = pin in library[cell]["outputs"]
            for bit in bits:
                if bit is None:
                    continue
                if output:
                    driver[bit] = (name, pin)
                else:
                    loads[bit].append((name, pin))

    # A black box drives each of its bits that nothing else drives
    for name, pin, bits in boxes:
        for bit in bits:
            if bit is not None and bit not in driver:
                driver[bit] = (name, pin)
    for name, pin, bits in boxes:
        for bit in bits:
            if bit is not None and driver.get(bit) != (name, pin):
                loads[bit].append((name, pin))

    # Own unit of every anchor, by name. Macros and black boxes need one only
    # for pins that no pin rule names.
    owner = {}
    for name in netlist.instances:
        if kind[name] in ANCHORS:
            key = units.of_cell(name)
            if key is None and kind[name] not in ("macro", "box"):
                problems.append(f"no unit for {kind[name]} {name}")
            owner[name] = key

    def end_unit(end):
        name, pin = end
        if name == "port":
            return units.of_port(pin)
        key = units.of_pin(name, pin)
        if key is None and kind.get(name) in ANCHORS:
            key = owner[name]
        return key

    # Gates between anchors
    logic = [name for name in netlist.instances if kind[name] not in ANCHORS]
    fanout = defaultdict(set)
    fanin = defaultdict(set)
    sinks = defaultdict(set)
    sources = defaultdict(set)
    direct = defaultdict(Counter)
    dangling = []
    for name in logic:
        cell, connections = netlist.instances[name]
        outputs = library[cell]["outputs"]
        driven = False
        for pin, bits in connections.items():
            for bit in bits:
                if bit is None:
                    continue
                if pin in outputs:
                    for end in loads[bit]:
                        driven = True
                        if end[0] != "port" and kind[end[0]] not in ANCHORS:
                            fanout[name].add(end[0])
                            fanin[end[0]].add(name)
                        else:
                            key = end_unit(end)
                            if key is None:
                                problems.append(f"no unit for {end[0]} pin {end[1]}")
                                continue
                            sinks[name].add(key)
                            direct[name][key] += 1
                else:
                    end = driver.get(bit)
                    if end is None:
                        problems.append(f"{name} pin {pin} has no driver")
                    elif end[0] == "port" or kind[end[0]] in ANCHORS:
                        key = end_unit(end)
                        if key is None:
                            problems.append(f"no unit for {end[0]} pin {end[1]}")
                        else:
                            sources[name].add(key)
        if not driven:
            dangling.append(name)

    # Sinks backward and sources forward, in topological order
    pending = {name: len(fanout[name]) for name in logic}
    ready = deque(name for name in logic if pending[name] == 0)
    backward = []
    while ready:
        name = ready.popleft()
        backward.append(name)
        for previous in fanin[name]:
            pending[previous] -= 1
            if pending[previous] == 0:
                ready.append(previous)
    if len(backward) != len(logic):
        raise Failure(f"combinational loop through {len(logic) - len(backward)} cells")

    distance = {}
    nearest = {}
    for name in backward:
        for following in fanout[name]:
            sinks[name] |= sinks[following]
        if direct[name]:
            distance[name], nearest[name] = 1, Counter(direct[name])
        else:
            reached = [following for following in fanout[name] if following in distance]
            if reached:
                closest = min(distance[following] for following in reached)
                distance[name] = closest + 1
                nearest[name] = Counter()
                for following in reached:
                    if distance[following] == closest:
                        nearest[name].update(nearest[following])
    for name in reversed(backward):
        for previous in fanin[name]:
            sources[name] |= sources[previous]

    # One unit per gate
    rank = {key: index for index, key in enumerate(units.order)}
    unit = dict(owner)
    rule = {name: "own name" for name in owner}
    for name in logic:
        key, method = units.of_cell(name), "name"
        if key is None and len(sinks[name]) == 1:
            key, method = next(iter(sinks[name])), "sink"
        elif key is None and len(sources[name]) == 1 and sinks[name]:
            key, method = next(iter(sources[name])), "source"
        elif key is None and name in nearest:
            key = min(nearest[name], key=lambda k: (-nearest[name][k], rank[k]))
            method = "nearest"
        elif key is None and units.unread:
            key, method = units.unread, "unread"
        elif key is None:
            what = "drives nothing" if name in dangling else "reaches no register, macro or pin"
            problems.append(f"no unit for {name}, which {what}")
        unit[name], rule[name] = key, method

    if problems:
        raise Failure(f"{len(problems)} problems\n" + "\n".join(f"  {line}" for line in problems[:20]))

    if units.gate:
        for name in netlist.instances:
            if kind[name] == "gate":
                unit[name] = units.gate
    reach = {name: ",".join(sorted(sinks[name])) for name in logic}
    return unit, kind, rule, reach


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def report(netlist, library, units, unit, kind, rule, path):
    cells = Counter()
    flops = Counter()
    area = Counter()
    macros = Counter()
    for name, (cell, _) in netlist.instances.items():
        if kind[name] in ("macro", "box"):
            macros[cell] += 1
            continue
        key = unit[name]
        cells[key] += 1
        area[key] += library[cell]["area"]
        if kind[name] == "flop":
            flops[key] += 1

    print(f"Cells of {netlist.name} by unit, from {path}")
    print()
    header = f"{'Unit':<34} {'Cells':>7} {'Flops':>7} {'Area um2':>10} {'Needed':>7} {'Extra':>7}"
    print(header)
    print("-" * len(header))
    for key in units.order:
        need = units.needs[key]
        if cells[key] == 0 and not need:
            continue
        extra = "" if need is None else f"{flops[key] - need:+,}"
        need = "" if need is None else f"{need:,}"
        print(f"{units.names[key]:<34} {cells[key]:>7,} {flops[key]:>7,} {area[key]:>10,.1f} {need:>7} {extra:>7}")
    print("-" * len(header))
    total_need = sum(need for need in units.needs.values() if need is not None)
    print(f"{'Total':<34} {sum(cells.values()):>7,} {sum(flops.values()):>7,} "
          f"{sum(area.values()):>10,.1f} {total_need:>7,}")
    print()
    print("Macros, not counted above: " + ", ".join(f"{count} {cell}" for cell, count in sorted(macros.items())))
    how = Counter(rule[name] for name in netlist.instances if kind[name] not in ANCHORS)
    print(f"Gates counted by their name {how['name']:,}, by the one unit they feed {how['sink']:,}, "
          f"by the one unit that feeds them {how['source']:,}, by the nearest register, macro or pin "
          f"{how['nearest']:,}, as reaching nothing {how['unread']:,}")


def main():
    parser = argparse.ArgumentParser(description="Cells, flops and area of a netlist by unit")
    parser.add_argument("netlist")
    parser.add_argument("--units", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--module")
    parser.add_argument("--list", help="file for each instance with its unit and the rule that gave it")
    arguments = parser.parse_args()
    try:
        units = Units(arguments.units)
        library = read_liberty(arguments.liberty)
        netlist = Netlist(arguments.netlist, arguments.module)
        unit, kind, rule, reach = breakdown(netlist, library, units)
        report(netlist, library, units, unit, kind, rule, arguments.netlist)
        if arguments.list:
            with open(arguments.list, "w") as handle:
                for name, (cell, _) in sorted(netlist.instances.items()):
                    handle.write(f"{name} {cell} {unit.get(name) or '-'} {rule.get(name) or kind[name]} "
                                 f"{reach.get(name, '')}\n")
    except Failure as failure:
        print(f"FAIL  cells: {failure}")
        sys.exit(1)
    print("PASS  cells: every instance has a unit")


if __name__ == "__main__":
    main()
