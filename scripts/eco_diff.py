#!/usr/bin/env python3
"""Changed logic between a released layout's netlist and a patched synthesis, by endpoint.

usage: eco_diff.py RELEASED.txt PATCHED.v OUT_DIR LIBERTY...

RELEASED.txt is the layout's netlist as flow/scripts/eco_netlist.tcl writes it. Every net of both
netlists is simulated on the same random values of the registers, SRAM outputs and input ports
(test_mode and scan_en low). An endpoint (register data, clock enable of a register or SRAM, SRAM
input, output port) has changed when its value differs, or else when a SAT solver finds inputs on
which the two cones differ; one that the solver leaves undecided counts as changed.

Before any cone is copied, a layout net whose loads, tied to a constant, give the patch's values
at every endpoint that it reaches is looked for among the fan-in of the changed endpoints (on the
random values and on the solver's counterexamples), and the comparison is run again with those
loads tied. A net is kept only when the proof then leaves a strict subset of the changed endpoints
and decides every point. For what is still changed, the patch takes the patched cells behind each
endpoint back to nets that the solver proves equal to nets of the layout, reuses those nets, and
lists the layout's cells that then drive nothing as the old cones.

Writes OUT_DIR/patch.tcl (data for flow/scripts/eco_apply.tcl), OUT_DIR/changed_endpoints.txt,
OUT_DIR/removed_cells.txt and OUT_DIR/summary.txt. Exits 1 on anything the layout step can't
take: a register, port or macro that differs, a changed clock enable, an undriven net. With
ECO_TIE=NET:VALUE in the environment only that net is tried, and the script exits 1 when the proof
turns it down.
"""
import collections
import gzip
import os
import random
import re
import sys

from pysat.solvers import Solver

VECTORS = 16384
MASK = (1 << VECTORS) - 1
BUFFERS = ("BUF", "HB1", "HB2", "HB3", "HB4")
INVERTER = "INVx1_ASAP7_75t_R"
HELD_LOW = ("test_mode", "scan_en")


def base_type(master):
    match = re.match(r"^([A-Z0-9]+?)x(p?\d[0-9p]*)(f|DC)?_ASAP7_75t_(R|L|SL)$", master)
    return match.group(1) if match else master


# Cell library
def read_liberty(paths):
    """Pin directions and output functions of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = cells.setdefault(found.group(1), {})
                    pin = None
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found and cell is not None:
                    pin = cell.setdefault(found.group(2), {})
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if found and pin is not None:
                    pin["direction"] = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and pin is not None:
                    pin["function"] = found.group(1)
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "0", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
    code = compile(f"({expression}) & MASK", text, "eval")
    return names, code


# Netlists
class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.raw = {}

    def add(self, name, master, pins, outputs):
        self.instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in outputs:
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))


def read_layout(path, library):
    netlist = Netlist()
    masters = {}
    pins = collections.defaultdict(dict)
    for line in open(path):
        words = line.split()
        if words[0] == "port":
            netlist.ports[words[1]] = (words[2].lower(), words[3])
        elif words[0] == "inst":
            masters[words[1]] = words[2]
        elif words[0] == "pin":
            pins[words[1]][words[2]] = words[3]
    for name, master in masters.items():
        cell = library.get(master, {})
        connected = pins.get(name, {})
        outputs = {pin for pin in connected if cell.get(pin.split("[")[0], {}).get("direction") == "output"}
        netlist.add(name.replace("\\", ""), master, connected, outputs)
        netlist.raw[name.replace("\\", "")] = name
    return netlist


def read_verilog(path, library):
    netlist = Netlist()
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    if re.search(r"^\s*assign\s", text, re.M):
        sys.exit(f"{path}: an assign statement in a mapped netlist")
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    netlist.ports[f"{name}[{bit}]"] = (direction, f"{name}[{bit}]")
            else:
                netlist.ports[name] = (direction, name)
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)", body, re.S):
            net = net.strip()
            bits = [part.strip() for part in net[1:-1].split(",")] if net.startswith("{") else [net]
            bits = [bit[1:].strip() if bit.startswith("\\") else bit for bit in bits]
            if len(bits) == 1 and not net.startswith("{"):
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        cell = library.get(master, {})
        outputs = {pin for pin in pins if cell.get(pin.split("[")[0], cell.get(pin, {})).get("direction") == "output"}
        netlist.add(name, master, pins, outputs)
    return netlist


def kind(master):
    base = base_type(master)
    if base.startswith("DFF") or base.startswith("SDF"):
        return "flop"
    if base.startswith("ICG"):
        return "gate"
    if master.startswith("fakeram"):
        return "macro"
    return "logic"


# Simulation
class Simulator:
    """Values of nets on the shared random start, logic and clocks apart."""

    def __init__(self, netlist, library, leaves, width=VECTORS):
        self.netlist = netlist
        self.library = library
        self.leaves = leaves
        self.mask = (1 << width) - 1
        self.values = {}
        self.clock = {}
        self.functions = {}
        self.inputs = {net: port for port, (direction, net) in netlist.ports.items() if direction == "input"}

    def leaf(self, key):
        return self.leaves(key)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'h0", "1'b0"):
                self.values[current] = 0
            elif current in ("1'h1", "1'b1"):
                self.values[current] = self.mask
            elif current not in self.netlist.driver:
                port = self.port_of(current)
                if port is None:
                    raise KeyError(f"net {current} has no driver")
                self.values[current] = 0 if port in HELD_LOW else (self.mask if port == "clk" else self.leaf("port:" + port))
            else:
                name, pin = self.netlist.driver[current]
                master, pins = self.netlist.instances[name]
                category = kind(master)
                if category in ("flop", "macro"):
                    self.values[current] = self.leaf(f"{category}:{name}/{pin}")
                else:
                    inputs = {p: n for p, n in pins.items() if p != pin and not self.is_output(master, p)}
                    missing = [n for n in inputs.values() if n not in self.values]
                    if missing:
                        stack.extend(missing)
                        continue
                    if category == "gate":
                        enable = self.values[inputs["ENA"]] | self.values[inputs["SE"]]
                        self.values[current] = self.values[inputs["CLK"]] & enable
                        self.clock[current] = True
                    else:
                        names, code = self.function(master, pin)
                        scope = {input_pin: self.values[inputs[input_pin]] for input_pin in names}
                        scope["MASK"] = self.mask
                        self.values[current] = eval(code, {}, scope)
                        if base_type(master) in BUFFERS + ("INV",) and self.clock.get(inputs.get("A")):
                            self.clock[current] = True
            stack.pop()
        return self.values[net]

    def port_of(self, net):
        return self.inputs.get(net)

    def is_output(self, master, pin):
        data = self.library.get(master, {}).get(pin.split("[")[0]) or self.library.get(master, {}).get(pin, {})
        return data.get("direction") == "output"

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.library[master][pin]["function"]
            self.functions[key] = compile_function(text)
        return self.functions[key]


def make_leaves(seed):
    """Random values a leaf, half of the vectors independent and half shared by bit position.

    In every vector a leaf is sparse (a 1 in 32), dense (a 0 in 32) or even, at random, so that
    wide reductions and long conditions take both values. In the shared half every register,
    SRAM output and port bit of one position carries the same value, so that equality compares
    between buses (addresses, slots, entries) are true in many of those vectors.
    """
    generator = random.Random(seed)
    half = VECTORS // 2
    shared = {}
    cache = {}

    def mixed():
        first = generator.getrandbits(half)
        second = generator.getrandbits(half)
        sparse = dense = generator.getrandbits(half)
        for _ in range(4):
            sparse &= generator.getrandbits(half)
            dense |= generator.getrandbits(half)
        even = generator.getrandbits(half)
        return (sparse & first & second) | (dense & first & ~second) | (even & ~first)

    def leaf(key):
        if key not in cache:
            found = re.search(r"\[(\d+)\][^\[]*$", key)
            position = int(found.group(1)) if found else -1
            if position not in shared:
                shared[position] = mixed()
            cache[key] = (mixed() & ((1 << half) - 1)) | (shared[position] << half)
        return cache[key]
    return leaf


# Proof
class Prover:
    """Cones of both netlists as clauses over shared leaves, and checks that two nets are equal."""

    def __init__(self, budget):
        self.solver = Solver(name="cd19")
        self.count = 1
        self.true = 1
        self.solver.add_clause([self.true])
        self.leaves = {}
        self.literals = {}
        self.forms = {}
        self.budget = budget
        self.undecided = 0
        self.recording = False
        self.counterexamples = []

    def new(self):
        self.count += 1
        return self.count

    def gate_and(self, literals):
        literals = [lit for lit in literals if lit != self.true]
        if any(lit == -self.true for lit in literals):
            return -self.true
        if not literals:
            return self.true
        if len(literals) == 1:
            return literals[0]
        out = self.new()
        for lit in literals:
            self.solver.add_clause([-out, lit])
        self.solver.add_clause([out] + [-lit for lit in literals])
        return out

    def gate_or(self, literals):
        return -self.gate_and([-lit for lit in literals])

    def gate_xor(self, first, second):
        out = self.new()
        self.solver.add_clause([-out, first, second])
        self.solver.add_clause([-out, -first, -second])
        self.solver.add_clause([out, -first, second])
        self.solver.add_clause([out, first, -second])
        return out

    def form(self, text):
        """Liberty function text as nested tuples."""
        if text not in self.forms:
            tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()&|]", text)
            position = [0]

            def peek():
                return tokens[position[0]] if position[0] < len(tokens) else None

            def take():
                position[0] += 1
                return tokens[position[0] - 1]

            def expression():
                terms = [term()]
                while peek() in ("+", "|", "^"):
                    operator = take()
                    right = term()
                    terms = [("xor", ("or", terms), right)] if operator == "^" else terms + [right]
                return ("or", terms) if len(terms) > 1 else terms[0]

            def term():
                factors = [factor()]
                while peek() in ("*", "&"):
                    take()
                    factors.append(factor())
                return ("and", factors) if len(factors) > 1 else factors[0]

            def factor():
                token = take()
                if token == "!":
                    return ("not", factor())
                if token == "(":
                    inner = expression()
                    take()
                    return inner
                if token in ("0", "1"):
                    return ("const", token == "1")
                return ("pin", token)

            self.forms[text] = expression()
        return self.forms[text]

    def encode_form(self, tree, inputs):
        operator = tree[0]
        if operator == "pin":
            return inputs[tree[1]]
        if operator == "const":
            return self.true if tree[1] else -self.true
        if operator == "not":
            return -self.encode_form(tree[1], inputs)
        if operator == "xor":
            return self.gate_xor(self.encode_form(tree[1], inputs), self.encode_form(tree[2], inputs))
        parts = [self.encode_form(part, inputs) for part in tree[1]]
        return self.gate_and(parts) if operator == "and" else self.gate_or(parts)

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = self.new()
        return self.leaves[key]

    def literal(self, simulator, net):
        memo = self.literals.setdefault(id(simulator), {})
        netlist = simulator.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in ("1'h0", "1'b0"):
                memo[current] = -self.true
            elif current in ("1'h1", "1'b1"):
                memo[current] = self.true
            elif current not in netlist.driver:
                port = simulator.port_of(current)
                if port in HELD_LOW:
                    memo[current] = -self.true
                elif port == "clk":
                    memo[current] = self.true
                else:
                    memo[current] = self.leaf("port:" + str(port))
            else:
                name, pin = netlist.driver[current]
                master, pins = netlist.instances[name]
                category = kind(master)
                if category in ("flop", "macro"):
                    memo[current] = self.leaf(f"{category}:{name}/{pin}")
                else:
                    inputs = {p: n for p, n in pins.items() if p != pin and not simulator.is_output(master, p)}
                    missing = [n for n in inputs.values() if n not in memo]
                    if missing:
                        stack.extend(missing)
                        continue
                    literals = {p: memo[n] for p, n in inputs.items()}
                    if category == "gate":
                        enable = self.gate_or([literals["ENA"], literals["SE"]])
                        memo[current] = self.gate_and([literals["CLK"], enable])
                    else:
                        tree = self.form(simulator.library[master][pin]["function"])
                        memo[current] = self.encode_form(tree, literals)
            stack.pop()
        return memo[net]

    def samples(self, first_simulator, first_net, second_simulator, second_net, count, generator):
        """Up to count assignments of the leaves on which two nets differ, at random phases."""
        difference = self.gate_xor(self.literal(first_simulator, first_net),
                                   self.literal(second_simulator, second_net))
        found = []
        for _ in range(count):
            self.solver.set_phases([var if generator.random() < 0.5 else -var for var in self.leaves.values()])
            self.solver.conf_budget(self.budget)
            if not self.solver.solve_limited(assumptions=[difference]):
                break
            model = self.solver.get_model()
            found.append({key: model[var - 1] > 0 for key, var in self.leaves.items()})
        return found

    def equal(self, first_simulator, first_net, second_simulator, second_net, inverted=False):
        """True when proved equal (or opposite); False when not, or when the solver gives up."""
        first = self.literal(first_simulator, first_net)
        second = self.literal(second_simulator, second_net)
        if inverted:
            second = -second
        if first == second:
            return True
        if first == -second:
            return False
        difference = self.gate_xor(first, second)
        self.solver.conf_budget(self.budget)
        verdict = self.solver.solve_limited(assumptions=[difference])
        if verdict is None:
            self.undecided += 1
            return False
        if verdict is False:
            self.solver.add_clause([-difference])
        elif self.recording:
            model = self.solver.get_model()
            self.counterexamples.append({key: model[var - 1] > 0 for key, var in self.leaves.items()})
        return not verdict


# Comparison
def endpoints(netlist):
    """Register data and clock pins, SRAM inputs and output ports, keyed alike in both netlists."""
    ends = {}
    for name, (master, pins) in netlist.instances.items():
        category = kind(master)
        if category == "flop" and "D" in pins:
            ends[f"{name}/D"] = pins["D"]
        elif category == "macro":
            for pin, net in pins.items():
                if not pin.startswith("rd_out") and pin != "clk":
                    ends[f"{name}/{pin}"] = net
    for port, (direction, net) in netlist.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            ends[f"port:{port}"] = net
    return ends


def gate_of(netlist, net):
    """The clock gate whose output clocks net, through the tree's buffers and inverters."""
    while net in netlist.driver:
        name, pin = netlist.driver[net]
        master, pins = netlist.instances[name]
        if kind(master) == "gate":
            return name
        if base_type(master) not in BUFFERS + ("INV",):
            return None
        net = pins["A"]
    return None


def gate_groups(netlist):
    """Each clock gate's registers and SRAMs, and the gate that clocks it."""
    groups = collections.defaultdict(set)
    for name, (master, pins) in netlist.instances.items():
        clock = pins.get("CLK") if kind(master) in ("flop", "gate") else pins.get("clk")
        if clock is not None and kind(master) != "logic":
            groups[gate_of(netlist, clock)].add(name)
    return groups


def compare(released, old, patched, new, prover, problems):
    """Changed endpoints of the layout against the patch, and how many only the proof found."""
    old_ends = endpoints(released)
    new_ends = endpoints(patched)
    changed = []
    proved = []
    for end, net in sorted(new_ends.items()):
        if end not in old_ends:
            continue
        if old.value(old_ends[end]) != new.value(net):
            changed.append(end)
        elif not prover.equal(old, old_ends[end], new, net):
            changed.append(end)
            proved.append(end)

    # A register whose effective clock enable moved: its released gate takes the new enable,
    # which must then be the same for every register and SRAM of that gate
    old_groups = gate_groups(released)
    new_gate = {member: gate for gate, members in gate_groups(patched).items() for member in members}
    for gate, members in sorted(old_groups.items(), key=lambda item: str(item[0])):
        moved_members = []
        for member in sorted(members):
            master, pins = released.instances[member]
            pin = "clk" if kind(master) == "macro" else "CLK"
            new_clock = patched.instances[member][1][pin]
            if old.value(pins[pin]) != new.value(new_clock) or not prover.equal(old, pins[pin], new, new_clock):
                moved_members.append(member)
        if not moved_members:
            continue
        partners = {new_gate.get(member) for member in members}
        enables = {new.value(patched.instances[partner][1]["ENA"]) for partner in partners if partner}
        if gate is None or len(moved_members) != len(members) or len(enables) != 1 or None in partners:
            problems.append(f"clock gate {gate}: {len(moved_members)} of {len(members)} registers change "
                            f"their enable, which the layout can't take without a new gate")
            continue
        end = f"{gate}/ENA"
        changed.append(end)
        old_ends[end] = released.instances[gate][1]["ENA"]
        new_ends[end] = patched.instances[sorted(partners)[0]][1]["ENA"]
    return changed, proved, old_ends, new_ends


# Rectification
def sample_leaves(samples, seed):
    """Leaf values taken from the solver's counterexamples, one vector each."""
    generator = random.Random(seed)
    cache = {}

    def leaf(key):
        if key not in cache:
            bits = 0
            for index, sample in enumerate(samples):
                value = sample.get(key)
                if value is None:
                    value = generator.random() < 0.5
                if value:
                    bits |= 1 << index
            cache[key] = bits
        return cache[key]
    return leaf


def copy_netlist(netlist):
    copy = Netlist()
    copy.ports = dict(netlist.ports)
    copy.instances = {name: (master, dict(pins)) for name, (master, pins) in netlist.instances.items()}
    copy.driver = dict(netlist.driver)
    copy.loads = collections.defaultdict(list, {net: list(pins) for net, pins in netlist.loads.items()})
    copy.raw = dict(netlist.raw)
    return copy


def tie_net(netlist, net, value):
    """The netlist with every load of net moved onto a constant; returns the moved pins."""
    constant = "1'b1" if value else "1'b0"
    moved = list(netlist.loads.get(net, []))
    for name, pin in moved:
        netlist.instances[name][1][pin] = constant
        netlist.loads[constant].append((name, pin))
    netlist.loads[net] = []
    return moved


class Fanout:
    """Endpoint values of a layout with one net held at a constant, on one simulator."""

    def __init__(self, netlist, simulator, ends):
        self.netlist = netlist
        self.simulator = simulator
        self.ends = ends
        self.end_of_pin = {}
        self.port_ends = collections.defaultdict(list)
        for end, net in ends.items():
            if end.startswith("port:"):
                self.port_ends[net].append(end)
            else:
                instance, _, pin = end.rpartition("/")
                self.end_of_pin[(instance, pin)] = end

    def cone(self, net):
        """Logic cells and endpoints in the fan-out of net."""
        cells = set()
        reached = set()
        stack = [net]
        while stack:
            current = stack.pop()
            reached.update(self.port_ends.get(current, []))
            for name, pin in self.netlist.loads.get(current, []):
                if (name, pin) in self.end_of_pin:
                    reached.add(self.end_of_pin[(name, pin)])
                master, pins = self.netlist.instances[name]
                if kind(master) == "logic" and name not in cells:
                    cells.add(name)
                    stack.extend(n for p, n in pins.items() if self.simulator.is_output(master, p))
        return cells, reached

    def holds(self, net, value, cells, reached, target):
        """True when every reached endpoint equals target(end) with net held at value."""
        simulator = self.simulator
        memo = {net: simulator.mask if value else 0}
        for end in sorted(reached):
            stack = [self.ends[end]]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                driver = self.netlist.driver.get(current)
                if driver is None or driver[0] not in cells:
                    memo[current] = simulator.value(current)
                    stack.pop()
                    continue
                name, pin = driver
                master, pins = self.netlist.instances[name]
                inputs = {p: n for p, n in pins.items() if p != pin and not simulator.is_output(master, p)}
                missing = [n for n in inputs.values() if n not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                names, code = simulator.function(master, pin)
                scope = {input_pin: memo[inputs[input_pin]] for input_pin in names}
                scope["MASK"] = simulator.mask
                memo[current] = eval(code, {}, scope)
                stack.pop()
            if memo[self.ends[end]] != target(end):
                return False
        return True


def dead_cells(netlist, simulator, net):
    """Logic cells that drive nothing once the loads of net are gone."""
    dead = set()
    stack = [netlist.driver[net][0]] if net in netlist.driver else []
    ports = {port_net for direction, port_net in netlist.ports.values()}
    while stack:
        name = stack.pop()
        if name in dead:
            continue
        master, pins = netlist.instances[name]
        if kind(master) != "logic":
            continue
        outputs = [n for p, n in pins.items() if simulator.is_output(master, p)]
        if any(n in ports for n in outputs):
            continue
        if any(load not in dead for n in outputs if n != net for load, _ in netlist.loads.get(n, [])):
            continue
        dead.add(name)
        for p, n in pins.items():
            if not simulator.is_output(master, p) and n in netlist.driver:
                stack.append(netlist.driver[n][0])
    return dead


def rectification_points(released, old, patched, new, changed, old_ends, new_ends, samples):
    """Nets of the layout that, held at a constant, fix changed endpoints and break none.

    Each candidate lies in the fan-in of a changed endpoint. It is tried on the random values
    and on the solver's counterexamples, and ranked by the changed endpoints that it fixes, then
    by the cells that it leaves dead. The caller proves the best one.
    """
    width = len(samples)
    sampled = sample_leaves(samples, 2)
    old_sampled = Simulator(released, old.library, sampled, width)
    new_sampled = Simulator(patched, new.library, sampled, width)
    changed_set = set(changed)
    views = [(Fanout(released, old_sampled, old_ends), lambda end: new_sampled.value(new_ends[end])),
             (Fanout(released, old, old_ends), lambda end: new.value(new_ends[end]))]

    candidates = set()
    stack = [old_ends[end] for end in changed]
    while stack:
        net = stack.pop()
        if net in candidates or net not in released.driver:
            continue
        name, pin = released.driver[net]
        master, pins = released.instances[name]
        if kind(master) != "logic" or old.clock.get(net):
            continue
        candidates.add(net)
        stack.extend(n for p, n in pins.items() if not old.is_output(master, p))

    ranked = []
    for net in sorted(candidates):
        cells, reached = views[0][0].cone(net)
        fixed = reached & changed_set
        if not fixed or any(end not in new_ends for end in reached):
            continue
        for value in (0, 1):
            if all(view.holds(net, value, cells, reached, target) for view, target in views):
                ranked.append((len(fixed), len(dead_cells(released, old, net)), -len(released.loads[net]),
                               net, value))
    return sorted(ranked, reverse=True)


def copy_cones(released, old, patched, new, prover, changed, new_ends, problems):
    """Patched cells behind the changed endpoints, and the layout net or new cell of each net."""
    # Logic nets of the layout by value, never a clock net. A value's candidates are tried in
    # order until one is proved equal: register and SRAM outputs, then cells, then input ports,
    # whose own nets would load the port ahead of its buffer.
    by_value = collections.defaultdict(list)
    ranked = []
    for net, (name, pin) in released.driver.items():
        category = kind(released.instances[name][0])
        if category == "gate" or old.clock.get(net):
            continue
        ranked.append((0 if category in ("flop", "macro") else 1, net))
    for port, (direction, net) in released.ports.items():
        if direction == "input" and net not in released.driver:
            ranked.append((2, net))
    for rank, net in sorted(ranked):
        candidates = by_value[old.value(net)]
        if len(candidates) < 8:
            candidates.append(net)

    # Patched cells behind the changed endpoints, back to values that the layout has
    new_cells = []
    net_key = {}
    visiting = set()

    def resolve(net):
        if net in net_key:
            return net_key[net]
        value = new.value(net)
        if net in patched.driver and kind(patched.instances[patched.driver[net][0]][0]) in ("flop", "macro"):
            name, pin = patched.driver[net]
            net_key[net] = f"net {released.instances[name][1][pin]}"
            return net_key[net]
        for candidate in by_value.get(value, []):
            if prover.equal(old, candidate, new, net):
                net_key[net] = f"net {candidate}"
                return net_key[net]

        # The complement of a layout net takes one inverter rather than a cone
        for candidate in by_value.get(~value & MASK, []):
            if prover.equal(old, candidate, new, net, inverted=True):
                name = f"inverse_{len(new_cells)}"
                new_cells.append((name, INVERTER, ["Y"], {"A": f"net {candidate}"}))
                net_key[net] = f"new {name}/Y"
                return net_key[net]
        if (value == 0 or value == MASK) and prover.equal(old, "1'b1" if value else "1'b0", new, net):
            net_key[net] = f"const {1 if value else 0}"
            return net_key[net]
        if net not in patched.driver:
            problems.append(f"patched net {net} is neither in the layout nor driven")
            net_key[net] = f"undriven {net}"
            return net_key[net]
        name, pin = patched.driver[net]
        master, pins = patched.instances[name]
        if kind(master) != "logic":
            problems.append(f"patched net {net} comes from a {kind(master)} that the layout lacks")
        if name in visiting:
            problems.append(f"loop at {name}")
            return f"undriven {net}"
        visiting.add(name)
        if base_type(master) in BUFFERS:
            net_key[net] = resolve(pins["A"])
            return net_key[net]
        inputs = {p: resolve(n) for p, n in sorted(pins.items()) if p != pin and not new.is_output(master, p)}
        outputs = [p for p in sorted(pins) if new.is_output(master, p)]
        new_cells.append((name, master, outputs, inputs))
        for output in outputs:
            net_key[pins[output]] = f"new {name}/{output}"
        return net_key[net]

    for end in changed:
        resolve(new_ends[end])
    return new_cells, net_key


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    released_path, patched_path, out = sys.argv[1:4]
    library = read_liberty(sys.argv[4:])
    released = read_layout(released_path, library)
    patched = read_verilog(patched_path, library)
    leaves = make_leaves(1)
    old = Simulator(released, library, leaves)
    new = Simulator(patched, library, leaves)
    problems = []

    def registers(netlist):
        return {n for n, (m, p) in netlist.instances.items() if kind(m) in ("flop", "macro")}
    for label, before, after in (("register or macro", registers(released), registers(patched)),
                                 ("port", set(released.ports), set(patched.ports))):
        for name in sorted(before - after):
            problems.append(f"{label} only in the release: {name}")
        for name in sorted(after - before):
            problems.append(f"{label} only in the patch: {name}")

    # Endpoints whose value moved, with counterexamples of those that only the proof separates
    prover = Prover(budget=20000)
    prover.recording = True
    changed, proved, old_ends, new_ends = compare(released, old, patched, new, prover, problems)
    prover.recording = False
    first_changed = list(changed)
    first_proved = len(proved)
    first_released, first_old, first_new_ends = released, old, dict(new_ends)
    first_prover = prover
    generator = random.Random(3)
    samples = list(prover.counterexamples)
    for end in proved:
        samples += prover.samples(old, old_ends[end], new, new_ends[end], 5, generator)

    # Rectification before copying cones
    # A removed condition of the RTL shows in the layout as a net that the patch holds at a
    # constant. Tying such a net's loads changes a few pins where a copied cone would rebuild
    # every function behind it, so the best proved net is tied first, up to four rounds.
    # ECO_TIE=NET:VALUE tries that net alone and fails when the proof turns it down.
    tied = []
    rectified = []
    undecided = 0
    forced = os.environ.get("ECO_TIE")
    for _ in range(1 if forced else 4):
        if not samples:
            break
        accepted = False
        if forced:
            name, value = forced.rsplit(":", 1)
            points = [(0, 0, 0, name, int(value))]
        else:
            points = rectification_points(released, old, patched, new, changed, old_ends, new_ends, samples)[:8]
        for fixed, dead, _, net, value in points:
            trial = copy_netlist(released)
            moved = tie_net(trial, net, value)
            trial_old = Simulator(trial, library, leaves)
            trial_prover = Prover(budget=20000)
            trial_problems = []
            trial_changed, _, trial_old_ends, trial_new_ends = compare(trial, trial_old, patched, new,
                                                                       trial_prover, trial_problems)
            if trial_problems or not set(trial_changed) < set(changed) or trial_prover.undecided:
                print(f"rectification: {net} held at {value} turned down: "
                      f"{len(set(trial_changed) - set(changed))} endpoints changed anew, "
                      f"{len(set(changed) - set(trial_changed))} fixed, {trial_prover.undecided} undecided")
                continue
            print(f"rectification: {net} held at {value} fixes {len(changed) - len(trial_changed)} "
                  f"endpoints, leaves {dead} cells dead and moves {len(moved)} pins")
            tied += [(pin, value) for pin in moved]
            rectified.append((net, value))
            undecided += prover.undecided
            released, old, prover = trial, trial_old, trial_prover
            changed, old_ends, new_ends = trial_changed, trial_old_ends, trial_new_ends
            accepted = True
            break
        if not accepted:
            if forced:
                sys.exit(f"ECO_TIE={forced}: not a rectification point")
            break

    # The cones, copied from the patch back to nets that the layout has
    first_cells = copy_cones(first_released, first_old, patched, new, first_prover, first_changed,
                             first_new_ends, [])[0]
    new_cells, net_key = copy_cones(released, old, patched, new, prover, changed, new_ends, problems)

    # Layout cells that then drive nothing: the old cones
    moved = {}
    for end in changed:
        moved[end] = net_key[new_ends[end]]
    live_nets = set()
    stack = []
    for end, net in old_ends.items():
        if end not in moved:
            stack.append(net)
    for name, (master, pins) in released.instances.items():
        category = kind(master)
        if category in ("flop", "macro", "gate"):
            for pin, net in pins.items():
                if not old.is_output(master, pin) and f"{name}/{pin}" not in moved:
                    stack.append(net)
    for port, (direction, net) in released.ports.items():
        if direction == "output":
            stack.append(net)
    for key in list(moved.values()) + [k for cell in new_cells for k in cell[3].values()]:
        if key.startswith("net "):
            stack.append(key[4:])
    while stack:
        net = stack.pop()
        if net in live_nets:
            continue
        live_nets.add(net)
        if net in released.driver:
            name, pin = released.driver[net]
            master, pins = released.instances[name]
            if kind(master) == "logic":
                stack.extend(n for p, n in pins.items() if not old.is_output(master, p))
    removed = []
    for name, (master, pins) in released.instances.items():
        if kind(master) != "logic":
            continue
        outputs = [n for p, n in pins.items() if old.is_output(master, p)]
        if outputs and not any(n in live_nets for n in outputs):
            removed.append(name)

    # One tie cell for each constant that rectification uses
    ties = {1: ("tie_high", "TIEHIx1_ASAP7_75t_R", "H"), 0: ("tie_low", "TIELOx1_ASAP7_75t_R", "L")}
    for value in sorted({value for _, value in tied}):
        name, master, pin = ties[value]
        new_cells.append((name, master, [pin], {}))

    with open(f"{out}/patch.tcl", "w") as patch:
        patch.write("# Generated by scripts/eco_diff.py from the released layout and the patched netlist\n")
        patch.write("set eco_new_cells {\n")
        for name, master, outputs, inputs in new_cells:
            connections = " ".join("{%s {%s}}" % (pin, key) for pin, key in inputs.items())
            patch.write(f"  {{{{{name}}} {master} {{{' '.join(outputs)}}} {{{connections}}}}}\n")
        patch.write("}\n")
        patch.write("set eco_endpoints {\n")
        for end in changed:
            instance, _, pin = end.rpartition("/")
            place = f"port {end[5:]}" if end.startswith("port:") else f"{released.raw[instance]} {pin}"
            patch.write("  {{%s} {%s}}\n" % (place, moved[end]))
        for (instance, pin), value in tied:
            name, _, output = ties[value]
            patch.write("  {{%s %s} {new %s/%s}}\n" % (released.raw[instance], pin, name, output))
        patch.write("}\n")
    with open(f"{out}/changed_endpoints.txt", "w") as listing:
        listing.writelines(end + "\n" for end in first_changed)
    with open(f"{out}/removed_cells.txt", "w") as listing:
        listing.writelines(released.raw[name] + "\n" for name in sorted(removed))

    kinds = collections.Counter()
    for end in first_changed:
        if end.startswith("port:"):
            kinds["output_port"] += 1
        else:
            instance, pin = end.split("/")
            kinds[f"{kind(released.instances[instance][0])}_{pin.split('[')[0]}"] += 1
    with open(f"{out}/summary.txt", "w") as summary:
        summary.write(f"released_cells {len(released.instances)}\n")
        summary.write(f"patched_cells {len(patched.instances)}\n")
        summary.write(f"changed_endpoints {len(first_changed)}\n")
        summary.write(f"changed_endpoints_found_by_proof {first_proved}\n")
        summary.write(f"undecided_proofs {undecided + prover.undecided}\n")
        for label, count in sorted(kinds.items()):
            summary.write(f"changed_endpoints_{label} {count}\n")
        summary.write(f"cone_cells_without_rectification {len(first_cells)}\n")
        summary.write(f"rectified_nets {len(rectified)}\n")
        summary.write(f"tied_pins {len(tied)}\n")
        summary.write(f"changed_endpoints_after_rectification {len(changed)}\n")
        summary.write(f"new_cells {len(new_cells)}\n")
        summary.write(f"removed_cells {len(removed)}\n")
        for problem in problems:
            summary.write(f"problem {problem}\n")
    print(open(f"{out}/summary.txt").read(), end="")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
