#!/usr/bin/env python3
"""The ECO's list of removed cells against the old cones, on the two layouts' netlists.

usage: eco_check_cones.py RELEASED.txt FINAL.txt CHANGED_ENDPOINTS.txt REMOVED_LIST

RELEASED.txt and FINAL.txt are written by flow/scripts/eco_netlist.tcl. The list passes when it
names exactly the released cells that the final layout lacks, every one of them lies in the
fan-in of a changed endpoint of the release, and no released logic cell is left in the final
layout with its outputs driving nothing. Prints one line a check and exits 1 on any failure.
"""
import collections
import sys


def read(path):
    masters = {}
    pins = collections.defaultdict(dict)
    directions = {}
    for line in open(path):
        words = line.split()
        if words[0] == "inst":
            masters[words[1]] = words[2]
        elif words[0] == "pin":
            pins[words[1]][words[2]] = words[3]
            directions[(words[1], words[2])] = words[4]
    return masters, pins, directions


def logic(master):
    return not (master.startswith("SDF") or master.startswith("DFF") or master.startswith("ICG")
                or master.startswith("fakeram") or master.startswith("TAPCELL")
                or master.startswith("FILLER") or master.startswith("DECAP"))


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    released, released_pins, released_directions = read(sys.argv[1])
    final, final_pins, final_directions = read(sys.argv[2])
    changed = [line.strip() for line in open(sys.argv[3]) if line.strip()]
    listed = {line.strip().replace("\\", "") for line in open(sys.argv[4]) if line.strip()}
    failures = 0

    def report(ok, text):
        nonlocal failures
        print(("pass " if ok else "FAIL ") + text)
        failures += not ok

    # Fan-in of the changed endpoints in the release, through logic cells
    driver = {}
    for name, connections in released_pins.items():
        for pin, net in connections.items():
            if released_directions[(name, pin)] == "OUTPUT":
                driver[net] = name
    unescaped = {name.replace("\\", ""): name for name in released}
    cone = set()
    stack = []
    for end in changed:
        if end.startswith("port:"):
            continue
        instance, _, pin = end.rpartition("/")
        stack.append(released_pins[unescaped[instance]][pin])
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        name = driver[net]
        if not logic(released[name]):
            continue
        cone.add(name.replace("\\", ""))
        for pin, input_net in released_pins[name].items():
            if released_directions[(name, pin)] == "INPUT":
                stack.append(input_net)

    gone = {name.replace("\\", "") for name, master in released.items()
            if name not in final and logic(master)}
    report(listed == gone, f"the list names the {len(gone)} released cells that the final layout lacks "
           f"({len(listed - gone)} listed but present, {len(gone - listed)} gone but not listed)")
    outside = gone - cone
    report(not outside, f"every removed cell lies in the fan-in of the {len(changed)} changed endpoints "
           f"({len(outside)} outside{': ' + ', '.join(sorted(outside)[:5]) if outside else ''})")

    # No released logic cell is left driving nothing
    loads = collections.Counter()
    for name, connections in final_pins.items():
        for pin, net in connections.items():
            if final_directions[(name, pin)] == "INPUT":
                loads[net] += 1
    ports = {line.split()[3] for line in open(sys.argv[2]) if line.startswith("port ")}
    dead = []
    for name, master in final.items():
        if name not in released or not logic(master):
            continue
        outputs = [net for pin, net in final_pins[name].items() if final_directions[(name, pin)] == "OUTPUT"]
        if outputs and not any(loads[net] or net in ports for net in outputs):
            dead.append(name)
    report(not dead, f"no released cell is left driving nothing ({len(dead)} found"
           f"{': ' + ', '.join(sorted(dead)[:5]) if dead else ''})")
    print(f"{3 - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
