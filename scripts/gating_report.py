# ------------------------------------------------------------------
# gating_report.py  Clock gating of the registers in a netlist
# ------------------------------------------------------------------

# The netlist is read flat with the kit's cell functions. A flip-flop is gated when its clock pin traces back
# through buffers and inverters to an integrated clock gate, and ungated when it reaches a clock port.
#
# The load enable of a flip-flop is found from its next-state function D(q, x). The register holds where
# D(0, x) = 0 and D(1, x) = 1, so its enable is D(0, x) | !D(1, x), with scan_en held at 0. The enables of all
# flip-flops go to one AIG, which ABC's SAT sweep (fraig) reduces, so two flip-flops share an enable exactly when
# their enables are proved to be one function. An enable that is constant 1 means a register loaded every cycle.
#
# What it finds: every register group, in any cell mix, whose bits are all written under one condition, such as
# an RTL "if (load) r <= d" or a synchronous reset next to a load (the enable is then load | reset).
# What it can miss: bits that change under conditions of their own although the RTL writes them under one enable.
# Only the bit's own state is set to 0 and 1, so this covers a counter (bit k changes only when the bits below
# carry), "r <= r | x", and a register whose load condition reads the register itself (a column number compared
# with the beat before it is replaced). These come out as groups of one or a few bits. A pair of enables that the
# SAT sweep leaves unproved splits a group as well. Both err towards smaller groups, so such a register is counted
# as held but not failed.

import argparse
import fnmatch
import json
import os
import re
import struct
import subprocess
import sys
from collections import Counter, defaultdict

GROUP_LIMIT = 8
SCAN_ENABLE = "scan_en"


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# And-inverter graph
# ------------------------------------------------------------------

# A literal is twice the node number plus the complement bit; node 0 is constant false.
class Aig:
    def __init__(self):
        self.left = [0]
        self.right = [0]
        self.table = {}
        self.source_name = {}

    def source(self, name):
        node = len(self.left)
        self.left.append(-1)
        self.right.append(-1)
        self.source_name[node] = name
        return 2 * node

    def conj(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0:
            return 0
        if a == 1 or a == b:
            return b
        if a ^ 1 == b:
            return 0
        node = self.table.get((a, b))
        if node is None:
            node = len(self.left)
            self.left.append(a)
            self.right.append(b)
            self.table[(a, b)] = node
        return 2 * node

    def disj(self, a, b):
        return self.conj(a ^ 1, b ^ 1) ^ 1

    def xor(self, a, b):
        return self.disj(self.conj(a, b ^ 1), self.conj(a ^ 1, b))

    def mux(self, select, when_low, when_high):
        return self.disj(self.conj(select ^ 1, when_low), self.conj(select, when_high))

    def is_source(self, node):
        return self.left[node] < 0

    def support(self, literal, limit=20000):
        seen = set()
        stack = [literal >> 1]
        sources = []
        while stack and len(seen) < limit:
            node = stack.pop()
            if node in seen or node == 0:
                continue
            seen.add(node)
            if self.is_source(node):
                sources.append(node)
            else:
                stack.append(self.left[node] >> 1)
                stack.append(self.right[node] >> 1)
        return sources


def gate_function(aig, kind, pins):
    a = pins.get("A")
    b = pins.get("B")
    c = pins.get("C")
    d = pins.get("D")
    s = pins.get("S")
    if kind == "$_BUF_":
        return a
    if kind == "$_NOT_":
        return a ^ 1
    if kind == "$_AND_":
        return aig.conj(a, b)
    if kind == "$_NAND_":
        return aig.conj(a, b) ^ 1
    if kind == "$_OR_":
        return aig.disj(a, b)
    if kind == "$_NOR_":
        return aig.disj(a, b) ^ 1
    if kind == "$_XOR_":
        return aig.xor(a, b)
    if kind == "$_XNOR_":
        return aig.xor(a, b) ^ 1
    if kind == "$_ANDNOT_":
        return aig.conj(a, b ^ 1)
    if kind == "$_ORNOT_":
        return aig.disj(a, b ^ 1)
    if kind == "$_MUX_":
        return aig.mux(s, a, b)
    if kind == "$_NMUX_":
        return aig.mux(s, a, b) ^ 1
    if kind == "$_AOI3_":
        return aig.disj(aig.conj(a, b), c) ^ 1
    if kind == "$_OAI3_":
        return aig.conj(aig.disj(a, b), c) ^ 1
    if kind == "$_AOI4_":
        return aig.disj(aig.conj(a, b), aig.conj(c, d)) ^ 1
    if kind == "$_OAI4_":
        return aig.conj(aig.disj(a, b), aig.disj(c, d)) ^ 1
    raise CheckError(f"cell type {kind} has no known function")


# ------------------------------------------------------------------
# Reading the netlist
# ------------------------------------------------------------------

def read_flat_netlist(netlist, top, libs, macro_libs, work):
    for path in [netlist] + libs + macro_libs:
        if not os.path.isfile(path):
            raise CheckError(f"file {path} is missing")
    os.makedirs(work, exist_ok=True)
    flat = os.path.join(work, "flat.json")
    log = os.path.join(work, "yosys.log")
    for stale in (flat, log):
        if os.path.exists(stale):
            os.remove(stale)

    # Cells without a Liberty function (the clock gates) are read again as black boxes.
    commands = [f"read_liberty -ignore_miss_func {lib}" for lib in libs]
    commands += [f"read_liberty -lib -nooverwrite {lib}" for lib in libs]
    commands += [f"read_liberty -lib {lib}" for lib in macro_libs]
    commands += [f"read_verilog {netlist}", f"hierarchy -check -top {top}", "flatten", "opt_clean",
                 f"write_json {flat}"]
    script = os.path.join(work, "read.ys")
    with open(script, "w") as out:
        out.write("\n".join(commands) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", log, script], stdout=subprocess.DEVNULL,
                            stderr=subprocess.DEVNULL, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not os.path.isfile(flat):
        tail = ""
        if os.path.isfile(log):
            with open(log) as text:
                tail = " ".join(line.strip() for line in text.readlines()[-3:])
        raise CheckError(f"the netlist {netlist} could not be read: {tail}")
    with open(flat) as text:
        design = json.load(text)
    if top not in design.get("modules", {}):
        raise CheckError(f"module {top} is missing from {netlist}")
    return design


# Flip-flops, named after their netlist instance, and every other cell type that may stand in the netlist
FLOP_TYPES = {"$_DFF_P_": "rising", "$_DFF_N_": "falling"}
FLOP_NAME = re.compile(r"^\$flatten\\?(.+)\.\$auto\$liberty\.cc:\d+:create_ff\$\d+$")
GATE_TYPES = {"$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_", "$_ANDNOT_",
              "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_"}
GATE_CELL = re.compile(r"^ICG")
NAMED_ENABLE = re.compile(r"\$_S?DFFC?E_")


class Design:
    def __init__(self, design, top, macro_names):
        module = design["modules"][top]
        self.aig = Aig()
        self.driver = {}
        self.literal = {}
        self.port_of_bit = {}
        self.flops = []
        self.gates = {}
        self.undriven = 0

        # Ports: scan_en is held off, every other input is free
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                self.port_of_bit[bit] = label
                if port["direction"] == "input":
                    self.literal[bit] = 0 if name == SCAN_ENABLE else self.aig.source(label)
        if not any(p == SCAN_ENABLE for p in module["ports"]):
            raise CheckError(f"port {SCAN_ENABLE} is missing")

        for name, cell in module["cells"].items():
            kind = cell["type"]
            pins = cell["connections"]
            if kind == "$scopeinfo":
                continue
            if kind in GATE_TYPES:
                self.driver[pins["Y"][0]] = (kind, pins)
            elif kind in FLOP_TYPES:
                match = FLOP_NAME.match(name)
                if not match:
                    raise CheckError(f"flip-flop {name} has no instance name")
                state = pins["Q"][0]
                self.literal[state] = self.aig.source(match.group(1))
                self.flops.append({"name": match.group(1), "clock_bit": pins["C"][0], "d_bit": pins["D"][0],
                                   "q": self.literal[state] >> 1, "edge": FLOP_TYPES[kind]})
            elif GATE_CELL.match(kind):
                self.gates[pins["GCLK"][0]] = {"name": name.lstrip("\\"), "enable_bit": pins["ENA"][0],
                                               "clock_bit": pins["CLK"][0], "always_on": False}
                self.literal[pins["GCLK"][0]] = self.aig.source(f"{name}.GCLK")
            elif kind in macro_names:
                directions = cell.get("port_directions", {})
                if not directions:
                    raise CheckError(f"macro {name} ({kind}) has no pin directions")
                for pin, bits in pins.items():
                    if directions.get(pin) == "output":
                        for index, bit in enumerate(bits):
                            if isinstance(bit, int):
                                self.literal[bit] = self.aig.source(f"{name}.{pin}[{index}]")
            else:
                raise CheckError(f"cell {name} of type {kind} has no known function")
        if not self.flops:
            raise CheckError("the netlist holds no flip-flop")

    # Literal of a net bit, built from its drivers without recursion
    def bit_literal(self, bit):
        if bit == "0":
            return 0
        if bit == "1":
            return 1
        if isinstance(bit, str):
            self.undriven += 1
            return self.aig.source(f"constant {bit}")
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.literal:
                stack.pop()
                continue
            entry = self.driver.get(top)
            if entry is None:
                self.undriven += 1
                self.literal[top] = self.aig.source(f"undriven net {top}")
                stack.pop()
                continue
            kind, pins = entry
            waiting = [b[0] for p, b in pins.items() if p != "Y" and isinstance(b[0], int)
                       and b[0] not in self.literal]
            if waiting:
                stack.extend(waiting)
                continue
            values = {}
            for pin, bits in pins.items():
                if pin != "Y":
                    value = bits[0]
                    values[pin] = self.literal[value] if isinstance(value, int) else self.bit_literal(value)
            self.literal[top] = gate_function(self.aig, kind, values)
            stack.pop()
        return self.literal[bit]

    # The gate or clock port behind a clock pin, through buffers, inverters and gates that never close
    def clock_source(self, bit):
        for _ in range(1000):
            if bit in self.gates and not self.gates[bit]["always_on"]:
                return "gate", self.gates[bit]["name"]
            if bit in self.gates:
                bit = self.gates[bit]["clock_bit"]
                continue
            if bit in self.port_of_bit:
                return "port", self.port_of_bit[bit]
            entry = self.driver.get(bit)
            if entry is None or entry[0] not in ("$_BUF_", "$_NOT_"):
                kind = entry[0] if entry else "no driver"
                raise CheckError(f"clock net bit {bit} comes from {kind}, not a gate or a clock port")
            bit = entry[1]["A"][0]
        raise CheckError(f"clock net bit {bit} has no source within 1000 buffers")


# ------------------------------------------------------------------
# Enables
# ------------------------------------------------------------------

def fanouts(aig):
    lists = defaultdict(list)
    for node in range(1, len(aig.left)):
        if not aig.is_source(node):
            lists[aig.left[node] >> 1].append(node)
            lists[aig.right[node] >> 1].append(node)
    return lists


# D with q set to a constant, rebuilt over the nodes between q and D only
def cofactor(aig, fanout, literal, q, value):
    target = literal >> 1
    if target == q:
        return value ^ (literal & 1)
    reached = set()
    stack = [q]
    while stack:
        for node in fanout.get(stack.pop(), ()):
            if node <= target and node not in reached:
                reached.add(node)
                stack.append(node)
    if target not in reached:
        return literal
    mapped = {q: value}
    for node in sorted(reached):
        a = aig.left[node]
        b = aig.right[node]
        a = mapped[a >> 1] ^ (a & 1) if (a >> 1) in mapped else a
        b = mapped[b >> 1] ^ (b & 1) if (b >> 1) in mapped else b
        mapped[node] = aig.conj(a, b)
    return mapped[target] ^ (literal & 1)


def write_aiger(aig, outputs, path):
    # Keep the cones of the outputs, sources first, then the AND nodes in their order of creation
    needed = set()
    stack = [o >> 1 for o in outputs]
    while stack:
        node = stack.pop()
        if node == 0 or node in needed:
            continue
        needed.add(node)
        if not aig.is_source(node):
            stack.append(aig.left[node] >> 1)
            stack.append(aig.right[node] >> 1)
    sources = sorted(n for n in needed if aig.is_source(n))
    ands = sorted(n for n in needed if not aig.is_source(n))
    number = {0: 0}
    for index, node in enumerate(sources + ands):
        number[node] = index + 1

    def renumber(literal):
        return 2 * number[literal >> 1] + (literal & 1)

    total = len(sources) + len(ands)
    with open(path, "wb") as out:
        out.write(f"aig {total} {len(sources)} 0 {len(outputs)} {len(ands)}\n".encode())
        for literal in outputs:
            out.write(f"{renumber(literal)}\n".encode())
        for node in ands:
            lhs = 2 * number[node]
            a = renumber(aig.left[node])
            b = renumber(aig.right[node])
            if a < b:
                a, b = b, a
            for delta in (lhs - a, a - b):
                while delta >= 0x80:
                    out.write(struct.pack("B", (delta & 0x7F) | 0x80))
                    delta >>= 7
                out.write(struct.pack("B", delta))


def read_aiger_outputs(path, count):
    with open(path, "rb") as text:
        header = text.readline().split()
        if len(header) < 6 or header[0] != b"aig":
            raise CheckError(f"{path} is no binary AIGER file")
        latches = int(header[3])
        outputs = int(header[4])
        if outputs != count:
            raise CheckError(f"{path} holds {outputs} outputs where {count} were written")
        for _ in range(latches):
            text.readline()
        return [int(text.readline()) for _ in range(outputs)]


def sweep_enables(aig, enables, work):
    before = os.path.join(work, "enables.aig")
    after = os.path.join(work, "enables_swept.aig")
    log = os.path.join(work, "abc.log")
    if os.path.exists(after):
        os.remove(after)
    write_aiger(aig, enables, before)
    commands = f"read_aiger {before}; strash; fraig; write_aiger {after}"
    with open(log, "w") as out:
        result = subprocess.run(["yosys-abc", "-c", commands], stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(after):
        raise CheckError(f"the SAT sweep of the enables failed (see {log})")
    return read_aiger_outputs(after, len(enables))


# ------------------------------------------------------------------
# Units, register names and the listed groups
# ------------------------------------------------------------------

def unit_of(name, top):
    parts = name.split(".")
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1]), ".".join(parts[index + 1:])
    return top, name


def register_of(local):
    local = re.sub(r"\$_\w+_$", "", local)
    return re.sub(r"(\[\d+\])+$", "", local)


def read_listings(path):
    if not os.path.isfile(path):
        raise CheckError(f"list of ungated groups {path} is missing")
    listings = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            fields = stripped.split(None, 2)
            if len(fields) < 3 or len(fields[2]) < 10:
                raise CheckError(f"{path}:{number}: expected a unit, a register pattern and a reason")
            listings.append({"unit": fields[0], "register": fields[1], "reason": fields[2], "line": number,
                            "used": 0})
    return listings


def listing_for(listings, unit, registers):
    for listing in listings:
        if fnmatch.fnmatchcase(unit, listing["unit"]) and \
                all(fnmatch.fnmatchcase(r, listing["register"]) for r in registers):
            return listing
    return None


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def describe_registers(members):
    counts = Counter(member["register"] for member in members)
    return ", ".join(f"{name} ({count})" for name, count in sorted(counts.items()))


# The support is structural, so it can name a signal that the function does not depend on.
def describe_enable(design, literal, limit=4):
    names = sorted(design.aig.source_name[n] for n in design.aig.support(literal))
    shown = ", ".join(names[:limit])
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return f"reads {len(names)} signals: {shown}{more}"


def run(arguments):
    lines = []
    say = lines.append
    listings = read_listings(arguments.list)
    design_json = read_flat_netlist(arguments.netlist, arguments.top, arguments.libs, arguments.macro_libs,
                                    arguments.work)
    macro_names = {os.path.splitext(os.path.basename(lib))[0] for lib in arguments.macro_libs}
    design = Design(design_json, arguments.top, macro_names)
    del design_json
    for flop in design.flops:
        flop["d"] = design.bit_literal(flop["d_bit"])
        flop["unit"], local = unit_of(flop["name"], arguments.top)
        flop["register"] = register_of(local)
    gates = sorted(design.gates.values(), key=lambda gate: gate["name"])
    for gate in gates:
        gate["enable"] = design.bit_literal(gate["enable_bit"])

    # Enables, swept together
    aig = design.aig
    fanout = fanouts(aig)
    enables = []
    for flop in design.flops:
        low = cofactor(aig, fanout, flop["d"], flop["q"], 0)
        high = cofactor(aig, fanout, flop["d"], flop["q"], 1)
        flop["enable"] = aig.disj(low, high ^ 1)
        enables.append(flop["enable"])
    # A gate whose enable is proved constant 1 never closes, so its flip-flops count as ungated.
    swept = sweep_enables(aig, enables + [gate["enable"] for gate in gates], arguments.work)
    for flop, key in zip(design.flops, swept):
        flop["enable_key"] = key
    for gate, key in zip(gates, swept[len(enables):]):
        gate["always_on"] = key == 1
    for flop in design.flops:
        flop["clock"] = design.clock_source(flop["clock_bit"])

    # Units
    units = defaultdict(list)
    for flop in design.flops:
        units[flop["unit"]].append(flop)
    gate_units = Counter(unit_of(g["name"], arguments.top)[0] for g in design.gates.values())

    say(f"gating-report: netlist {arguments.netlist}")
    say(f"gating-report: {len(design.flops)} flip-flops, {len(design.gates)} clock gates, "
        f"{design.undriven} undriven net bits")
    say("")
    say(f"{'Unit':<28} {'Flops':>6} {'Gated':>6} {'Ungated':>8} {'Held':>6} {'Named':>6} {'Gates':>6}")
    total = Counter()
    for unit in sorted(units):
        members = units[unit]
        gated = sum(1 for f in members if f["clock"][0] == "gate")
        held = sum(1 for f in members if f["clock"][0] == "port" and f["enable_key"] != 1)
        named = sum(1 for f in members if f["clock"][0] == "port" and NAMED_ENABLE.search(f["name"]))
        say(f"{unit:<28} {len(members):>6} {gated:>6} {len(members) - gated:>8} {held:>6} {named:>6} "
            f"{gate_units[unit]:>6}")
        total.update({"flops": len(members), "gated": gated, "held": held, "named": named})
    say(f"{'total':<28} {total['flops']:>6} {total['gated']:>6} {total['flops'] - total['gated']:>8} "
        f"{total['held']:>6} {total['named']:>6} {len(design.gates):>6}")
    say("")
    say("Held: ungated flip-flops that hold their value under some condition, from their next-state function.")
    say("Named: ungated flip-flops whose instance name says that synthesis mapped them with an enable; this")
    say("column is read from names alone, for comparison, and takes no part in the verdict.")
    say("")

    # Ungated groups that share an enable
    groups = defaultdict(list)
    for flop in design.flops:
        if flop["clock"][0] == "port" and flop["enable_key"] not in (0, 1):
            groups[(flop["unit"], flop["clock"][1], flop["enable_key"])].append(flop)
    failures = 0
    listed = 0
    failed = []
    small = Counter()
    for (unit, clock, key), members in sorted(groups.items(), key=lambda item: (item[0][0], -len(item[1]))):
        if len(members) < GROUP_LIMIT:
            small[unit] += len(members)
            continue
        registers = sorted({m["register"] for m in members})
        listing = listing_for(listings, unit, registers)
        enable = describe_enable(design, members[0]["enable"])
        if listing:
            listing["used"] += 1
            listed += 1
            verdict = f"listed (line {listing['line']}: {listing['reason']})"
        else:
            failures += 1
            failed.append(f"{unit} {len(members)} bits: {describe_registers(members)}")
            verdict = "FAIL"
        say(f"group {unit} {len(members)} bits on {clock}: {describe_registers(members)}")
        say(f"      enable {enable}")
        say(f"      {verdict}")
    for unit, count in sorted(small.items()):
        say(f"smaller groups {unit}: {count} bits in groups under {GROUP_LIMIT} bits")
    say("")

    # Registers that synthesis mapped with an enable and that no group of the limit's size takes up
    in_groups = {id(f) for members in groups.values() if len(members) >= GROUP_LIMIT for f in members}
    named = Counter((f["unit"], f["register"]) for f in design.flops
                    if f["clock"][0] == "port" and NAMED_ENABLE.search(f["name"]) and id(f) not in in_groups)
    for (unit, register), count in sorted(named.items()):
        if count >= GROUP_LIMIT:
            say(f"note: {unit} {register}: {count} ungated bits named with an enable, not found to share one")
    say("")

    # Gates and their registers
    per_gate = Counter(f["clock"][1] for f in design.flops if f["clock"][0] == "gate")
    for gate in gates:
        state = ", enable constant 1, so counted as ungated" if gate["always_on"] else ""
        say(f"gate {gate['name']}: {per_gate[gate['name']]} flip-flops{state}")
    say("")

    for summary in failed:
        say(f"failed group {summary}")
    for listing in listings:
        if not listing["used"]:
            failures += 1
            say(f"stale listing at line {listing['line']}: {listing['unit']} {listing['register']} matches no "
                f"ungated group")
    if failures:
        say(f"gating-report: FAIL {failures} ungated groups of {GROUP_LIMIT} or more bits share an enable "
            f"or are listed in vain ({listed} listed)")
    else:
        say(f"gating-report: PASS no unlisted ungated group of {GROUP_LIMIT} or more bits shares an enable "
            f"({listed} listed)")
    return lines, failures == 0


# ------------------------------------------------------------------
# Planted fault
# ------------------------------------------------------------------

# The gate is replaced by a buffer from its clock to its output, or its enable is tied high, so its registers run
# on the free clock.
def plant(netlist, gate, out, tie):
    if not os.path.isfile(netlist):
        raise CheckError(f"file {netlist} is missing")
    with open(netlist) as text:
        source = text.read()
    pattern = re.compile(r"ICG\w+\s+\\?" + re.escape(gate) + r"\s*\((.*?)\);", re.S)
    match = pattern.search(source)
    if not match:
        raise CheckError(f"gate {gate} is not in {netlist}")
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1)))
    if tie:
        planted = re.sub(r"\.ENA\([^()]*\)", ".ENA(1'b1)", match.group(0))
    else:
        planted = f"BUFx2_ASAP7_75t_R planted_gate_buffer (.A({pins['CLK']}), .Y({pins['GCLK']}));"
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    with open(out, "w") as text:
        text.write(source[:match.start()] + planted + source[match.end():])


# ------------------------------------------------------------------
# Self-test on damaged inputs
# ------------------------------------------------------------------

def self_test(arguments):
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    truncated = os.path.join(work, "truncated.v")
    with open(arguments.netlist) as text, open(truncated, "w") as out:
        source = text.read()
        out.write(source[:len(source) // 2])
    bad_list = os.path.join(work, "bad_list.txt")
    with open(bad_list, "w") as out:
        out.write("u_win_writer write_data\n")
    cases = [
        ("missing netlist", {"netlist": os.path.join(work, "missing.v")}, "is missing"),
        ("missing list", {"list": os.path.join(work, "missing.txt")}, "list of ungated groups"),
        ("unparsed list line", {"list": bad_list}, "expected a unit, a register pattern and a reason"),
        ("truncated netlist", {"netlist": truncated}, "could not be read"),
    ]
    passed = True
    for name, changes, expected in cases:
        case = argparse.Namespace(**vars(arguments))
        for key, value in changes.items():
            setattr(case, key, value)
        case.work = os.path.join(work, name.replace(" ", "_"))
        try:
            run(case)
            verdict = "passed"
        except CheckError as error:
            verdict = str(error)
        good = expected in verdict
        passed = passed and good
        print(f"gating-report self-test: {name}: {'refused' if good else 'WRONG'} ({verdict})")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist")
    parser.add_argument("--top", default="balsa_me")
    parser.add_argument("--libs", nargs="*", default=[])
    parser.add_argument("--macro-libs", nargs="*", default=[])
    parser.add_argument("--list")
    parser.add_argument("--work")
    parser.add_argument("--report")
    parser.add_argument("--plant", nargs=2, metavar=("GATE", "OUT"))
    parser.add_argument("--tie", action="store_true")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    try:
        if arguments.self_test:
            return 0 if self_test(arguments) else 1
        if arguments.plant:
            plant(arguments.netlist, arguments.plant[0], arguments.plant[1], arguments.tie)
            fault = "tied the enable of" if arguments.tie else "planted a buffer for"
            print(f"gating-report: {fault} {arguments.plant[0]} in {arguments.plant[1]}")
            return 0
        for needed in ("netlist", "list", "work", "report"):
            if not getattr(arguments, needed):
                raise CheckError(f"--{needed} is missing")
        if not arguments.libs or not arguments.macro_libs:
            raise CheckError("no Liberty file is given")
        lines, passed = run(arguments)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        lines, passed = [f"gating-report: FAIL {error}"], False
    text = "\n".join(lines) + "\n"
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as out:
            out.write(text)
    sys.stdout.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
