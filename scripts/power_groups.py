#!/usr/bin/env python3
# Power of the sign-off power runs by unit, cell class and register group
import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

WORKLOADS = ("full", "quarter", "idle")
CLASSES = ("tree", "below", "gates", "flops", "logic")
CLASS_TITLES = {
    "tree": "root and tree",
    "below": "buffers below",
    "gates": "clock gates",
    "flops": "flops",
    "logic": "logic",
}
TOLERANCE = 0.01
TOP_GROUPS = 15
TOP_UNGATED = 10

SHARED_TREE = "clock tree, shared"
UNATTRIBUTED = "unattributed"
MACROS = "macros"

# Units by instance name, first match wins
RULES = {
    "slice": {
        "root_gates": {"u_root_gate.u_cell"},
        "units": [
            (r"u_table\.", "slice table"),
            (r"u_queue\.", "snoop queue"),
            (r"u_data\.", "write buffer and data"),
            (r"u_release\.", "release"),
            (r"in_", "ingress registers"),
        ],
        "default": "control and egress",
        "outputs": "control and egress",
    },
    "top": {
        "root_gates": set(),
        "units": [
            (r".*\.u_queue\.", "queues"),
            (r"u_ingress\.", "ingress"),
            (r"g_column\[\d+\]\.u_steering\.", "steering"),
            (r"u_response_merge\.", "response merge"),
            (r"u_data_merge\.", "data merge"),
            (r"u_release_merge\.", "release merge"),
            (r"u_(registers|axi_gate)\.", "registers"),
            (r"u_error_counters\.", "error counters"),
            (r"u_mbist\.", "MBIST"),
            (r"u_clock_enable\.", "clock enables"),
            (r"u_reset\.", "reset"),
            (r"g_column\[\d+\]\.g_slice\[\d+\]\.u_slice$", "ports and slice pins"),
        ],
        "default": "other",
        "outputs": "ports and slice pins",
    },
}

FLOP = re.compile(r"(ASYNC_)?(S?DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"(BUF|INV|CKINV|HB)")
ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def value_of(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value) or value < 0:
        raise InputError(f"{where}: '{text}' is not a usable value")
    return value


# Connections of one level, and what its clock and logic reach
class Design:
    def __init__(self, path, rules, clock):
        self.rules = rules
        self.master = {}
        self.macro = set()
        self.pins = defaultdict(list)
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        self.read(path)
        if clock not in self.ports:
            raise InputError(f"{path}: no port {clock}")
        self.clock = clock
        self.kind = {name: self.kind_of(name) for name in self.master}
        if not any(kind == "flop" for kind in self.kind.values()):
            raise InputError(f"{path}: no flops")
        self.trace_clock()
        self.attribute_units()
        self.attribute_logic()

    def read(self, path):
        try:
            handle = open(path)
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        with handle:
            for line_number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "port" and len(fields) == 4:
                    _, name, direction, net = fields
                    name, net = plain(name), plain(net)
                    self.ports[name] = (direction, net)
                    if direction == "INPUT":
                        self.driver[net] = ("port", name)
                    else:
                        self.loads[net].append(("port", name))
                elif fields[0] == "pin" and len(fields) == 7:
                    _, instance, master, master_type, pin, direction, net = fields
                    instance, net = plain(instance), plain(net)
                    self.master[instance] = master
                    if master_type == "BLOCK":
                        self.macro.add(instance)
                    self.pins[instance].append((pin, direction, net))
                    if direction == "OUTPUT":
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))
                else:
                    raise InputError(f"{path} line {line_number}: cannot parse '{line.strip()}'")

    def kind_of(self, instance):
        master = self.master[instance]
        if instance in self.macro:
            return "macro"
        if master.startswith("ICG"):
            return "gate"
        if FLOP.match(master):
            return "flop"
        if BUFFER.match(master):
            return "buffer"
        return "logic"

    def outputs(self, instance):
        return [net for pin, direction, net in self.pins[instance] if direction == "OUTPUT"]

    def pin_net(self, instance, name):
        for pin, _, net in self.pins[instance]:
            if pin == name:
                return net
        return None

    # Clock cells get a class and the nearest fine-grained gate above them
    def trace_clock(self):
        self.clock_class = {}
        self.gate_above = {}
        self.clocked_by = {}
        self.clock_children = defaultdict(list)
        self.clock_into_logic = []
        stack = [(self.ports[self.clock][1], None, None)]
        seen = set()
        while stack:
            net, gate, parent = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads[net]:
                kind = "port" if instance == "port" else self.kind[instance]
                if kind == "flop" and pin == "CLK":
                    self.clocked_by[instance] = gate
                    self.clock_children[parent].append(instance)
                elif kind == "macro":
                    self.clocked_by[instance] = gate
                    self.clock_children[parent].append(instance)
                elif kind == "gate" and pin == "CLK":
                    root = instance in self.rules["root_gates"]
                    self.clock_class[instance] = "tree" if root else "gates"
                    self.gate_above[instance] = gate
                    self.clock_children[parent].append(instance)
                    for out in self.outputs(instance):
                        stack.append((out, gate if root else instance, instance))
                elif kind == "buffer":
                    self.clock_class[instance] = "tree" if gate is None else "below"
                    self.gate_above[instance] = gate
                    self.clock_children[parent].append(instance)
                    for out in self.outputs(instance):
                        stack.append((out, gate, instance))
                else:
                    self.clock_into_logic.append((instance, pin))
        self.unclocked = sorted(name for name, kind in self.kind.items()
                                if kind in ("flop", "gate") and name not in self.clocked_by
                                and name not in self.clock_class)

    def unit_of_name(self, instance):
        for pattern, unit in self.rules["units"]:
            if re.match(pattern, instance):
                return unit
        return self.rules["default"]

    # Flops and macros by name, clock cells by the sinks below them
    def attribute_units(self):
        self.unit = {}
        for instance, kind in self.kind.items():
            if kind in ("flop", "macro"):
                self.unit[instance] = self.unit_of_name(instance)
        below = {}

        def sinks(cell):
            if cell in below:
                return below[cell]
            counts = Counter()
            if cell in self.unit:
                counts[self.unit[cell]] += 1
            for child in self.clock_children.get(cell, []):
                counts.update(sinks(child))
            below[cell] = counts
            return counts

        for cell, cls in self.clock_class.items():
            counts = sinks(cell)
            if not counts:
                self.unit[cell] = SHARED_TREE
            elif cls == "tree":
                self.unit[cell] = next(iter(counts)) if len(counts) == 1 else SHARED_TREE
            else:
                self.unit[cell] = max(sorted(counts), key=counts.get)

    def endpoint_unit(self, instance):
        if instance == "port":
            return self.rules["outputs"]
        if self.kind[instance] in ("flop", "macro", "gate"):
            return self.unit.get(instance)
        return None

    # Each logic cell takes the unit of the endpoints it reaches first, going forward
    def attribute_logic(self):
        logic = [name for name, kind in self.kind.items()
                 if kind in ("logic", "buffer") and name not in self.clock_class]
        self.logic = set(logic)
        distance = {}
        direct = {}
        frontier = []
        for cell in logic:
            counts = Counter()
            for net in self.outputs(cell):
                for instance, _ in self.loads[net]:
                    unit = self.endpoint_unit(instance)
                    if unit is not None:
                        counts[unit] += 1
            if counts:
                distance[cell] = 1
                direct[cell] = counts
                frontier.append(cell)
        order = []
        while frontier:
            order.extend(frontier)
            following = []
            for cell in frontier:
                for _, direction, net in self.pins[cell]:
                    if direction == "OUTPUT":
                        continue
                    source = self.driver.get(net)
                    if source is None or source[0] == "port":
                        continue
                    if source[0] in self.logic and source[0] not in distance:
                        distance[source[0]] = distance[cell] + 1
                        following.append(source[0])
            frontier = following

        weights = {}
        for cell in order:
            if distance[cell] == 1:
                counts = Counter(direct[cell])
            else:
                counts = Counter()
                for net in self.outputs(cell):
                    for instance, _ in self.loads[net]:
                        if distance.get(instance) == distance[cell] - 1:
                            counts.update(weights[instance])
            total = sum(counts.values())
            weights[cell] = {unit: value / total for unit, value in counts.items()}
        self.split = 0
        for cell, shares in weights.items():
            self.unit[cell] = max(sorted(shares), key=shares.get)
            self.split += len(shares) > 1
        self.unattributed = sorted(cell for cell in logic if cell not in weights)
        for cell in self.unattributed:
            self.unit[cell] = UNATTRIBUTED

    def cell_class(self, instance):
        if instance in self.clock_class:
            return self.clock_class[instance]
        kind = self.kind[instance]
        if kind == "flop":
            return "flops"
        if kind == "macro":
            return MACROS
        if kind == "gate":
            return "gates"
        return "logic"


def read_activity(path):
    density = {}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line_number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            # The run's own loop that applies the table closes the file
            if line.startswith("foreach {objects setter}"):
                break
            match = ACTIVITY.match(line.rstrip("\n"))
            if match is None:
                raise InputError(f"{path} line {line_number}: cannot parse '{line.strip()[:80]}'")
            where = f"{path} line {line_number}"
            density[unescape(match.group(1))] = value_of(match.group(2), where)
            value_of(match.group(3), where)
    return density


def read_instances(path):
    power = {}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            raise InputError(f"{path}: header is not {' '.join(INSTANCE_HEADER)}")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path} line {line_number}: {len(fields)} fields, not 6")
            power[plain(fields[0])] = value_of(fields[5], f"{path} line {line_number}") * 1e3
    return power


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}")
    figures = report.get("checks", {}).get("power", {}).get("figures", {})
    totals = {}
    for name in ("clock", "sequential", "combinational"):
        value = figures.get(f"{name}_power_mw", {}).get("value")
        if not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
            raise InputError(f"{path}: no usable figure {name}_power_mw")
        totals[name] = float(value)
    return totals


class Run:
    def __init__(self, design, folder):
        self.folder = folder
        self.power = read_instances(os.path.join(folder, "power", "instances.tsv"))
        self.density = read_activity(os.path.join(folder, "activity", "activity.tcl"))
        self.report = read_report(os.path.join(folder, "report.json"))
        self.clock_density = self.density.get(design.clock, 0.0)

    def missing_activity(self, design):
        missing = [name for name in design.ports if name not in self.density]
        for instance, pins in design.pins.items():
            missing += [f"{instance}.{pin}" for pin, _, _ in pins if f"{instance}.{pin}" not in self.density]
        return missing

    def mismatched_instances(self, design):
        absent = [name for name in design.master if name not in self.power]
        unplaced = [name for name, value in self.power.items() if value > 0 and name not in design.master]
        return absent, unplaced

    def pin(self, instance, pin):
        return self.density[f"{instance}.{pin}"]


def register_name(instance):
    return instance.split("$", 1)[0]


def pattern(name):
    parts = re.split(r"\[(\d+)\]", name)
    return tuple(parts[0::2]), parts[1::2]


def group_label(flops):
    by_pattern = defaultdict(list)
    for flop in flops:
        texts, indices = pattern(register_name(flop))
        by_pattern[texts].append(indices)
    ranked = sorted(by_pattern.items(), key=lambda item: (-len(item[1]), item[0]))
    texts, rows = ranked[0]
    columns = [values[0] if len(set(values)) == 1 else "*" for values in zip(*rows)]
    label = texts[0] + "".join(f"[{index}]{text}" for index, text in zip(columns, texts[1:]))
    if len(ranked) > 1:
        label += f" (+{len(ranked) - 1} more)"
    return label


def family(label):
    return re.sub(r"\[\d+\]", "[*]", label)


def share(numerator, denominator):
    return numerator / denominator if denominator > 0 else None


def percent(value):
    return "--" if value is None else f"{100 * value:.1f}%"


class Level:
    def __init__(self, name, copies, connectivity, folders, clock):
        self.name = name
        self.copies = copies
        self.design = Design(connectivity, RULES[name], clock)
        self.folders = dict(zip(WORKLOADS, folders))
        self.runs = {}

    def units(self):
        order = [unit for _, unit in self.design.rules["units"]]
        order += [self.design.rules["default"], self.design.rules["outputs"], SHARED_TREE, UNATTRIBUTED]
        seen = []
        for unit in order:
            if unit not in seen:
                seen.append(unit)
        return seen

    def table(self, workload):
        run = self.runs[workload]
        cells = defaultdict(float)
        for instance in self.design.master:
            cells[(self.design.unit.get(instance, UNATTRIBUTED), self.design.cell_class(instance))] += \
                run.power.get(instance, 0.0)
        return cells

    def class_totals(self, workload):
        totals = Counter()
        for (unit, cls), value in self.table(workload).items():
            totals[cls] += value
        return totals

    def groups(self):
        design = self.design
        members = defaultdict(list)
        buffers = defaultdict(list)
        for instance, gate in design.clocked_by.items():
            if design.kind[instance] == "flop":
                members[gate].append(instance)
        for instance, gate in design.gate_above.items():
            if design.clock_class[instance] == "below":
                buffers[gate].append(instance)
        gates = [name for name, cls in design.clock_class.items() if cls == "gates"]
        result = []
        for gate in gates:
            flops = members.get(gate, [])
            result.append(self.group(gate, flops, buffers.get(gate, [])))
        return result, members.get(None, [])

    def group(self, gate, flops, buffers):
        entry = {
            "gate": gate,
            "label": group_label(flops) if flops else f"{gate} (no flops)",
            "unit": self.design.unit[gate],
            "flops": len(flops),
        }
        for key in ("power", "open", "load", "changes", "toggles", "clocked"):
            entry[key] = {}
        for workload, run in self.runs.items():
            toggles, clocked = self.flop_activity(run, flops)
            entry["power"][workload] = sum(run.power.get(name, 0.0) for name in [gate, *buffers, *flops])
            entry["open"][workload] = share(run.pin(gate, "GCLK"), run.pin(gate, "CLK"))
            entry["load"][workload] = share(toggles, len(flops) * run.clock_density / 2)
            entry["changes"][workload] = share(toggles, clocked)
            entry["toggles"][workload] = toggles
            entry["clocked"][workload] = clocked
        return entry

    def flop_activity(self, run, flops):
        toggles = 0.0
        clocked = 0.0
        for flop in flops:
            outputs = [pin for pin, direction, _ in self.design.pins[flop] if direction == "OUTPUT"]
            toggles += sum(run.pin(flop, pin) for pin in outputs[:1])
            clocked += run.pin(flop, "CLK") / 2
        return toggles, clocked

    def families(self, groups):
        merged = {}
        for entry in groups:
            key = family(entry["label"])
            item = merged.setdefault(key, {"label": key, "unit": entry["unit"], "gates": 0, "flops": 0,
                                           "power": Counter(), "in": Counter(), "out": Counter(),
                                           "toggles": Counter(), "clocked": Counter()})
            item["gates"] += 1
            item["flops"] += entry["flops"]
            for workload, run in self.runs.items():
                item["power"][workload] += entry["power"][workload]
                item["in"][workload] += run.pin(entry["gate"], "CLK")
                item["out"][workload] += run.pin(entry["gate"], "GCLK")
                item["toggles"][workload] += entry["toggles"][workload]
                item["clocked"][workload] += entry["clocked"][workload]
        for item in merged.values():
            item["open"] = {w: share(item["out"][w], item["in"][w]) for w in self.runs}
            item["changes"] = {w: share(item["toggles"][w], item["clocked"][w]) for w in self.runs}
            item["load"] = {w: share(item["toggles"][w], item["flops"] * self.runs[w].clock_density / 2)
                            for w in self.runs}
        return sorted(merged.values(), key=lambda item: -item["power"]["quarter"])

    def ungated(self, flops):
        merged = {}
        for flop in flops:
            key = family(register_name(flop))
            item = merged.setdefault(key, {"label": key, "unit": self.design.unit[flop], "flops": [],
                                           "power": Counter()})
            item["flops"].append(flop)
        for item in merged.values():
            item["changes"] = {}
            item["clocked"] = {}
            for workload, run in self.runs.items():
                item["power"][workload] = sum(run.power.get(name, 0.0) for name in item["flops"])
                toggles, clocked = self.flop_activity(run, item["flops"])
                item["changes"][workload] = share(toggles, clocked)
                item["clocked"][workload] = share(2 * clocked, len(item["flops"]) * run.clock_density)
        return sorted(merged.values(), key=lambda item: -item["power"]["quarter"])


def text_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header, *rows]) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                       for index, (cell, width) in enumerate(zip(row, widths))) for row in [header, *rows]]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def rst_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header, *rows]) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def milliwatts(value):
    return f"{value:.3f}"


def unit_rows(level, workload):
    cells = level.table(workload)
    rows = []
    for unit in level.units():
        values = [cells.get((unit, cls), 0.0) for cls in CLASSES]
        if not any(values):
            continue
        rows.append([unit, *map(milliwatts, values), milliwatts(sum(values))])
    totals = [sum(cells.get((unit, cls), 0.0) for unit in level.units()) for cls in CLASSES]
    rows.append(["standard cells", *map(milliwatts, totals), milliwatts(sum(totals))])
    macros = sum(value for (unit, cls), value in cells.items() if cls == MACROS)
    if macros:
        rows.append(["macros", "", "", "", "", "", milliwatts(macros)])
    return rows


UNIT_HEADER = ["unit", *[CLASS_TITLES[cls] for cls in CLASSES], "total"]
FAMILY_HEADER = ["register group", "unit", "gates", "flops", "full mW", "quarter mW",
                 "open full", "open quarter", "loads full", "loads quarter", "changes quarter"]
UNGATED_HEADER = ["register", "unit", "flops", "full mW", "quarter mW", "clocked quarter",
                  "changes full", "changes quarter"]
GROUP_HEADER = ["gate", "register group", "unit", "flops", "full mW", "quarter mW", "idle mW",
                "open full", "open quarter", "loads full", "loads quarter"]


def family_row(item):
    return [item["label"], item["unit"], item["gates"], item["flops"],
            milliwatts(item["power"]["full"]), milliwatts(item["power"]["quarter"]),
            percent(item["open"]["full"]), percent(item["open"]["quarter"]),
            percent(item["load"]["full"]), percent(item["load"]["quarter"]),
            percent(item["changes"]["quarter"])]


def ungated_row(item):
    return [item["label"], item["unit"], len(item["flops"]),
            milliwatts(item["power"]["full"]), milliwatts(item["power"]["quarter"]),
            percent(item["clocked"]["quarter"]),
            percent(item["changes"]["full"]), percent(item["changes"]["quarter"])]


def summed(level, workload, cells):
    return milliwatts(sum(level.runs[workload].power.get(cell, 0.0) for cell in cells))


def tree_buffers(design):
    split = defaultdict(list)
    for cell, cls in design.clock_class.items():
        if cls != "tree" or design.kind[cell] != "buffer":
            continue
        kinds = {design.kind[child] for child in design.clock_children.get(cell, [])}
        if "buffer" in kinds:
            key = "upper tree buffers"
        else:
            key = "leaf buffers to " + (" and ".join(f"{kind}s" for kind in sorted(kinds)) or "nothing")
        split[key].append(cell)
    return dict(sorted(split.items()))


def describe(level, ungated):
    design = level.design
    logic = len(design.logic)
    flops = [name for name, kind in design.kind.items() if kind == "flop"]
    gates = [name for name, cls in design.clock_class.items() if cls == "gates"]
    free = [flop for item in ungated for flop in item["flops"]]
    idle = [flop for item in ungated for flop in item["flops"]
            if item["changes"]["quarter"] is not None and item["changes"]["quarter"] < 0.01]
    lines = [
        f"{level.name}: {len(design.master)} instances, {len(design.clock_class)} clock cells, "
        f"{len(flops)} flops, {logic} logic cells",
        f"fine-grained gates: {len(gates)}, with {len(flops) - len(free)} flops behind them",
        f"flops without a fine-grained gate: {len(free)}, "
        + ", ".join(f"{workload} {summed(level, workload, free)} mW" for workload in WORKLOADS),
        f"of these, registers whose outputs change in under 1% of their clocked cycles at quarter load: "
        f"{len(idle)} flops, " + ", ".join(f"{workload} {summed(level, workload, idle)} mW" for workload in WORKLOADS),
    ]
    for key, cells in tree_buffers(design).items():
        lines.append(f"{key}: {len(cells)}, "
                     + ", ".join(f"{workload} {summed(level, workload, cells)} mW" for workload in WORKLOADS))
    for gate in sorted(design.rules["root_gates"] & set(design.clock_class)):
        lines.append(f"root gate {gate} open: " + ", ".join(
            f"{workload} {percent(share(level.runs[workload].pin(gate, 'GCLK'), level.runs[workload].pin(gate, 'CLK')))}"
            for workload in WORKLOADS))
    lines += [
        f"logic attributed by forward search: {logic - len(design.unattributed)}, "
        f"of which {design.split} reach several units first (the unit with most weight is taken)",
        f"logic unattributed: {len(design.unattributed)} cells, "
        + ", ".join(f"{workload} {milliwatts(sum(level.runs[workload].power.get(cell, 0.0) for cell in design.unattributed))} mW"
                    for workload in WORKLOADS),
        f"logic pins on clock nets: {len(design.clock_into_logic)}",
    ]
    return lines


def write_text(level, path, groups, families, ungated):
    lines = [f"Power by unit and class, {level.name}, mW per copy, counted x{level.copies}", ""]
    lines += describe(level, ungated) + [""]
    for workload in WORKLOADS:
        run = level.runs[workload]
        lines += [f"{workload} load ({run.folder})"]
        lines += text_table(UNIT_HEADER, unit_rows(level, workload)) + [""]
    lines += ["Register groups by family, sorted by quarter-load power of their gates, buffers below and flops",
              "open is the gates' output clock over their input clock, loads the flops' output toggles a cycle,",
              "changes their output toggles a clocked cycle", ""]
    lines += text_table(FAMILY_HEADER, [family_row(item) for item in families]) + [""]
    lines += ["Flops with no gate below the root, by register", ""]
    lines += text_table(UNGATED_HEADER, [ungated_row(item) for item in ungated]) + [""]
    lines += ["Every gate and its flops", ""]
    rows = [[entry["gate"], entry["label"], entry["unit"], entry["flops"],
             *[milliwatts(entry["power"][workload]) for workload in WORKLOADS],
             percent(entry["open"]["full"]), percent(entry["open"]["quarter"]),
             percent(entry["load"]["full"]), percent(entry["load"]["quarter"])]
            for entry in sorted(groups, key=lambda entry: -entry["power"]["quarter"])]
    lines += text_table(GROUP_HEADER, rows) + [""]
    lines += ["Unattributed logic cells", ""] + level.design.unattributed + [""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_rst(levels, path, results):
    lines = []
    for level, (groups, families, ungated) in zip(levels, results):
        title = f"{level.name.capitalize()}, mW per copy, counted x{level.copies}"
        lines += [title, "-" * len(title), ""]
        lines += [line + "." for line in describe(level, ungated)[1:]] + [""]
        for workload in WORKLOADS:
            lines += [f"{workload.capitalize()} load, mW:", ""]
            lines += rst_table(UNIT_HEADER, unit_rows(level, workload))
        lines += [f"Register groups, the {TOP_GROUPS} largest at quarter load:", ""]
        lines += rst_table(FAMILY_HEADER, [family_row(item) for item in families[:TOP_GROUPS]])
        lines += [f"Flops without a fine-grained gate, the {TOP_UNGATED} largest registers at quarter load:", ""]
        lines += rst_table(UNGATED_HEADER, [ungated_row(item) for item in ungated[:TOP_UNGATED]])
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def close(value, reference):
    return abs(value - reference) <= TOLERANCE * reference + 1e-9


def check_run(level, workload, folder, outcome):
    label = f"{level.name} {workload}"
    try:
        run = Run(level.design, folder)
    except InputError as error:
        outcome(False, f"{label}: {error}")
        return False
    missing = run.missing_activity(level.design)
    count = len(level.design.ports) + sum(len(pins) for pins in level.design.pins.values())
    outcome(not missing, f"{label}: no activity on {len(missing)} of {count} pins and ports"
            + (f" (first {missing[0]})" if missing else ""))
    absent, unplaced = run.mismatched_instances(level.design)
    outcome(not absent and not unplaced,
            f"{label}: {len(absent)} layout instances missing from the power table, "
            f"{len(unplaced)} powered instances missing from the layout"
            + (f" (first {(absent + unplaced)[0]})" if absent or unplaced else ""))
    outcome(run.clock_density > 0, f"{label}: clock {level.design.clock} at {run.clock_density:g} toggles/s")
    if missing or absent or unplaced or run.clock_density <= 0:
        return False
    level.runs[workload] = run
    totals = level.class_totals(workload)
    pairs = [("clock", totals["tree"] + totals["below"] + totals["gates"]),
             ("sequential", totals["flops"]), ("combinational", totals["logic"])]
    good = all(close(value, run.report[name]) for name, value in pairs)
    outcome(good, f"{label}: " + ", ".join(f"{name} {value:.4f} against {run.report[name]:.4f} mW"
                                           for name, value in pairs) + f" in the report (within {TOLERANCE:.0%})")
    return good


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=6, action="append", required=True,
                        metavar=("NAME", "COPIES", "CONNECTIVITY", "FULL", "QUARTER", "IDLE"),
                        help="slice or top, its copies, its connectivity table and its three power run folders")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--out", required=True, help="folder for NAME.txt and power_groups.rst")
    arguments = parser.parse_args()

    outputs = [os.path.join(arguments.out, name) for name in
               [f"{level[0]}.txt" for level in arguments.level] + ["power_groups.rst"]]
    for path in outputs:
        if os.path.exists(path):
            os.remove(path)

    results = []

    def outcome(passed, text):
        results.append(passed)
        print(("PASS " if passed else "FAIL ") + text)

    levels = []
    for name, copies, connectivity, *folders in arguments.level:
        if name not in RULES or not copies.isdigit() or int(copies) < 1:
            outcome(False, f"{name}: the level must be one of {', '.join(RULES)} with a positive count of copies")
            continue
        try:
            level = Level(name, int(copies), connectivity, folders, arguments.clock)
        except InputError as error:
            outcome(False, f"{name}: {error}")
            continue
        design = level.design
        outcome(not design.unclocked, f"{name}: {len(design.unclocked)} flops and gates not reached from "
                f"{arguments.clock}" + (f" (first {design.unclocked[0]})" if design.unclocked else ""))
        good = not design.unclocked
        for workload, folder in level.folders.items():
            good = check_run(level, workload, folder, outcome) and good
        if good:
            levels.append(level)

    print(f"{results.count(True)} passed, {results.count(False)} failed")
    if results.count(False):
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    tables = []
    for level in levels:
        groups, ungated = level.groups()
        families = level.families(groups)
        ungated = level.ungated(ungated)
        write_text(level, os.path.join(arguments.out, f"{level.name}.txt"), groups, families, ungated)
        tables.append((groups, families, ungated))
    write_rst(levels, os.path.join(arguments.out, "power_groups.rst"), tables)
    return 0


if __name__ == "__main__":
    sys.exit(main())
