#!/usr/bin/env python3
# Hold buffers of a routed level by launching and capturing register group
import argparse
import re
import sys
from collections import Counter, defaultdict

FLOP = re.compile(r"(ASYNC_)?(S?DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"(BUF|HB)")
UNGATED = "ungated"
FIELDS = {"register": 4, "gate": 4, "buffer": 3, "path": 8, "done": 5}
SCAN_PINS = {"SI": "scan link", "SE": "scan enable"}
STARTS = {"port": "input port", "flop": "flop", "macro": None}
ENDS = {"port": "output port", "flop": "flop", "macro": None, "gate": "clock gate"}


class InputError(Exception):
    pass


class Level:
    def __init__(self, path):
        self.registers = {}
        self.gates = {}
        self.buffers = {}
        self.paths = defaultdict(list)
        self.read(path)
        parents = {parent for parent in self.gates.values()}
        self.root_gates = {gate for gate in self.gates if gate in parents}
        self.members = defaultdict(list)
        for name, (master, gate) in self.registers.items():
            if FLOP.match(master):
                self.members[self.group(name)].append(name)

    def read(self, path):
        try:
            handle = open(path)
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        done = None
        with handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if FIELDS.get(fields[0]) != len(fields) or done is not None:
                    raise InputError(f"{path} line {number}: cannot parse '{line.strip()[:80]}'")
                kind, *values = fields
                if kind == "register":
                    self.registers[values[0]] = (values[1], values[2])
                elif kind == "gate":
                    self.gates[values[0]] = values[2]
                elif kind == "buffer":
                    self.buffers[values[0]] = values[1]
                elif kind == "path":
                    buffer, start, start_kind, end, end_kind, slack, logic = values
                    try:
                        slack = float(slack)
                        logic = int(logic)
                    except ValueError:
                        raise InputError(f"{path} line {number}: cannot read slack '{slack}' "
                                         f"and logic cells '{logic}'")
                    self.paths[buffer].append((slack, start, start_kind, end, end_kind, logic))
                else:
                    done = values
        if done is None:
            raise InputError(f"{path}: no closing line, the run did not finish")
        counts = [len(self.registers), len(self.gates), len(self.buffers),
                  sum(len(paths) for paths in self.paths.values())]
        if done != [str(count) for count in counts]:
            raise InputError(f"{path}: closing line counts {' '.join(done)}, rows give "
                             f"{' '.join(map(str, counts))}")

    def group(self, register):
        gate = self.registers[register][1]
        return UNGATED if gate == "-" else gate

    # A path end as (kind, instance or port, pin)
    def point(self, name, kind):
        if kind == "port":
            return "port", name, None
        instance, _, pin = name.rpartition("/")
        if instance in self.registers:
            master = self.registers[instance][0]
            return ("flop" if FLOP.match(master) else "macro"), instance, pin
        if instance in self.gates and pin == "ENA":
            return "gate", instance, pin
        return None, instance, pin

    def label(self, kind, instance, start):
        if kind == "port":
            return "input ports" if start else "output ports"
        if kind == "flop":
            group = self.group(instance)
            if group in self.root_gates:
                return f"root ({group})"
            if group == UNGATED or group.startswith("["):
                return group
            return f"{group_label(self.members[group])} ({group})"
        if kind == "gate":
            return f"gate {instance}"
        return instance


def register_name(instance):
    return instance.split("$", 1)[0]


# The register names of a group, with the indices that vary replaced by '*'
def group_label(flops):
    patterns = defaultdict(list)
    for flop in flops:
        parts = re.split(r"\[(\d+)\]", register_name(flop))
        patterns[tuple(parts[0::2])].append(parts[1::2])
    ranked = sorted(patterns.items(), key=lambda item: (-len(item[1]), item[0]))
    texts, rows = ranked[0]
    columns = [values[0] if len(set(values)) == 1 else "*" for values in zip(*rows)]
    label = texts[0] + "".join(f"[{index}]{text}" for index, text in zip(columns, texts[1:]))
    if len(ranked) > 1:
        label += f" +{len(ranked) - 1}"
    return label


def text_table(header, rows, names):
    widths = [max(len(str(row[index])) for row in [header, *rows]) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) if index < names else str(cell).rjust(width)
                       for index, (cell, width) in enumerate(zip(row, widths))).rstrip()
             for row in [header, *rows]]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="the rows that scripts/hold_groups.tcl wrote for one level")
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", required=True, help="text file for the tables")
    arguments = parser.parse_args()

    results = []

    def outcome(passed, text):
        results.append(passed)
        print(("PASS " if passed else "FAIL ") + f"{arguments.name}: {text}")

    try:
        level = Level(arguments.table)
    except InputError as error:
        outcome(False, f"cannot run: {error}")
        print("0 passed, 1 failed")
        return 1

    # A level without any is more likely named differently than free of hold repair
    outcome(bool(level.buffers), f"{len(level.buffers)} hold buffers named holdN")

    # Each buffer counts once, on its worst min path: the one that the repair inserted it for
    untimed = sorted(name for name in level.buffers if not level.paths[name])
    other_cells = sorted(name for name, master in level.buffers.items() if not BUFFER.match(master))
    unknown = []
    worst = {}
    for name in sorted(level.buffers):
        if not level.paths[name]:
            continue
        slack, start, start_kind, end, end_kind, logic = min(level.paths[name], key=lambda path: (path[0], path[3]))
        first = level.point(start, start_kind)
        last = level.point(end, end_kind)
        if first[0] not in STARTS or last[0] not in ENDS:
            unknown.append(f"{name} ({start} to {end})")
            continue
        worst[name] = (first, last, end, logic)

    outcome(not other_cells, f"{len(other_cells)} of {len(level.buffers)} hold buffers are not buffer cells"
            + (f" (first {other_cells[0]}, {level.buffers[other_cells[0]]})" if other_cells else ""))
    outcome(not untimed, f"{len(untimed)} of {len(level.buffers)} hold buffers on no timed min path"
            + (f" (first {untimed[0]})" if untimed else ""))
    outcome(not unknown, f"{len(unknown)} worst paths start or end at no register, gate or port"
            + (f" (first {unknown[0]})" if unknown else ""))

    classes = defaultdict(lambda: {"buffers": 0, "ends": set(), "direct": 0, "scan": Counter()})
    pairs = defaultdict(lambda: {"buffers": 0, "ends": set(), "direct": 0})
    for name, (first, last, end, logic) in worst.items():
        source = STARTS[first[0]] or level.registers[first[1]][0]
        kind = f"{source} to {ENDS[last[0]] or level.registers[last[1]][0]}"
        if first[0] == last[0] == "flop":
            same = level.group(first[1]) == level.group(last[1])
            kind += ", same group" if same else ", across groups"
        use = SCAN_PINS.get(last[2], "functional")
        for entry in (classes[kind], classes["all"]):
            entry["buffers"] += 1
            entry["ends"].add(end)
            entry["direct"] += logic == 0
            entry["scan"][use] += 1
        pair = pairs[(level.label(*first[:2], True), level.label(*last[:2], False), use)]
        pair["buffers"] += 1
        pair["ends"].add(end)
        pair["direct"] += logic == 0

    fanout = sum(1 for name in worst if len({path[3] for path in level.paths[name]}) > 1)
    uses = [use for use in ("functional", *SCAN_PINS.values()) if classes["all"]["scan"][use]]
    class_rows = [[kind, entry["buffers"], len(entry["ends"]), entry["direct"],
                   *[entry["scan"][use] for use in uses]]
                  for kind, entry in sorted(classes.items(), key=lambda item: -item[1]["buffers"]) if kind != "all"]
    total = classes["all"]
    class_rows.append(["all", total["buffers"], len(total["ends"]), total["direct"],
                       *[total["scan"][use] for use in uses]])
    pair_rows = [[launch, capture, use, entry["buffers"], len(entry["ends"]), entry["direct"]]
                 for (launch, capture, use), entry in
                 sorted(pairs.items(), key=lambda item: (-item[1]["buffers"], item[0]))]

    flops = sum(1 for master, _ in level.registers.values() if FLOP.match(master))
    groups = [group for group in level.members if group != UNGATED and group not in level.root_gates]
    rooted = sum(len(level.members[gate]) for gate in level.root_gates)
    summary = [
        f"{arguments.name}: {len(level.buffers)} hold buffers, {flops} flops, of which {len(groups)} groups below "
        f"clock gates hold {sum(len(level.members[group]) for group in groups)}, the root gates "
        f"({', '.join(sorted(level.root_gates)) or 'none'}) {rooted} and no gate {len(level.members.get(UNGATED, []))}",
        f"Each buffer counts once, on its worst min path at the fast corner. {fanout} buffers reach more than "
        "one endpoint.",
        "",
        "By class",
        *text_table(["class", "hold buffers", "endpoints", "no logic", *uses], class_rows, 1),
        "",
    ]
    pair_table = [
        "By launching and capturing group",
        *text_table(["launching group", "capturing group", "path", "hold buffers", "endpoints", "no logic"],
                    pair_rows, 3),
    ]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(summary + pair_table) + "\n")
    print("\n".join(summary))

    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 1 if results.count(False) else 0


if __name__ == "__main__":
    sys.exit(main())
