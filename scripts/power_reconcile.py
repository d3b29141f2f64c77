#!/usr/bin/env python3
# Sign-off's power of each level split into standard cells, SRAM Liberty power and SRAM power for IR
import argparse
import json
import math
import os
import re
import sys
import tomllib
from collections import Counter

TOLERANCE_MW = 0.001
FIGURES = ("power_mw", "macro_power_mw", "pad_power_mw", "clock_power_mw", "sequential_power_mw",
           "combinational_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw")
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class InputError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value) or value < 0:
        raise InputError(f"{where}: '{text}' is not a usable value")
    return value


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict):
        raise InputError(f"{path}: no power check")
    figures = {}
    for name in FIGURES:
        value = check.get("figures", {}).get(name, {}).get("value")
        if not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
            raise InputError(f"{path}: no usable figure {name}")
        figures[name] = float(value)
    totals = [item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"]
    run = re.search(r"on the run (\S+),", totals[0]) if len(totals) == 1 else None
    if run is None:
        raise InputError(f"{path}: no run named in the power check's 'total' item")
    if not isinstance(report.get("top"), str):
        raise InputError(f"{path}: no top module")
    return report["top"], run.group(1), figures


# Power of each instance, in mW, from the table that sign-off's power run writes beside its report
def read_instances(path):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    cells = {}
    with handle:
        if handle.readline().rstrip("\n").split("\t") != INSTANCE_HEADER:
            raise InputError(f"{path}: header is not {' '.join(INSTANCE_HEADER)}")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_HEADER):
                raise InputError(f"{path} line {line_number}: {len(fields)} fields, not {len(INSTANCE_HEADER)}")
            cells[fields[0]] = (fields[1], number(fields[5], f"{path} line {line_number}") * 1e3)
    if not cells:
        raise InputError(f"{path}: no instances")
    return cells


def read_limits(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}")
    macro_mw = {name: number(str(value), f"{path} [power.macro_mw] {name}")
                for name, value in limits.get("power", {}).get("macro_mw", {}).items()}
    goals = [goal.get("max") for goal in limits.get("goal", [])
             if goal.get("figure") == "cell_power_mw" and goal.get("value") == "power_mw - macro_power_mw"]
    if len(goals) != 1 or not isinstance(goals[0], (int, float)):
        raise InputError(f"{path}: no single goal cell_power_mw = power_mw - macro_power_mw with a max")
    return macro_mw, float(goals[0])


class Level:
    def __init__(self, name, report, limits, blocks):
        self.name = name
        self.report = report
        self.top, self.run, self.figures = read_report(report)
        self.instances = read_instances(os.path.join(os.path.dirname(report), "power", "instances.tsv"))
        self.macro_mw, self.goal = read_limits(limits)

        # Macros are the SRAMs that the limits list and the hardened blocks of the earlier levels. A
        # block's Liberty view carries no power, since sign-off adds each copy's own run instead.
        self.counts = Counter()
        self.liberty = Counter()
        self.cells = 0.0
        for cell, power in self.instances.values():
            if cell in self.macro_mw or cell in blocks:
                self.counts[cell] += 1
                self.liberty[cell] += power
            else:
                self.cells += power
        self.blocks = {cell: blocks[cell] for cell in self.counts if cell in blocks}
        self.added = {cell: self.counts[cell] * (blocks[cell].figures["power_mw"] if cell in blocks
                                                 else self.macro_mw[cell]) for cell in self.counts}
        missing = sorted(set(self.macro_mw) - set(self.counts))
        if missing:
            raise InputError(f"{report}: no instance of {', '.join(missing)}, which the limits give power for")

    def parts(self):
        figures = self.figures
        return {
            "cells_by_total": figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"],
            "cells_by_group": sum(figures[f"{name}_power_mw"] for name in ("clock", "sequential", "combinational")),
            "liberty_by_component": sum(figures[f"{name}_power_mw"] for name in ("internal", "switching", "leakage")),
            "liberty": sum(self.liberty.values()),
            "added": sum(self.added.values()),
        }


def close(first, second):
    return abs(first - second) <= TOLERANCE_MW


def milliwatts(value):
    return f"{value:.3f}"


def text_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header, *rows]) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) if index in (0, len(header) - 1) else str(cell).rjust(width)
                       for index, (cell, width) in enumerate(zip(row, widths))).rstrip()
             for row in [header, *rows]]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def level_table(level):
    parts = level.parts()
    figures = level.figures
    rows = [["power_mw", "", milliwatts(figures["power_mw"]), "sign-off"],
            ["macro_power_mw", "", milliwatts(figures["macro_power_mw"]), "sign-off"],
            ["standard cells", "", milliwatts(parts["cells_by_total"]), "power_mw - macro_power_mw - pad_power_mw"],
            ["  by group", "", milliwatts(parts["cells_by_group"]), "clock, sequential and combinational"],
            ["  by instance", "", milliwatts(level.cells), "power/instances.tsv"]]
    srams = sorted(cell for cell in level.counts if cell not in level.blocks)
    if srams:
        rows.append(["SRAM Liberty power", "", milliwatts(sum(level.liberty[cell] for cell in srams)),
                     "power/instances.tsv"])
        rows += [[f"  {cell}", level.counts[cell], milliwatts(level.liberty[cell]), ""] for cell in srams]
        rows.append(["SRAM power for IR", "", milliwatts(sum(level.added[cell] for cell in srams)),
                     "limits, [power.macro_mw]"])
        rows += [[f"  {cell}", level.counts[cell], milliwatts(level.added[cell]), f"{level.macro_mw[cell]:g} mW each"]
                 for cell in srams]
    for cell, block in sorted(level.blocks.items()):
        rows.append([f"{cell} Liberty view", level.counts[cell], milliwatts(level.liberty[cell]),
                     "power/instances.tsv"])
        rows.append([f"{cell} at its own run", level.counts[cell], milliwatts(level.added[cell]),
                     f"{block.figures['power_mw']:.3f} mW each, power_mw of {block.name}"])
    rows.append(["pads", "", milliwatts(figures["pad_power_mw"]), "sign-off"])
    total = level.cells + parts["liberty"] + parts["added"] + figures["pad_power_mw"]
    rows.append(["sum of the parts", "", milliwatts(total), "by instance, Liberty, added, pads"])
    margin = parts["cells_by_total"] - level.goal
    rows.append(["standard cell goal", "", milliwatts(level.goal),
                 f"at most, {'over' if margin > 0 else 'under'} by {abs(margin):.3f} mW"])
    return text_table(["part", "count", "mW", "source"], rows)


# The top's figure over all levels: its own cells and every copy of each block at that block's run
def whole_table(top):
    rows = [["top's own standard cells", "", milliwatts(top.cells)]]
    cells = top.cells
    liberty = sum(power for cell, power in top.liberty.items() if cell not in top.blocks)
    added = sum(power for cell, power in top.added.items() if cell not in top.blocks)
    pads = top.figures["pad_power_mw"]
    for cell, block in top.blocks.items():
        copies = top.counts[cell]
        rows.append([f"{cell} standard cells", copies, milliwatts(copies * block.cells)])
        cells += copies * block.cells
        liberty += copies * sum(block.liberty.values())
        added += copies * sum(block.added.values())
        pads += copies * block.figures["pad_power_mw"]
    total = cells + liberty + added + pads
    rows += [["standard cells", "", milliwatts(cells)],
             ["SRAM Liberty power", "", milliwatts(liberty)],
             ["SRAM power for IR", "", milliwatts(added)],
             ["pads", "", milliwatts(pads)],
             ["sum", "", milliwatts(total)],
             ["power_mw", "", milliwatts(top.figures["power_mw"])]]
    widths = [max(len(str(row[index])) for row in rows) for index in range(3)]
    return [f"{row[0]:<{widths[0]}}  {row[1]:>{widths[1]}}  {row[2]:>{widths[2]}}".rstrip() for row in rows], total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "REPORT", "LIMITS"),
                        help="a level, its power report.json (with power/instances.tsv beside it) and its limits; "
                             "blocks before the levels that hold them")
    arguments = parser.parse_args()

    results = []

    def outcome(passed, text):
        results.append(passed)
        print(("PASS " if passed else "FAIL ") + text)

    blocks = {}
    levels = []
    for name, report, limits in arguments.level:
        try:
            level = Level(name, report, limits, blocks)
        except InputError as error:
            outcome(False, f"{name}: cannot run: {error}")
            continue
        blocks[level.top] = level
        levels.append(level)

        parts = level.parts()
        print(f"{name}: {level.top}, {milliwatts(level.figures['power_mw'])} mW on the run {level.run} ({report})")
        print("\n".join(level_table(level)))
        print()

        cells = (parts["cells_by_total"], parts["cells_by_group"], level.cells)
        outcome(close(min(cells), max(cells)), f"{name}: standard cells {cells[0]:.4f} mW by the total, "
                f"{cells[1]:.4f} by group, {cells[2]:.4f} by instance")
        macros = parts["liberty"] + parts["added"]
        outcome(close(level.figures["macro_power_mw"], macros), f"{name}: macros {level.figures['macro_power_mw']:.4f} "
                f"mW in sign-off's figure, {macros:.4f} from Liberty and the added power")
        computed = level.cells + parts["liberty"]
        outcome(close(parts["liberty_by_component"], computed), f"{name}: internal, switching and leakage "
                f"{parts['liberty_by_component']:.4f} mW, instances {computed:.4f}")
        for cell, block in level.blocks.items():
            outcome(block.run == level.run, f"{name}: {cell} counts at the run {block.run}, the level's is {level.run}")
        print()

    if levels and levels[-1].blocks:
        lines, total = whole_table(levels[-1])
        print(f"{levels[-1].name} over all levels")
        print("\n".join(lines))
        outcome(close(total, levels[-1].figures["power_mw"]), f"{levels[-1].name}: all levels add up to "
                f"{total:.4f} mW, power_mw {levels[-1].figures['power_mw']:.4f}")

    print(f"tolerance {TOLERANCE_MW} mW")
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 1 if results.count(False) else 0


if __name__ == "__main__":
    sys.exit(main())
