#!/usr/bin/env python3
"""Cells of a DEF by name: master and location."""
import re


def components(path):
    cells = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            found = re.match(r"\s*- (\S+) (\S+).*?(PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found:
                name = found.group(1).replace("\\", "")
                cells[name] = (found.group(2), int(found.group(4)), int(found.group(5)), found.group(6))
    return cells
