#!/usr/bin/env python3
# Hand-off views of one level: every file present and whole, then the manifest and the pin map
import argparse
import os
import re
import time

EDGE_TOLERANCE_UM = 0.001


def read(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def lef_macro(text, name):
    match = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.S | re.M)
    if not match:
        raise ValueError(f"no MACRO {name}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", body, re.M)
    if not size:
        raise ValueError(f"MACRO {name} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.S | re.M):
        use = re.search(r"^\s*USE (\w+) ;", pin.group(2), re.M)
        shapes = []
        for port in re.finditer(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin.group(2), re.S | re.M):
            layer = None
            for line in port.group(1).splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, *map(float, words[1:5])))
        pins[pin.group(1)] = (use.group(1) if use else "SIGNAL", shapes)
    obstructions = set()
    block = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.S | re.M)
    if block:
        obstructions = set(re.findall(r"^\s*LAYER (\S+) ;", block.group(1), re.M))
    return float(size.group(1)), float(size.group(2)), pins, obstructions


def netlist_ports(text, name):
    header = re.search(rf"^module {re.escape(name)}\b(.*?)^endmodule", text, re.S | re.M)
    if not header:
        raise ValueError(f"no module {name}")
    ports = {}
    for direction, msb, lsb, port in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;",
                                                header.group(1), re.M):
        ports[port] = (direction, 1 if msb == "" else abs(int(msb) - int(lsb)) + 1)
    return ports


def edge_of(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    sides = []
    if abs(y1 - height) < EDGE_TOLERANCE_UM:
        sides.append("north")
    if abs(y0) < EDGE_TOLERANCE_UM:
        sides.append("south")
    if abs(x0) < EDGE_TOLERANCE_UM:
        sides.append("west")
    if abs(x1 - width) < EDGE_TOLERANCE_UM:
        sides.append("east")
    return sides[0] if len(sides) == 1 else "inside" if not sides else "+".join(sides)


def pin_map(width, height, pins):
    groups = {}
    for pin, (use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", pin)
        group = groups.setdefault(base, {"bits": 0, "edges": set(), "layers": set(), "along": []})
        group["bits"] += 1
        for shape in shapes:
            edge = edge_of(shape, width, height)
            group["edges"].add(edge)
            group["layers"].add(shape[0])
            layer, x0, y0, x1, y1 = shape
            group["along"].append((x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2)
    lines = ["port\tbits\tedge\tlayers\tfrom_um\tto_um"]
    for base in sorted(groups):
        group = groups[base]
        along = group["along"] or [0.0]
        lines.append(f"{base}\t{group['bits']}\t{','.join(sorted(group['edges']))}\t"
                     f"{','.join(sorted(group['layers']))}\t{min(along):.3f}\t{max(along):.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--writer", required=True, help="program that wrote the views")
    parser.add_argument("--gds-writer", required=True, help="program that wrote the GDS")
    parser.add_argument("--reader", required=True, help="program that compared the corners")
    parser.add_argument("--source", default="", help="the layout that the views come from")
    parser.add_argument("--commit", default="")
    arguments = parser.parse_args()

    name = arguments.name
    folder = arguments.dir
    results = []

    def check(passed, text):
        results.append(passed)
        print(("PASS " if passed else "FAIL ") + text)
        return passed

    def path(file):
        return os.path.join(folder, file)

    views = [f"{name}.gds", f"{name}.lef", f"{name}.v", f"{name}_pwr.v"]
    views += [f"{name}_{corner}.{kind}" for corner in arguments.corners for kind in ("lib", "spef")]
    views += [f"{name}_{mode}.sdc" for mode in arguments.modes]
    views.append("arcs.txt")

    # Every view present and not empty
    whole = set()
    for file in views:
        size = os.path.getsize(path(file)) if os.path.isfile(path(file)) else -1
        if check(size > 0, f"{file}: " + ("missing" if size < 0 else f"{size} bytes" if size else "empty")):
            whole.add(file)

    # Abstract: outline, supply pins, obstructions and every port of the netlist
    pins = None
    if {f"{name}.lef", f"{name}.v"} <= whole:
        try:
            width, height, pins, obstructions = lef_macro(read(path(f"{name}.lef")), name)
            ports = netlist_ports(read(path(f"{name}.v")), name)
        except ValueError as error:
            check(False, f"{name}.lef, {name}.v: {error}")
        else:
            check(True, f"{name}.lef: {width:g} x {height:g} um")
            for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
                found = pins.get(supply)
                layers = sorted({shape[0] for shape in found[1]}) if found else []
                check(found is not None and found[0] == use and found[1] != [],
                      f"{name}.lef: {supply} " + (f"USE {found[0]}, {len(found[1])} shapes on {', '.join(layers)}"
                                                  if found else "missing"))
            routing = sorted(layer for layer in obstructions if re.fullmatch(r"M\d+", layer))
            check(routing != [], f"{name}.lef: obstructions on {', '.join(routing) or 'no routing layer'}")
            signals = {pin for pin, (use, shapes) in pins.items() if use not in ("POWER", "GROUND")}
            bare = sorted(pin for pin in signals if not pins[pin][1])
            check(not bare, f"{name}.lef: {len(signals)} signal pins, {len(bare)} without a shape"
                  + (f" ({', '.join(bare[:5])})" if bare else ""))
            bits = sum(width for direction, width in ports.values())
            check(bits == len(signals), f"{name}.v: {len(ports)} ports, {bits} bits, against {len(signals)} LEF pins")

    # Netlists, Liberty, parasitics and constraints name the level
    if f"{name}_pwr.v" in whole:
        try:
            ports = netlist_ports(read(path(f"{name}_pwr.v")), name)
            check("VDD" in ports and "VSS" in ports, f"{name}_pwr.v: supply ports "
                  + ", ".join(port for port in ("VDD", "VSS") if port in ports))
        except ValueError as error:
            check(False, f"{name}_pwr.v: {error}")
    for corner in arguments.corners:
        file = f"{name}_{corner}.lib"
        if file in whole:
            text = read(path(file))
            arcs = len(re.findall(r"timing\s*\(\s*\)", text))
            check(re.search(rf'cell\s*\(\s*"?{re.escape(name)}"?\s*\)', text) is not None and arcs > 0,
                  f"{file}: cell {name}, {arcs} timing arcs")
        file = f"{name}_{corner}.spef"
        if file in whole:
            text = read(path(file))
            nets = text.count("*D_NET")
            check(f'*DESIGN "{name}"' in text and nets > 0, f"{file}: design {name}, {nets} nets")
    for mode in arguments.modes:
        file = f"{name}_{mode}.sdc"
        if file in whole:
            text = read(path(file))
            clocks = re.findall(r"^create_(?:generated_)?clock -name (\S+)", text, re.M)
            check(f"current_design {name}" in text and clocks != [], f"{file}: clocks {', '.join(clocks) or 'none'}")

    # The layout's top cell
    if f"{name}.gds" in whole:
        try:
            import klayout.db
            layout = klayout.db.Layout()
            layout.read(path(f"{name}.gds"))
            tops = [cell.name for cell in layout.top_cells()]
            check(tops == [name], f"{name}.gds: top cell {', '.join(tops) or 'none'}")
        except Exception as error:
            check(False, f"{name}.gds: cannot read: {error}")

    passed = results.count(True)
    failed = len(results) - passed
    if failed:
        print(f"{passed} passed, {failed} failed")
        return 1

    # Pin map by edge and layer, from the abstract
    with open(path("pins.txt"), "w") as handle:
        handle.write("\n".join(pin_map(width, height, pins)) + "\n")

    # Manifest
    writers = {"arcs.txt": arguments.reader, "pins.txt": "scripts/check_views.py", f"{name}.gds": arguments.gds_writer}
    lines = [f"# {name}: hand-off views", f"# from {arguments.source}" if arguments.source else None,
             f"# commit {arguments.commit}" if arguments.commit else None,
             f"# written {time.strftime('%Y-%m-%d %H:%M:%S UTC', time.gmtime())}",
             "file\tbytes\twritten by"]
    for file in views + ["pins.txt"]:
        lines.append(f"{file}\t{os.path.getsize(path(file))}\t{writers.get(file, arguments.writer)}")
    with open(path("MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(line for line in lines if line is not None) + "\n")
    print(f"{passed} passed, {failed} failed")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
