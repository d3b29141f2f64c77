#!/usr/bin/env python3
"""Check the reports of the flat timing runs: a folder with all six, or single reports."""

import re
import sys
from pathlib import Path

RUNS = [f"{mode}_{corner}" for mode in ("func", "shift", "mbist") for corner in ("ss", "ff")]
SECTIONS = ["run", "parasitics", "constraints", "slack", "endpoints", "clk_en", "mbist_mode", "finish"]
CLOCKS = {"func": ["axi_clk", "clk"], "mbist": ["axi_clk", "clk"], "shift": ["scan_clk"]}
# Setup at SS, hold at both corners; clk_en is judged late at SS and early at FF
CHECKS = {"ss": ["setup", "hold"], "ff": ["hold"]}
CLK_EN_CHECK = {"ss": "setup", "ff": "hold"}
COPIES = 8

NUMBER = r"-?\d+(?:\.\d+)?"
TIME = r"\d{4}-\d\d-\d\dT\d\d:\d\d:\d\dZ"
COPY = r"g_column\[\d\]\.g_slice\[\d\]\.u_slice"
LINES = {
    "run": [
        ("run", r"mode (?P<mode>\w+) corner (?P<corner>\w+) checks (?P<checks>\w+(?: \w+)*)"),
        ("start", rf"start (?P<time>{TIME})"),
        ("libraries", r"libraries (?P<count>\d+)"),
        ("netlist", r"netlist (?P<level>top|slice) (?P<path>\S+)"),
        ("copies", r"copies (?P<count>\d+)"),
    ],
    "parasitics": [
        ("spef", rf"(?P<level>top|{COPY}) (?P<source>flow|extracted) (?P<path>\S+)"),
        ("annotation", r"unannotated (?P<unannotated>\d+) loaded (?P<loaded>\d+) partial (?P<partial>\d+)"),
    ],
    "constraints": [
        ("file", r"file (?P<path>\S+)"),
        ("derate", rf"derate srams early (?P<early>{NUMBER}) late (?P<late>{NUMBER})"),
        ("clock", rf"clock (?P<name>\w+) period (?P<period>{NUMBER})"),
        ("mean", rf"mean (?P<clock>\w+) all (?P<all>{NUMBER}) top (?P<top>{NUMBER})"),
    ],
    "slack": [
        ("wns", rf"wns (?P<check>setup|hold) (?P<value>{NUMBER})"),
        ("tns", rf"tns (?P<check>setup|hold) (?P<value>{NUMBER})"),
    ],
    "endpoints": [
        ("endpoints", r"unconstrained (?P<unconstrained>\d+) warnings (?P<warnings>\d+)"),
    ],
    "clk_en": [
        ("budget", rf"budget (?P<value>{NUMBER})"),
        ("gate", rf"(?P<copy>{COPY}) gate (?P<gate>\S+) cell (?P<cell>\S+) slack (?P<slack>{NUMBER}) "
                 rf"used (?P<used>{NUMBER}) registers (?P<registers>\d+)"),
    ],
    "mbist_mode": [
        ("from", rf"from mbist_mode (?P<check>setup|hold) endpoints (?P<endpoints>\d+) "
                 rf"slack (?P<slack>{NUMBER}) to (?P<endpoint>\S+)"),
        ("held", r"held"),
    ],
    "finish": [
        ("finish", rf"finish (?P<time>{TIME})"),
    ],
}

# Log lines that tell of a name in the constraints or parasitics that matched nothing, or of an error
LOG_FAULTS = re.compile(r"not found|matches nothing|\bError\b|\[ERROR", re.IGNORECASE)


def parse(path, faults):
    """Every line of a report, by section; a line that no pattern takes is a fault."""
    found = {}
    section = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        heading = re.fullmatch(r"== (\w+)", line)
        if heading:
            section = heading.group(1)
            if section not in LINES:
                faults.append(f"{path}:{number}: unknown section {section}")
            elif section in found:
                faults.append(f"{path}:{number}: section {section} given twice")
            found.setdefault(section, [])
            continue
        for kind, pattern in LINES.get(section, []):
            match = re.fullmatch(pattern, line)
            if match:
                found[section].append((kind, match.groupdict()))
                break
        else:
            faults.append(f"{path}:{number}: unparsed line: {line!r}")
    for section in SECTIONS:
        if section not in found:
            faults.append(f"{path}: missing section {section}")
    return found


def entries(found, section, kind):
    return [fields for entry, fields in found.get(section, []) if entry == kind]


def one(found, section, kind, path, faults):
    matches = entries(found, section, kind)
    if len(matches) != 1:
        faults.append(f"{path}: {len(matches)} '{kind}' lines in section {section}, not one")
        return None
    return matches[0]


def check_companions(path, faults):
    paths = path.with_suffix(".paths")
    if not paths.is_file() or "slack (" not in paths.read_text():
        faults.append(f"{paths}: missing, or no path in it")
    elif "(VIOLATED)" in paths.read_text():
        faults.append(f"{paths}: a path is VIOLATED")
    log = path.with_suffix(".log")
    if not log.is_file():
        faults.append(f"{log}: missing")
        return
    for number, line in enumerate(log.read_text().splitlines(), 1):
        if LOG_FAULTS.search(line):
            faults.append(f"{log}:{number}: {line.strip()}")


def check_run(path, expected, faults):
    """Checks one report and returns its summary lines."""
    if not path.is_file():
        faults.append(f"{path}: missing report")
        return []
    before = len(faults)
    found = parse(path, faults)
    check_companions(path, faults)

    run = one(found, "run", "run", path, faults)
    if run is None:
        return []
    mode, corner, checks = run["mode"], run["corner"], run["checks"].split()
    name = f"{mode}_{corner}"
    if expected and name != expected:
        faults.append(f"{path}: holds run {name}, not {expected}")
    if mode not in CLOCKS or corner not in CHECKS:
        faults.append(f"{path}: no mode {mode} or no corner {corner} in the flat timing")
        return []
    if checks != CHECKS[corner]:
        faults.append(f"{path}: checks {' '.join(checks)} at {corner}, "
                      f"not {' '.join(CHECKS[corner])}")

    copies = one(found, "run", "copies", path, faults)
    if copies and int(copies["count"]) != COPIES:
        faults.append(f"{path}: {copies['count']} slice copies, not {COPIES}")
    if {netlist["level"] for netlist in entries(found, "run", "netlist")} != {"top", "slice"}:
        faults.append(f"{path}: the netlists of both levels are not named")

    spefs = entries(found, "parasitics", "spef")
    levels = [spef["level"] for spef in spefs]
    gates = entries(found, "clk_en", "gate")
    names = sorted(gate["copy"] for gate in gates)
    if "top" not in levels or len(set(levels) - {"top"}) != COPIES or len(levels) != COPIES + 1:
        faults.append(f"{path}: parasitics of the top and of {COPIES} slice copies are not all read")
    annotation = one(found, "parasitics", "annotation", path, faults)
    if annotation and (int(annotation["loaded"]) or int(annotation["partial"])):
        faults.append(f"{path}: {annotation['loaded']} loaded drivers without parasitics and "
                      f"{annotation['partial']} in part")

    clocks = sorted(clock["name"] for clock in entries(found, "constraints", "clock"))
    if clocks != CLOCKS[mode]:
        faults.append(f"{path}: clocks {clocks}, not {CLOCKS[mode]}")
    one(found, "constraints", "file", path, faults)
    one(found, "constraints", "derate", path, faults)
    one(found, "constraints", "mean", path, faults)

    # A check that the run left out fails like a negative one
    worst = {}
    for check in CHECKS[corner]:
        for kind in ("wns", "tns"):
            values = [entry["value"] for entry in entries(found, "slack", kind)
                      if entry["check"] == check]
            if not values:
                faults.append(f"{path}: no {check} slack at {corner} ({kind})")
            elif len(values) > 1:
                faults.append(f"{path}: {len(values)} {kind} lines for {check}, not one")
            else:
                worst[check, kind] = float(values[0])
                if worst[check, kind] < 0:
                    faults.append(f"{path}: negative {check} slack, {kind.upper()} {values[0]} ps")

    endpoints = one(found, "endpoints", "endpoints", path, faults)
    if endpoints and int(endpoints["unconstrained"]):
        faults.append(f"{path}: {endpoints['unconstrained']} unconstrained endpoints")
    if endpoints and int(endpoints["warnings"]):
        faults.append(f"{path}: {endpoints['warnings']} warnings from the constraints check")

    budget = one(found, "clk_en", "budget", path, faults)
    if len(gates) != COPIES or len(set(names)) != COPIES or set(names) != set(levels) - {"top"}:
        faults.append(f"{path}: clk_en gating checks for {len(set(names))} of the {COPIES} slice copies")
    for gate in gates:
        if float(gate["slack"]) < 0:
            faults.append(f"{path}: negative clk_en {CLK_EN_CHECK[corner]} slack at {gate['copy']}, "
                          f"{gate['slack']} ps")
        used = float(gate["used"])
        # In shift, test_mode holds every root gate open, so clk_en decides nothing there
        if budget and corner == "ss" and mode != "shift" and used > float(budget["value"]):
            faults.append(f"{path}: clk_en of {gate['copy']} takes {gate['used']} ps on the top side, "
                          f"over its {budget['value']} ps")
        if corner == "ff" and mode != "shift" and used < 0:
            faults.append(f"{path}: clk_en of {gate['copy']} arrives {gate['used']} ps before the "
                          f"slice's mean register clock")

    # mbist_mode is free in the memory test alone, whose runs must time its edges for every check
    transitions = {entry["check"]: entry for entry in entries(found, "mbist_mode", "from")}
    if mode == "mbist":
        if entries(found, "mbist_mode", "held") or sorted(transitions) != sorted(CHECKS[corner]):
            faults.append(f"{path}: mbist_mode's edges are not timed for every check at {corner}")
        for check, entry in transitions.items():
            if int(entry["endpoints"]) == 0 or float(entry["slack"]) < 0:
                faults.append(f"{path}: mbist_mode {check} slack {entry['slack']} ps over "
                              f"{entry['endpoints']} endpoints")
    elif transitions or len(entries(found, "mbist_mode", "held")) != 1:
        faults.append(f"{path}: mbist_mode is not held constant in mode {mode}")

    one(found, "run", "start", path, faults)
    one(found, "finish", "finish", path, faults)
    status = "fail" if len(faults) > before else "pass"
    lines = [f"{mode:5} {corner} {check:5}  WNS {worst[check, 'wns']:+8.2f} ps  "
             f"TNS {worst[check, 'tns']:+9.2f} ps  "
             f"unconstrained {endpoints['unconstrained'] if endpoints else '?'}  {status}"
             for check in CHECKS[corner] if (check, "wns") in worst and (check, "tns") in worst]
    if not lines:
        return []
    for check, entry in sorted(transitions.items()):
        lines.append(f"      mbist_mode {check} slack {float(entry['slack']):+.1f} ps over "
                     f"{entry['endpoints']} endpoints")
    slacks = {gate["copy"]: gate for gate in gates}
    if not slacks:
        return lines + ["      clk_en checks missing"]
    lines.append("      clk_en slack " + " ".join(
        f"{float(slacks[copy]['slack']):+.1f}" for copy in sorted(slacks)) +
        "  used " + " ".join(f"{float(slacks[copy]['used']):.1f}" for copy in sorted(slacks)))
    return lines


def main(arguments):
    if not arguments:
        print("usage: check_flat_timing.py FOLDER | REPORT ...", file=sys.stderr)
        return 2
    faults = []
    lines = []
    targets = []
    for argument in map(Path, arguments):
        if argument.is_dir():
            targets += [(argument / f"{run}.rpt", run) for run in RUNS]
        else:
            targets.append((argument, None))
    for path, expected in targets:
        lines += check_run(path, expected, faults)
    copies = sorted({copy for path, _ in targets if path.is_file()
                     for copy in re.findall(rf"^({COPY}) gate", path.read_text(), re.MULTILINE)})
    if copies:
        print("copies, in clk_en order: " + ", ".join(copies))
    for line in lines:
        print(line)
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{len(targets)} reports, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
