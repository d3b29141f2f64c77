#!/usr/bin/env python3
"""Choose the hold buffers that the routed top can give up, and the input-port paths that need more.

Reads one table per corner from flow/scripts/top_hold_slack.tcl (extracted wires, one corner a
session, constraints sourced on the routed layout) and writes:

  removed.txt  the hold buffers to take out, one name a line
  added.txt    input pins that get buffers, with the number of buffers
  summary.txt  counts, the margins used and the slack left

The hold buffers form trees below the cell that drives the first of them, and trees can follow
one another on a path behind logic. Taking out a buffer makes every path through it earlier by
its delay, so the buffers are taken in the order of their arrival, upstream first. A buffer goes
when, at every corner, its delay plus that of the buffers already taken out above it in its tree
and on the worst paths through it stays within the worst hold slack through it less the margin,
and within the worst slack of a path from an input port through it less the port margin. The
worst paths are those of the table, one through each buffer and one from an input port, with the
other hold buffers on them. A path that is no buffer's worst can still lose more, and the check
on the changed layout catches that.

Input-port paths below the port target at either corner get buffers before their endpoint pin.

Any unreadable or inconsistent input stops the script with an error.
"""
import argparse
import math
import sys


class InputError(Exception):
    pass


def number(text, what):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{what}: '{text}' is not a number")


def read_table(path):
    buffers = {}
    short = {}
    worst = None
    done = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            if fields[0] == "buffer" and len(fields) == 9:
                name, cell, slack, delay, parent, port_slack, arrival, peers = fields[1:]
                if name in buffers:
                    raise InputError(f"{where}: {name} twice")
                buffers[name] = {
                    "cell": cell,
                    "slack": number(slack, where),
                    "delay": number(delay, where),
                    "parent": parent,
                    "port_slack": number(port_slack, where),
                    "arrival": number(arrival, where),
                    "peers": [] if peers == "-" else peers.split(","),
                }
            elif fields[0] == "short" and len(fields) == 5:
                start, end, slack, setup = fields[1:]
                short[end] = {"start": start, "slack": number(slack, where), "setup": number(setup, where)}
            elif fields[0] == "worst" and len(fields) == 2:
                worst = number(fields[1], where)
            elif fields[0] == "done" and len(fields) == 3:
                done = (int(fields[1]), int(fields[2]))
            else:
                raise InputError(f"{where}: unparsed line '{line.rstrip()}'")
    if done is None:
        raise InputError(f"{path}: no 'done' line, the session did not finish")
    if done != (len(buffers), len(short)):
        raise InputError(f"{path}: 'done' counts {done} against {len(buffers)} buffers and {len(short)} paths")
    if worst is None:
        raise InputError(f"{path}: no worst hold slack")
    return buffers, short, worst


def choose(corners, keep, port_keep):
    """Buffers to take out, upstream first."""
    first = corners[0][1]
    for _, table in corners:
        for name, entry in table.items():
            unknown = [peer for peer in entry["peers"] if peer not in table]
            if unknown:
                raise InputError(f"{name} names hold buffers that the table lacks: {', '.join(unknown)}")

    def ancestors(name):
        found = []
        parent = first[name]["parent"]
        while parent in first and parent not in found:
            found.append(parent)
            parent = first[parent]["parent"]
        return found

    # Untimed buffers stay and come last; a parent always arrives before its children
    def order(name):
        arrival = first[name]["arrival"]
        return (arrival is None, arrival if arrival is not None else 0.0, len(ancestors(name)), name)

    removed = []
    taken = set()
    for name in sorted(first, key=order):
        fits = True
        for _, table in corners:
            entry = table[name]
            if entry["slack"] is None or entry["delay"] is None:
                fits = False
                break
            limit = entry["slack"] - keep
            if entry["port_slack"] is not None:
                limit = min(limit, entry["port_slack"] - port_keep)
            above = set(ancestors(name)) | set(entry["peers"])
            lost = sum(table[peer]["delay"] for peer in above & taken)
            if lost + entry["delay"] > limit:
                fits = False
                break
        if fits:
            removed.append(name)
            taken.add(name)
    return removed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "TABLE"), required=True)
    parser.add_argument("--keep", type=float, required=True, help="hold margin kept on every path, ps")
    parser.add_argument("--port-keep", type=float, required=True, help="hold margin kept on input-port paths, ps")
    parser.add_argument("--port-target", type=float, required=True, help="input-port paths below this get buffers, ps")
    parser.add_argument("--out", help="folder for the lists; without it, the tables are those of the changed "
                        "layout and are checked: no hold miss at any corner")
    args = parser.parse_args()

    try:
        corners = []
        for name, path in args.corner:
            buffers, short, worst = read_table(path)
            corners.append((name, buffers, short, worst))
        reference = set(corners[0][1])
        for name, buffers, _, _ in corners[1:]:
            if set(buffers) != reference:
                raise InputError(f"corner {name} lists other hold buffers than corner {corners[0][0]}")
    except (InputError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    if args.out is None:
        failed = 0
        for name, buffers, short, worst in corners:
            print(f"{name}: {len(buffers)} hold buffers, worst hold slack {worst:.2f} ps, "
                  f"{len(short)} input-port paths below {args.port_target:.1f} ps")
            for end, entry in sorted(short.items()):
                print(f"  {entry['start']} -> {end}: {entry['slack']:.2f} ps")
            if worst < 0:
                print(f"FAIL {name}: a hold path misses by {-worst:.2f} ps")
                failed += 1
        if not failed:
            print("PASS no hold miss at any corner")
        return 1 if failed else 0

    removed = choose([(name, buffers) for name, buffers, _, _ in corners], args.keep, args.port_keep)

    # Buffers before the endpoints of input-port paths below the target; a buffer's delay is taken
    # as the smallest that a BUFx2 hold buffer of this layout shows at that corner
    added = {}
    lines = []
    for name, buffers, short, _ in corners:
        delays = [entry["delay"] for entry in buffers.values()
                  if entry["cell"].startswith("BUFx2_") and entry["delay"] is not None]
        if not delays:
            print(f"FAIL corner {name}: no BUFx2 hold buffer gives a delay to count with")
            return 1
        step = min(delays)
        for end, entry in sorted(short.items()):
            count = math.ceil((args.port_target - entry["slack"]) / step)
            if count > 0:
                added[end] = max(added.get(end, 0), count)
                lines.append(f"port path {entry['start']} -> {end}: {entry['slack']:.2f} ps at {name}, "
                             f"{count} buffer(s) of at least {step:.2f} ps")

    with open(f"{args.out}/removed.txt", "w") as handle:
        handle.write("".join(f"{name}\n" for name in removed))
    with open(f"{args.out}/added.txt", "w") as handle:
        handle.write("".join(f"{end}\t{count}\n" for end, count in sorted(added.items())))

    total = len(corners[0][1])
    summary = [
        f"hold buffers {total}, taken out {len(removed)}, kept {total - len(removed)}",
        f"margins: {args.keep:.1f} ps on every path, {args.port_keep:.1f} ps on input-port paths, "
        f"input-port paths raised to {args.port_target:.1f} ps",
        f"input pins that get buffers: {len(added)}, buffers {sum(added.values())}",
        *lines,
    ]
    removed_set = set(removed)
    for name, buffers, _, worst in corners:
        kept = [entry["slack"] for buffer, entry in buffers.items()
                if buffer not in removed_set and entry["slack"] is not None]
        summary.append(f"{name}: worst hold slack {worst:.2f} ps before the change; through a kept buffer "
                       + (f"{min(kept):.2f} ps" if kept else "none kept"))
    with open(f"{args.out}/summary.txt", "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
