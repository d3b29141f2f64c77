#!/usr/bin/env python3
# Tables of the power document from the power runs, the unit split and the whole sign-off runs
import argparse
import csv
import json
import os
import re
import sys

from check_power import IDLE_MAX_PCT, QUARTER_MAX_PCT

WORKLOADS = {"full": "test=workload", "quarter": "test=quarter", "idle": "test=idle"}
LEVELS = {"slice": "snoop_slice", "top": "snoop_responder"}
SLICES = 8
GROUPS = ("clock", "sequential", "combinational")
IR_MARGIN = 1.25
SMALL_UNIT = 0.01


class ReportError(Exception):
    pass


def load_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"cannot read {path}: {error}")


def number(figures, name, path):
    value = figures.get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)) or value < 0:
        raise ReportError(f"{path}: no usable figure {name}")
    return float(value)


def check_of(report, name, path):
    check = report.get("checks", {}).get(name)
    if not isinstance(check, dict):
        raise ReportError(f"{path}: no {name} check")
    if check.get("status") != "pass":
        raise ReportError(f"{path}: the {name} check is {check.get('status')}")
    return check


def item_text(check, name, path):
    texts = [item.get("text", "") for item in check.get("items", []) if item.get("name") == name]
    if len(texts) != 1:
        raise ReportError(f"{path}: no single '{name}' item")
    return texts[0]


# One power run: its figures, the run it names and its window
def power_run(build, level, workload):
    path = os.path.join(build, "signoff", "power", f"{level}_{workload}", "report.json")
    report = load_json(path)
    if report.get("top") != LEVELS[level]:
        raise ReportError(f"{path}: the report is of {report.get('top')}, not {LEVELS[level]}")
    check = check_of(report, "power", path)

    total = item_text(check, "total", path)
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", total)
    if match is None:
        raise ReportError(f"{path}: cannot read the run from '{total}'")
    if match.group(1) != WORKLOADS[workload] or match.group(3) != "TT":
        raise ReportError(f"{path}: the run is {match.group(1)} at {match.group(3)}, "
                          f"not {WORKLOADS[workload]} at TT")

    windows = [re.search(r"counted from (\d+) to (\d+) ns", note) for note in check.get("notes", [])]
    windows = [window for window in windows if window]
    if len(windows) != 1:
        raise ReportError(f"{path}: no single note of the activity window")

    figures = check.get("figures", {})
    run = {name: number(figures, f"{name}_power_mw", path) for name in GROUPS + ("macro",)}
    run["total"] = number(figures, "power_mw", path)
    run["cells"] = sum(run[group] for group in GROUPS)
    if abs(run["total"] - run["macro"] - number(figures, "pad_power_mw", path) - run["cells"]) > 0.001:
        raise ReportError(f"{path}: the groups do not add up to the total")
    run["window"] = (int(windows[0].group(1)), int(windows[0].group(2)))
    run["rates"] = bench_rates(os.path.join(os.path.dirname(path), "activity", "run.log"), workload)
    run["sram_liberty"] = sram_liberty(os.path.join(os.path.dirname(path), "power", "instances.tsv")) \
        if level == "slice" else 0.0
    return run


# Snoop and write-back beat rates of the activity run's window, in percent of its cycles
def bench_rates(path, workload):
    prefix = {"full": "", "quarter": "quarter_", "idle": "idle_"}[workload]
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    rates = []
    for name in ("snoop", "data"):
        found = re.findall(rf"^FIGURE {prefix}{name}_rate_pct (\d+)$", text, re.MULTILINE)
        if len(found) != 1:
            raise ReportError(f"{path}: no single figure {prefix}{name}_rate_pct")
        rates.append(int(found[0]))
    if not re.search(r"^BENCH PASS$", text, re.MULTILINE):
        raise ReportError(f"{path}: the bench did not pass")
    return rates


# The SRAMs' own Liberty power, from the run's power table by instance
def sram_liberty(path):
    try:
        with open(path, newline="") as handle:
            rows = [row for row in csv.DictReader(handle, delimiter="\t") if row["cell"].startswith("fakeram")]
            watts = [float(row["total_w"]) for row in rows]
    except (OSError, KeyError, ValueError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    if len(watts) != 2:
        raise ReportError(f"{path}: {len(watts)} SRAM rows, not 2")
    return 1e3 * sum(watts)


# The quarter-load table of each level's section in the unit split
def unit_split(build):
    path = os.path.join(build, "power_groups", "power_groups.rst")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")

    units = {}
    for level, heading in (("slice", "Slice, mW per copy"), ("top", "Top, mW per copy")):
        start = text.find(heading)
        table = text.find("Quarter load, mW:", start)
        if start < 0 or table < 0:
            raise ReportError(f"{path}: no quarter-load table for {level}")
        rows = {}
        for line in text[table:].splitlines()[5:]:
            if line.startswith("="):
                break
            match = re.match(r"^(\S.*?)\s+(?:[\d.]+\s+){5}([\d.]+)$", line)
            macros = re.match(r"^macros\s+([\d.]+)$", line)
            if match:
                rows[match.group(1)] = float(match.group(2))
            elif macros:
                rows["macros"] = float(macros.group(1))
            else:
                raise ReportError(f"{path}: cannot read '{line}'")
        if "standard cells" not in rows:
            raise ReportError(f"{path}: no standard-cell row for {level}")
        units[level] = rows
    return units


# Static drop of a whole sign-off run, both rails
def ir_run(build, level):
    path = os.path.join(build, "signoff", LEVELS[level], "report.json")
    report = load_json(path)
    if report.get("top") != LEVELS[level]:
        raise ReportError(f"{path}: the report is of {report.get('top')}, not {LEVELS[level]}")
    if "verdict" not in report:
        raise ReportError(f"{path}: the run has no verdict yet")
    check = check_of(report, "ir", path)
    power = number(report.get("figures", {}), "power_mw", path)
    rails = {}
    for rail in ("VDD", "VSS"):
        text = item_text(check, f"drop/{rail}", path)
        match = re.match(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)$", text)
        if match is None:
            raise ReportError(f"{path}: cannot read the drop on {rail} from '{text}'")
        rails[rail] = {"pct": float(match.group(1)), "limit": float(match.group(2)), "mv": float(match.group(3)),
                       "at": f"{match.group(4)} ({match.group(5)}, {match.group(6)})"}
    return {"verdict": report["verdict"], "power": power, "rails": rails, "notes": check.get("notes", [])}


def table(header, rows):
    cells = [header] + rows
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    line = lambda row: " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule]) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", required=True, help="file for the tables")
    arguments = parser.parse_args()

    try:
        runs = {(level, load): power_run(arguments.build, level, load) for level in LEVELS for load in WORKLOADS}
        units = unit_split(arguments.build)
        drops = {level: ir_run(arguments.build, level) for level in LEVELS}
    except ReportError as error:
        print(f"FAIL cannot run: {error}")
        return 1

    out = []

    # Windows
    rows = []
    for load in WORKLOADS:
        start, end = runs[("slice", load)]["window"]
        if runs[("top", load)]["window"] != (start, end) or runs[("top", load)]["rates"] != runs[("slice", load)]["rates"]:
            print(f"FAIL cannot run: the two levels' {load} runs differ in window or rates")
            return 1
        snoops, beats = runs[("top", load)]["rates"]
        rows.append([load, f"{start} to {end}", str(end - start), f"{snoops}%", f"{beats}%"])
    out.append(table(["workload", "window (ns)", "cycles", "snoops", "write-back beats"], rows))

    # Standard cells by level and group
    rows = []
    whole = {}
    for load in WORKLOADS:
        slice_run, top_run = runs[("slice", load)], runs[("top", load)]
        levels = [("slice, each", slice_run, 1), ("slices, x8", slice_run, SLICES), ("top, own", top_run, 1)]
        sums = [0.0] * 4
        for index, (name, run, copies) in enumerate(levels):
            values = [copies * run[group] for group in GROUPS] + [copies * run["cells"]]
            if index:
                sums = [a + b for a, b in zip(sums, values)]
            rows.append([load if index == 0 else "", name] + [f"{value:.3f}" for value in values])
        whole[load] = sums[3]
        rows.append(["", "whole block"] + [f"{value:.2f}" for value in sums])
    out.append(table(["workload", "level", "clock", "flops", "logic", "total"], rows))

    # SRAMs and the whole block
    rows = []
    for load in WORKLOADS:
        run = runs[("slice", load)]
        sram = run["sram_liberty"]
        rows.append([load, f"{sram:.3f}", f"{SLICES * sram:.2f}", f"{run['macro']:.3f}",
                     f"{run['macro'] - sram:.3f}", f"{whole[load] + SLICES * sram:.2f}"])
    out.append(table(["workload", "SRAMs, a slice", "SRAMs, x8", "sign-off, a slice", "difference",
                      "whole block"], rows))

    # Shares of full load
    rows = []
    for load, limit in (("quarter", QUARTER_MAX_PCT), ("idle", IDLE_MAX_PCT)):
        rows.append([load, f"{whole[load]:.2f}", f"{100 * whole[load] / whole['full']:.1f}%", f"{limit:g}%"])
    out.append(table(["workload", "standard cells (mW)", "share of full load", "limit"], rows))

    # Units at quarter load, the small ones together
    rows = []
    for level, copies in (("slice", SLICES), ("top", 1)):
        listed = sorted(((copies * value, unit) for unit, value in units[level].items()
                         if unit not in ("standard cells", "macros")), reverse=True)
        small = [(value, unit) for value, unit in listed if value < SMALL_UNIT * whole["quarter"]]
        listed = [(value, unit) for value, unit in listed if value >= SMALL_UNIT * whole["quarter"]]
        if len(small) == 1:
            listed.extend(small)
        elif small:
            listed.append((sum(value for value, _ in small), f"{len(small)} other units"))
        for value, unit in listed:
            rows.append([level, unit, f"{value:.2f}", f"{100 * value / whole['quarter']:.1f}%"])
        rows.append([level, "all", f"{copies * units[level]['standard cells']:.2f}",
                     f"{100 * copies * units[level]['standard cells'] / whole['quarter']:.1f}%"])
    out.append(table(["level", "unit", "mW in the block", "share"], rows))

    # Static drop at full load and scaled to 1.25 times that power
    rows = []
    total = 0.0
    shares = 0.0
    for level in LEVELS:
        drop = drops[level]
        worst = max(drop["rails"].values(), key=lambda rail: rail["pct"])
        total += worst["pct"]
        shares += worst["limit"]
        rows.append([level, f"{drop['power']:.2f}", f"{drop['rails']['VDD']['pct']:.3f}%",
                     f"{drop['rails']['VSS']['pct']:.3f}%", f"{worst['mv']:.2f}",
                     f"{IR_MARGIN * worst['pct']:.2f}%", f"{IR_MARGIN * worst['limit']:.2f}%"])
    rows.append(["sum", "", "", "", "", f"{IR_MARGIN * total:.2f}%", f"{IR_MARGIN * shares:.2f}%"])
    out.append(table(["level", "power (mW)", "VDD", "VSS", "worst (mV)", "worst at x1.25", "share at x1.25"], rows))
    for level in LEVELS:
        worst = max(drops[level]["rails"].values(), key=lambda rail: rail["pct"])
        out.append(f"{level}: verdict {drops[level]['verdict']}, worst at {worst['at']}\n")
        out.extend(f"{level} note: {note}\n" for note in drops[level]["notes"])

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
