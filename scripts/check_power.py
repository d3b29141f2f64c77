#!/usr/bin/env python3
# Idle and quarter-load power as shares of full load, standard cells alone
import argparse
import json
import re
import sys

# The specification's limits
IDLE_MAX_PCT = 15.0
QUARTER_MAX_PCT = 40.0
WORKLOADS = {"full": "test=workload", "quarter": "test=quarter", "idle": "test=idle"}


class ReportError(Exception):
    pass


def figure(figures, name, path):
    value = figures.get(name, {}).get("value")
    if not isinstance(value, (int, float)) or value < 0:
        raise ReportError(f"{path}: no usable figure {name}")
    return float(value)


# Standard-cell power of one sign-off power report, in mW. The report must come from the run
# that the workload names, so that a mixed-up folder cannot pass.
def standard_cell_mw(path, workload):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"cannot read {path}: {error}")

    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict) or check.get("status") != "pass":
        raise ReportError(f"{path}: the power check did not pass")
    totals = [item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"]
    if len(totals) != 1:
        raise ReportError(f"{path}: no single 'total' item")
    match = re.search(r"on the run (\S+),", totals[0])
    if match is None:
        raise ReportError(f"{path}: cannot read the run from '{totals[0]}'")
    if match.group(1) != WORKLOADS[workload]:
        raise ReportError(f"{path}: the run is {match.group(1)}, not {WORKLOADS[workload]}")

    figures = check.get("figures", {})
    total = figure(figures, "power_mw", path)
    macros = figure(figures, "macro_power_mw", path)
    pads = figure(figures, "pad_power_mw", path)
    cells = total - macros - pads
    groups = sum(figure(figures, f"{name}_power_mw", path) for name in ("clock", "sequential", "combinational"))
    if abs(groups - cells) > 0.01 * max(cells, 1e-6) + 1e-6:
        raise ReportError(f"{path}: clock, sequential and combinational add up to {groups:.4f} mW, "
                          f"total less macros and pads is {cells:.4f} mW")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=5, action="append", required=True,
                        metavar=("NAME", "COPIES", "FULL", "QUARTER", "IDLE"),
                        help="a level, its number of copies and its three power reports (report.json)")
    arguments = parser.parse_args()

    power = {workload: 0.0 for workload in WORKLOADS}
    try:
        for name, copies, *paths in arguments.level:
            if not copies.isdigit() or int(copies) < 1:
                raise ReportError(f"{name}: copies must be a positive count, not '{copies}'")
            for workload, path in zip(WORKLOADS, paths):
                cells = standard_cell_mw(path, workload)
                power[workload] += int(copies) * cells
                print(f"{name} x{copies} {workload}: {cells:.4f} mW in standard cells each")
        for workload in WORKLOADS:
            print(f"{workload}: {power[workload]:.4f} mW in standard cells")
        if power["full"] <= 0:
            raise ReportError("full-load power is not positive")
    except ReportError as error:
        print(f"FAIL cannot run: {error}")
        print("0 passed, 1 failed")
        return 1

    results = []
    for workload, limit in (("idle", IDLE_MAX_PCT), ("quarter", QUARTER_MAX_PCT)):
        share = 100.0 * power[workload] / power["full"]
        passed = share <= limit
        results.append(passed)
        verdict = "PASS" if passed else "FAIL"
        print(f"{verdict} {workload} load: {share:.1f}% of full load, at most {limit:g}%")
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 1 if results.count(False) else 0


if __name__ == "__main__":
    sys.exit(main())
