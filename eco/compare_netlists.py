#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_netlists.py  Changed logic between the layout and a netlist
# ------------------------------------------------------------------
"""Compares the routed database's netlist with a newly synthesized one.

Both netlists come as dumps of cells, pins and ports. Every port, register,
clock gate and SRAM output gets the same random patterns in both, the
combinational cells are evaluated on them, and each net gets a signature.
A register, clock gate or SRAM input whose signature differs is a changed
point. Its fan-in cone is taken from the new netlist back to nets whose
signature some net of the database already has, and the change list says
which cells and nets to add, which pins to connect again and which cells
drive nothing afterwards.
"""

import argparse
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys
from collections import defaultdict


class CompareError(Exception):
    pass


# ------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    """Cells as {name: {"kind": comb|seq|macro, "pins": {pin: (direction, function, clock)}}}."""
    cells = {}
    cell_start = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
    pin_start = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*(.+?)\s*;\s*$")
    for path in paths:
        with open_text(path) as text:
            depth = 0
            cell = None
            cell_depth = 0
            pin = None
            pin_depth = 0
            for line in text:
                match = cell_start.match(line)
                if match and "{" in line:
                    cell = {"kind": "comb", "pins": {}}
                    cells[match.group(1)] = cell
                    cell_depth = depth + 1
                elif cell is not None:
                    match = pin_start.match(line)
                    if match and "{" in line and pin is None:
                        pin = match.group(2)
                        pin_depth = depth + 1
                        cell["pins"][pin] = ["", "", False]
                        if match.group(1) == "bus":
                            cell["kind"] = "macro"
                    elif re.match(r"^\s*(ff|latch|statetable)\s*\(", line) or \
                            re.match(r"^\s*clock_gating_integrated_cell\s*:", line):
                        if cell["kind"] == "comb":
                            cell["kind"] = "seq"
                    elif pin is not None:
                        match = attribute.match(line)
                        if match:
                            key, value = match.group(1), match.group(2).strip('"')
                            if key == "direction":
                                cell["pins"][pin][0] = value
                            elif key == "function" and depth == pin_depth:
                                cell["pins"][pin][1] = value
                            elif key == "clock" and value == "true":
                                cell["pins"][pin][2] = True
                depth += line.count("{") - line.count("}")
                if pin is not None and depth < pin_depth:
                    pin = None
                if cell is not None and depth < cell_depth:
                    cell = None
    for name, cell in cells.items():
        if any(direction == "output" and not function for direction, function, _ in cell["pins"].values()) \
                and cell["kind"] == "comb":
            cell["kind"] = "macro"
    return cells


TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[!'()*&+|^01])")


def compile_function(text, pins):
    """A Python expression over the pins' signatures, for a Liberty function."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise CompareError(f"function {text!r} cannot be read at {text[position:]!r}")
        tokens.append(match.group(1))
        position = match.end()

    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            value = expression()
            if take() != ")":
                raise CompareError(f"function {text!r} has unbalanced parentheses")
            result = value
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        elif token in pins:
            result = f"v[{token!r}]"
        else:
            raise CompareError(f"function {text!r} names {token!r}, which is no input pin")
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = f"({value} ^ {conjunction()})"
        return value

    def expression():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    result = expression()
    if index != len(tokens):
        raise CompareError(f"function {text!r} has trailing tokens")
    return result


# ------------------------------------------------------------------
# Netlist dumps
# ------------------------------------------------------------------

class Netlist:
    def __init__(self, path, library):
        self.cells = {}
        self.pins = defaultdict(dict)
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        with open(path) as text:
            for number, line in enumerate(text, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "port" and len(fields) == 4:
                    self.ports[fields[1]] = (fields[2], fields[3])
                elif fields[0] == "cell" and len(fields) == 3:
                    self.cells[fields[1]] = fields[2]
                elif fields[0] == "pin" and len(fields) == 5:
                    self.pins[fields[1]][fields[2]] = fields[4]
                else:
                    raise CompareError(f"{path}:{number}: line cannot be read: {line.strip()!r}")
        if not self.cells:
            raise CompareError(f"{path} holds no cell")
        self.library = library
        for name, pins in self.pins.items():
            master = self.master(name)
            if master is None:
                raise CompareError(f"{path}: cell {name} of {self.cells[name]} has no Liberty model")
            for pin, net in pins.items():
                bus = re.match(r"^(.+)\[\d+\]$", pin)
                if pin not in master["pins"] and bus and bus.group(1) in master["pins"]:
                    master["pins"][pin] = master["pins"][bus.group(1)]
                direction = master["pins"].get(pin, ["", "", False])[0]
                if direction == "output":
                    if net in self.driver:
                        raise CompareError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                else:
                    raise CompareError(f"{path}: pin {pin} of {self.cells[name]} has no direction")
        for port, (direction, net) in self.ports.items():
            if direction == "INPUT":
                if net in self.driver:
                    raise CompareError(f"{path}: input port {port} drives net {net}, which a cell drives too")
                self.driver[net] = ("", port)
            else:
                self.loads[net].append(("", port))

    def master(self, name):
        return self.library.get(self.cells[name])


# A register keeps its name through synthesis and scan insertion but not its inferred type's suffix.
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def base_name(name):
    return SUFFIX.sub("", name)


# ------------------------------------------------------------------
# Signatures
# ------------------------------------------------------------------

GROUP_BITS = 1024

# Each group draws its bits with one of these chances of a one: 1/2, 1/2, 1/4, 3/4, 1/8, 7/8, 1/32, 31/32, so that
# wide conditions are met in some groups.
BIASES = [(1, "and"), (1, "and"), (2, "and"), (2, "or"), (3, "and"), (3, "or"), (5, "and"), (5, "or")]


def random_block(key, groups, seed):
    """Patterns of a port or state element, the same for the same name in both netlists."""
    digest = hashlib.sha256(f"{seed} {key}".encode()).digest()
    generator = random.Random(int.from_bytes(digest[:8], "little"))
    value = 0
    for group in range(groups):
        draws, kind = BIASES[group % len(BIASES)]
        word = generator.getrandbits(GROUP_BITS)
        for _ in range(draws - 1):
            other = generator.getrandbits(GROUP_BITS)
            word = word & other if kind == "and" else word | other
        value |= word << (group * GROUP_BITS)
    return value


def near_block(key, groups, seed, bases, draws):
    """Patterns near the given ones: each group repeats one base pattern with one bit in 2**draws flipped."""
    digest = hashlib.sha256(f"{seed} {key}".encode()).digest()
    generator = random.Random(int.from_bytes(digest[:8], "little"))
    full = (1 << GROUP_BITS) - 1
    bits = bases.get(key)
    value = 0
    for group in range(groups):
        flips = full
        for _ in range(draws):
            flips &= generator.getrandbits(GROUP_BITS)
        if bits is None:
            word = generator.getrandbits(GROUP_BITS)
        else:
            word = (full if bits[group % len(bits)] else 0) ^ flips
        value |= word << (group * GROUP_BITS)
    return value


class Patterns:
    """Blocks of patterns, random ones first and then ones near the patterns that showed a change."""

    def __init__(self):
        self.blocks = []
        self.groups = 0

    def add_random(self, groups):
        self.blocks.append(("random", groups, len(self.blocks), None))
        self.groups += groups

    def add_near(self, groups, bases, draws):
        self.blocks.append(("near", groups, len(self.blocks), (bases, draws)))
        self.groups += groups

    def leaf(self, key):
        value = 0
        shift = 0
        for kind, groups, seed, bases in self.blocks:
            if kind == "random":
                block = random_block(key, groups, seed)
            else:
                block = near_block(key, groups, seed, *bases)
            value |= block << shift
            shift += groups * GROUP_BITS
        return value


class Signatures:
    def __init__(self, netlist, patterns, held):
        self.netlist = netlist
        self.bits = patterns.groups * GROUP_BITS
        self.mask = (1 << self.bits) - 1
        self.value = {}
        self.leaf_key = {}
        self.compiled = {}

        # Ports; a held input stays at 0
        for port, (direction, net) in netlist.ports.items():
            if direction == "INPUT":
                key = f"port {port}"
                self.leaf_key[net] = key
                self.value[net] = 0 if port in held else patterns.leaf(key)

        # Outputs of registers, clock gates and SRAMs
        for name, pins in netlist.pins.items():
            master = netlist.master(name)
            if master["kind"] == "comb":
                continue
            for pin, net in pins.items():
                if master["pins"][pin][0] == "output":
                    key = f"state {base_name(name)} {pin}"
                    self.leaf_key[net] = key
                    self.value[net] = patterns.leaf(key)

    def function(self, master_name, pin):
        key = (master_name, pin)
        if key not in self.compiled:
            master = self.netlist.library[master_name]
            inputs = [p for p, (direction, _, _) in master["pins"].items() if direction == "input"]
            text = master["pins"][pin][1]
            source = compile_function(text, inputs)
            self.compiled[key] = eval(f"lambda v, MASK: {source}")
        return self.compiled[key]

    def of(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.value:
                stack.pop()
                continue
            if top not in self.netlist.driver:
                raise CompareError(f"net {top} has no driver")
            cell, pin = self.netlist.driver[top]
            inputs = {p: n for p, n in self.netlist.pins[cell].items()
                      if self.netlist.master(cell)["pins"][p][0] == "input"}
            waiting = [n for n in inputs.values() if n not in self.value]
            if waiting:
                if len(stack) > 200000:
                    raise CompareError(f"combinational loop through net {top}")
                stack.extend(waiting)
                continue
            values = {p: self.value[n] for p, n in inputs.items()}
            self.value[top] = self.function(self.netlist.cells[cell], pin)(values, self.mask)
            stack.pop()
        return self.value[net]


# ------------------------------------------------------------------
# Proof of the unchanged points
# ------------------------------------------------------------------

class Miter:
    """Two netlists over the same leaves, one output a compare point, written for a SAT check."""

    def __init__(self, library):
        self.library = library
        self.tables = {}
        self.lines = []
        self.inputs = {}
        self.outputs = []

    def table(self, master_name, pin, inputs):
        key = (master_name, pin)
        if key not in self.tables:
            master = self.library[master_name]
            source = compile_function(master["pins"][pin][1], inputs)
            function = eval(f"lambda v, MASK: {source}")
            rows = 1 << len(inputs)
            vectors = {name: sum(1 << row for row in range(rows) if row >> index & 1)
                       for index, name in enumerate(inputs)}
            result = function(vectors, (1 << rows) - 1)
            self.tables[key] = [row for row in range(rows) if result >> row & 1]
        return self.tables[key]

    def add_netlist(self, netlist, signatures, tag, held):
        names = {}

        def name_of(net):
            if net not in names:
                key = signatures.leaf_key.get(net)
                if key is not None:
                    if key.startswith("port ") and key[5:] in held:
                        names[net] = f"{tag}zero"
                    else:
                        if key not in self.inputs:
                            self.inputs[key] = f"l{len(self.inputs)}"
                        names[net] = self.inputs[key]
                else:
                    names[net] = f"{tag}{len(names)}"
            return names[net]

        self.lines.append(f".names {tag}zero")
        for cell, pins in netlist.pins.items():
            master = netlist.master(cell)
            if master["kind"] != "comb":
                continue
            inputs = sorted(p for p in pins if master["pins"][p][0] == "input")
            for pin, net in pins.items():
                if master["pins"][pin][0] != "output":
                    continue
                rows = self.table(netlist.cells[cell], pin, inputs)
                signals = [name_of(pins[p]) for p in inputs] + [name_of(net)]
                self.lines.append(".names " + " ".join(signals))
                for row in rows:
                    bits = "".join(str(row >> index & 1) for index in range(len(inputs)))
                    self.lines.append(f"{bits} 1" if inputs else "1")
        return name_of

    def prove(self, pairs, work, conflicts):
        """The indices of the pairs of nets that are not proved equal."""
        if not pairs:
            return []
        blif = f"{work}.blif"
        result = f"{work}_out.aig"
        for index, (left, right) in enumerate(pairs):
            self.lines.append(f".names {left} {right} m{index}")
            self.lines.append("10 1")
            self.lines.append("01 1")
        with open(blif, "w") as out:
            out.write(".model miter\n")
            out.write(".inputs " + " ".join(self.inputs.values()) + "\n")
            out.write(".outputs " + " ".join(f"m{index}" for index in range(len(pairs))) + "\n")
            out.write("\n".join(self.lines) + "\n.end\n")
        command = f"read_blif {blif}; strash; &get; &sat -a -z -C {conflicts}; &w {result}"
        log = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
        if log.returncode != 0 or not os.path.isfile(result):
            raise CompareError(f"the SAT check did not run: {log.stdout[-300:]} {log.stderr[-300:]}")
        with open(result, "rb") as aiger:
            header = aiger.readline().split()
            if header[0] != b"aig" or int(header[3]) != 0 or int(header[4]) != len(pairs):
                raise CompareError(f"the SAT check wrote an unexpected header {header}")
            literals = [int(aiger.readline()) for _ in range(len(pairs))]
        return [index for index, literal in enumerate(literals) if literal != 0]


def prove_points(library, left, left_signatures, left_points, right, right_signatures, right_points, held, work,
                 conflicts):
    """Keys of the compare points whose nets are not proved equal in the two netlists."""
    miter = Miter(library)
    left_name = miter.add_netlist(left, left_signatures, "a", held)
    right_name = miter.add_netlist(right, right_signatures, "b", held)
    keys = sorted(right_points)
    pairs = [(left_name(left_points[key][1]), right_name(right_points[key][1])) for key in keys]
    return {keys[index] for index in miter.prove(pairs, work, conflicts)}


# ------------------------------------------------------------------
# Compare points
# ------------------------------------------------------------------

def compare_points(netlist, skipped=()):
    """{(base name, pin): (cell, net)} for the data inputs of state elements, and output ports."""
    points = {}
    for name, pins in netlist.pins.items():
        master = netlist.master(name)
        if master["kind"] == "comb":
            continue
        for pin, net in pins.items():
            direction, _, clock = master["pins"][pin]
            if direction == "input" and not clock:
                points[(base_name(name), pin)] = (name, net)
    for port, (direction, net) in netlist.ports.items():
        if direction != "INPUT" and re.sub(r"\[\d+\]$", "", port) not in skipped:
            points[("", port)] = ("", net)
    return points


def state_names(netlist):
    return {base_name(name) for name in netlist.cells if netlist.master(name) is not None
            and netlist.master(name)["kind"] != "comb"}


# ------------------------------------------------------------------
# The change
# ------------------------------------------------------------------

class Change:
    def __init__(self, old, new, old_signatures, new_signatures, prefix, margin, unmatched=()):
        self.unmatched = set(unmatched)
        self.old = old
        self.new = new
        self.old_signatures = old_signatures
        self.new_signatures = new_signatures
        self.prefix = prefix
        self.margin = margin
        self.lines = []
        self.added_cells = {}
        self.added_nets = {}
        self.net_for = {}
        self.count = 0

        # Nets of the database by signature, the ones that a buffer or inverter drives last
        self.by_signature = {}
        ranked = []
        for net in old.driver:
            cell, _ = old.driver[net]
            rank = 0
            if cell:
                master = old.cells[cell]
                if master.startswith(("BUF", "HB", "CKINV", "INV")):
                    rank = 1
            ranked.append((rank, net))
        for rank, net in sorted(ranked):
            signature = old_signatures.of(net)
            if self.informative(signature) and signature not in self.by_signature:
                self.by_signature[signature] = net

        # Leaves of the database by key
        self.old_leaf = {key: net for net, key in old_signatures.leaf_key.items()}

    def informative(self, signature):
        ones = bin(signature).count("1")
        return self.margin <= ones <= self.old_signatures.bits - self.margin

    def realize(self, net):
        """The database net that carries the new netlist's net, adding cells where none does."""
        if net in self.net_for:
            return self.net_for[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.net_for:
                stack.pop()
                continue
            key = self.new_signatures.leaf_key.get(top)
            if key is not None:
                if key not in self.old_leaf:
                    raise CompareError(f"the database lacks the port or state element of {key}")
                self.net_for[top] = self.old_leaf[key]
                stack.pop()
                continue
            signature = self.new_signatures.of(top)
            if signature in self.by_signature and top not in self.unmatched:
                self.net_for[top] = self.by_signature[signature]
                stack.pop()
                continue
            cell, _ = self.new.driver[top]
            master = self.new.master(cell)
            inputs = [n for p, n in self.new.pins[cell].items() if master["pins"][p][0] == "input"]
            waiting = [n for n in inputs if n not in self.net_for]
            if waiting:
                stack.extend(waiting)
                continue
            self.add_cell(cell)
            stack.pop()
        return self.net_for[net]

    def add_cell(self, cell):
        self.count += 1
        name = f"{self.prefix}{self.count}"
        master = self.new.master(cell)
        self.added_cells[name] = (self.new.cells[cell], cell)
        self.lines.append(("cell", name, self.new.cells[cell]))
        for pin, net in self.new.pins[cell].items():
            if master["pins"][pin][0] == "output":
                new_net = f"{self.prefix}net_{self.count}_{pin}"
                self.added_nets[new_net] = net
                self.lines.append(("net", new_net))
                self.net_for[net] = new_net
        for pin, net in sorted(self.new.pins[cell].items()):
            self.lines.append(("connect", name, pin, self.net_for[net]))

    def move_point(self, cell, pin, old_net, net):
        if cell:
            self.lines.append(("point", cell, pin, net))
        else:
            raise CompareError(f"output port {pin} changed; a port's driver is not moved by this script")


def dead_cells(old, moved, keep):
    """Combinational cells of the database that drive nothing once the moved pins leave their nets."""
    loads = {net: set(pins) for net, pins in old.loads.items()}
    for cell, pin, old_net in moved:
        loads[old_net].discard((cell, pin))
    for net in keep:
        loads.setdefault(net, set()).add(("", "kept"))
    dead = []
    queue = [net for _, _, net in moved]
    seen = set()
    while queue:
        net = queue.pop()
        if loads.get(net) or net not in old.driver:
            continue
        cell, _ = old.driver[net]
        if not cell or cell in seen or old.master(cell)["kind"] != "comb":
            continue
        outputs = [n for p, n in old.pins[cell].items() if old.master(cell)["pins"][p][0] == "output"]
        if any(loads.get(n) for n in outputs):
            continue
        seen.add(cell)
        dead.append(cell)
        for pin, input_net in old.pins[cell].items():
            if old.master(cell)["pins"][pin][0] == "input":
                loads[input_net].discard((cell, pin))
                queue.append(input_net)
    return dead


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def run(arguments):
    library = read_liberty(arguments.lib)
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)

    old_states = state_names(old)
    new_states = state_names(new)
    if old_states != new_states:
        only_new = sorted(new_states - old_states)[:10]
        only_old = sorted(old_states - new_states)[:10]
        raise CompareError(f"state elements differ: only in the new netlist {only_new}, only in the database "
                           f"{only_old}; a register to add or remove is not handled by this script")

    old_points = compare_points(old, arguments.skip_port)
    new_points = compare_points(new, arguments.skip_port)
    missing = sorted(k for k in new_points if k not in old_points)
    if missing:
        raise CompareError(f"{len(missing)} inputs of the new netlist are missing from the database, "
                           f"such as {missing[:5]}")

    # Random patterns meet a narrow condition of the change only a few times, so each round adds patterns near
    # the ones that showed a difference, one bit in 16 or one in 4 flipped by turns, until two rounds in a row
    # find no new changed point. The patterns serve to match nets; which points changed is then proved.
    held = set(arguments.hold)
    patterns = Patterns()
    patterns.add_random(arguments.groups)
    found = set()
    quiet = 0
    for round_number in range(arguments.rounds + 1):
        old_signatures = Signatures(old, patterns, held)
        new_signatures = Signatures(new, patterns, held)
        difference = 0
        changed = []
        for key in sorted(new_points):
            old_cell, old_net = old_points[key]
            _, new_net = new_points[key]
            bits = old_signatures.of(old_net) ^ new_signatures.of(new_net)
            if bits:
                changed.append((key, old_cell, old_net, new_net))
                difference |= bits
        keys = {key for key, _, _, _ in changed}
        print(f"compare: round {round_number}, {patterns.groups * GROUP_BITS} patterns, {len(keys)} changed points")
        if round_number and keys == found:
            quiet += 1
        else:
            quiet = 0
        if quiet == 2:
            break
        if round_number == arguments.rounds:
            raise CompareError(f"changed points still grow after {arguments.rounds} rounds")
        found = keys
        columns = [index for index in range(difference.bit_length()) if difference >> index & 1]
        if not columns:
            break
        chosen = random.Random(round_number).sample(columns, min(len(columns), 64))
        bases = {key: [old_signatures.value[net] >> column & 1 for column in chosen]
                 for net, key in old_signatures.leaf_key.items()}
        patterns.add_near(arguments.near_groups, bases, 4 if round_number % 2 == 0 else 2)

    # A point is unchanged only where the SAT check proves it; one that is not proved takes its new cone, which is
    # correct either way.
    unproved = prove_points(library, old, old_signatures, old_points, new, new_signatures, new_points, held,
                            f"{arguments.work}/points", arguments.conflicts)
    missed = sorted(unproved - keys)
    print(f"compare: {len(unproved)} points not proved unchanged, {len(missed)} of them with equal patterns")
    changed = [(key, old_points[key][0], old_points[key][1], new_points[key][1]) for key in sorted(unproved | keys)]

    # Nets matched by their patterns alone are proved equal too; a net that is not proved is built anew.
    unmatched = set()
    while True:
        change = Change(old, new, old_signatures, new_signatures, arguments.prefix, arguments.margin, unmatched)
        moved = []
        for (base, pin), old_cell, old_net, new_net in changed:
            net = change.realize(new_net)
            if net != old_net:
                change.move_point(old_cell, pin, old_net, net)
                moved.append((old_cell, pin, old_net))
        matches = [(new_net, net) for new_net, net in change.net_for.items()
                   if new_net not in new_signatures.leaf_key and net not in change.added_nets]
        miter = Miter(library)
        old_name = miter.add_netlist(old, old_signatures, "a", held)
        new_name = miter.add_netlist(new, new_signatures, "b", held)
        failed = miter.prove([(old_name(net), new_name(new_net)) for new_net, net in matches],
                             f"{arguments.work}/matches", arguments.conflicts)
        print(f"compare: {len(matches)} nets matched by patterns, {len(failed)} of them not proved")
        if not failed:
            break
        unmatched |= {matches[index][0] for index in failed}

    kept = set(change.net_for.values())
    dead = dead_cells(old, moved, kept)

    # A planted fault leaves the first moved input on its old net, which the proof below must refuse. Where the
    # netlists are equal and nothing moves, one register's data input is moved to another point's net instead.
    if arguments.plant:
        moved_points = [index for index, line in enumerate(change.lines) if line[0] == "point"]
        if moved_points:
            first = moved_points[0]
            print(f"compare: planted fault, {change.lines[first][1]} {change.lines[first][2]} is not moved")
            del change.lines[first]
        else:
            inputs = [key for key in sorted(old_points) if key[0] and key[1] == "D"]
            if not inputs:
                raise CompareError("no register data input to plant a fault on")
            cell, net = old_points[inputs[0]]
            other = next((old_points[key][1] for key in inputs[1:]
                          if old_signatures.of(old_points[key][1]) != old_signatures.of(net)), None)
            if other is None:
                raise CompareError("no second register data input with other values to plant a fault on")
            print(f"compare: planted fault, {cell} D moved from {net} to {other}")
            change.lines.append(("point", cell, "D", other))

    # The database with the change must be proved equal to the new netlist at every point.
    patched = apply_change(old, change, dead)
    patched_signatures = Signatures(patched, patterns, held)
    patched_points = compare_points(patched, arguments.skip_port)
    differ = prove_points(library, patched, patched_signatures, patched_points, new, new_signatures, new_points, held,
                          f"{arguments.work}/patched", arguments.conflicts)
    if differ:
        raise CompareError(f"after the change, {len(differ)} points are not proved equal to the new netlist, "
                           f"such as {sorted(differ)[:5]}")
    print(f"compare: the changed database is proved equal to the new netlist at all {len(new_points)} points")

    with open(arguments.out, "w") as out:
        for key, old_cell, old_net, new_net in changed:
            out.write("\t".join(["changed", old_cell, key[1], old_net]) + "\n")
        for line in change.lines:
            out.write("\t".join(line) + "\n")
        for cell in dead:
            out.write("\t".join(["remove", cell, old.cells[cell]]) + "\n")
    print(f"compare: {len(new_points)} points, {len(changed)} changed, {len(change.added_cells)} cells added, "
          f"{len(change.added_nets)} nets added, {len(moved)} pins moved, {len(dead)} cells removed")
    for key, old_cell, old_net, new_net in changed:
        print(f"changed point {old_cell or 'port'} {key[1]}")


def apply_change(old, change, dead):
    """A copy of the database netlist with the change list applied, for the closing comparison."""
    patched = Netlist.__new__(Netlist)
    patched.library = old.library
    patched.cells = dict(old.cells)
    patched.pins = defaultdict(dict, {cell: dict(pins) for cell, pins in old.pins.items()})
    patched.ports = dict(old.ports)
    for line in change.lines:
        if line[0] == "cell":
            patched.cells[line[1]] = line[2]
        elif line[0] in ("connect", "point"):
            patched.pins[line[1]][line[2]] = line[3]
    for cell in dead:
        del patched.cells[cell]
        del patched.pins[cell]
    patched.driver = {}
    patched.loads = defaultdict(list)
    for name, pins in patched.pins.items():
        master = patched.master(name)
        for pin, net in pins.items():
            if master["pins"][pin][0] == "output":
                patched.driver[net] = (name, pin)
            else:
                patched.loads[net].append((name, pin))
    for port, (direction, net) in patched.ports.items():
        if direction == "INPUT":
            patched.driver[net] = ("", port)
        else:
            patched.loads[net].append(("", port))
    return patched


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="dump of the routed database")
    parser.add_argument("--new", required=True, help="dump of the new synthesized netlist")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells and SRAMs")
    parser.add_argument("--hold", nargs="*", default=[], help="input ports held at 0")
    parser.add_argument("--skip-port", nargs="*", default=[],
                        help="output ports left out of the comparison, such as the scan outputs")
    parser.add_argument("--prefix", default="eco_", help="prefix of added cell and net names")
    parser.add_argument("--groups", type=int, default=64, help="groups of 1024 patterns")
    parser.add_argument("--near-groups", type=int, default=32,
                        help="groups of 1024 patterns added by each round near the changed ones")
    parser.add_argument("--rounds", type=int, default=16, help="most rounds of patterns near the changed ones")
    parser.add_argument("--margin", type=int, default=32,
                        help="fewest ones or zeros of a signature that is matched to a database net")
    parser.add_argument("--conflicts", type=int, default=1000000, help="SAT conflicts allowed on each point")
    parser.add_argument("--work", required=True, help="folder for the SAT check's files")
    parser.add_argument("--plant", action="store_true", help="leave one changed input unmoved, which must fail")
    parser.add_argument("--out", required=True, help="change list")
    arguments = parser.parse_args()
    try:
        run(arguments)
    except CompareError as error:
        print(f"compare: FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
