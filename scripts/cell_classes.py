#!/usr/bin/env python3
# Placed cells of a routed level by class, against its synthesized netlist
import argparse
import re
import sys

# Classes by instance name, as synthesis and the layout steps name their cells. The first match
# wins. Physical cells (taps, fill, decap) are counted apart and are not placed cells.
CLASSES = [
    ("clock gates", r"^clockgate|^u_root_gate\.|\.u_gate\.|^u_axi_gate\."),
    ("clock tree", r"^clkbuf_|^clkload|^clknet_|^sram_clock_buffer"),
    ("hold buffers", r"^hold\d+$"),
    ("port buffers", r"^(input|output)\d+$"),
    ("repair buffers", r"^(rebuffer|split|wire|max_length|load_slew|fanout|remap|place)\d+$"),
    ("macros", None),
    ("synthesized", r".*"),
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")
MACRO = re.compile(r"^(fakeram|snoop_slice$)")


class DefError(Exception):
    pass


def components(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if match is None:
        raise DefError(f"{path}: no COMPONENTS section")
    cells = []
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        parts = statement.split()
        if parts[0] != "-" or len(parts) < 3:
            raise DefError(f"{path}: cannot read component '{statement[:80]}'")
        cells.append((parts[1].replace("\\", ""), parts[2]))
    if len(cells) != int(match.group(1)):
        raise DefError(f"{path}: {len(cells)} components read, the section declares {match.group(1)}")
    return cells


def netlist_cells(path):
    # Cell instances of a flat structural netlist: 'MASTER NAME (' at the start of a statement
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    count = 0
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M):
        if match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            count += 1
    if count == 0:
        raise DefError(f"{path}: no cell instances")
    return count


def classify(cells):
    counts = {name: 0 for name, _ in CLASSES}
    physical = 0
    for name, master in cells:
        if PHYSICAL.match(master):
            physical += 1
            continue
        if MACRO.match(master):
            counts["macros"] += 1
            continue
        for label, pattern in CLASSES:
            if pattern is not None and re.search(pattern, name):
                counts[label] += 1
                break
    return counts, physical


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "DEF", "NETLIST"))
    args = parser.parse_args()

    failed = 0
    for name, def_path, netlist in args.level:
        try:
            counts, physical = classify(components(def_path))
            synthesized = netlist_cells(netlist)
        except DefError as error:
            print(f"FAIL {name}: {error}")
            failed += 1
            continue
        placed = sum(counts.values())
        print(f"{name}: {placed} placed cells from {synthesized} synthesized, {physical} physical cells")
        for label, _ in CLASSES:
            print(f"  {label:<16} {counts[label]:>7}")
        print(f"  {'growth':<16} {placed - synthesized:>+7}")
    if failed:
        print(f"{len(args.level) - failed} passed, {failed} failed")
        sys.exit(1)


if __name__ == "__main__":
    main()
