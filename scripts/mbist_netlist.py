#!/usr/bin/env python3
# Memory test and snoops after it, on netlists or RTL with the SRAM models
import argparse
import os
import re
import sys
import time

import netlist
import simulation


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sources", nargs="+", help="design files, RTL or netlists with the SRAM models")
    parser.add_argument("--harness", nargs="+", required=True, help="the harness and any fault it needs")
    parser.add_argument("--top", required=True, help="the harness module")
    parser.add_argument("--name", required=True, help="name of the run and its log")
    parser.add_argument("--out", default="build/mbist_netlist")
    parser.add_argument("--platform", default=netlist.default_platform())
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    arguments = parser.parse_args()

    name = arguments.name
    started = time.monotonic()
    try:
        models = simulation.kit_models(arguments.platform, os.path.join(arguments.out, "models"))
        output = simulation.simulate(arguments.sources + models + arguments.harness, arguments.top,
                                     arguments.out, name, arguments.timeout)
        summary = re.search(r"^MBIST_NETLIST checked (\d+) items$", output, re.M)
        if summary is None:
            raise netlist.CheckError(f"the run {name} printed no summary")
    except netlist.CheckError as error:
        print(f"FAIL {name} cannot run: {error}")
        print("0 passed, 1 failed")
        return 1
    seconds = time.monotonic() - started

    passed = failed = 0
    for match in re.finditer(r"^CHECK (pass|fail) (.+)$", output, re.M):
        if match.group(1) == "pass":
            passed += 1
            print(f"PASS {name}: {match.group(2)}")
        else:
            failed += 1
            print(f"FAIL {name}: {match.group(2)}")

    # Every check that the harness counted must have its own line
    expected = int(summary.group(1))
    if passed + failed != expected or expected == 0:
        print(f"FAIL {name}: {passed + failed} results for {expected} checks")
        failed += 1

    cycles = re.search(r"^MBIST cycles (\d+)$", output, re.M)
    taken = cycles.group(1) if cycles else "no"
    print(f"{name}: memory test done after {taken} cycles, simulation {seconds:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
