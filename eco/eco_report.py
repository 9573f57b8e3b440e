#!/usr/bin/env python3
"""ECO report of the release 1.5 change, from the change's own records and
its final DEF.

usage: eco_report.py BUILD_DIR > REPORT

Each added cell is listed with its kind, its place and the logic that it
joins: the module of the first cells of release 1.4 that its output reaches
through other added cells (the unit whose registers it feeds).
"""

import collections
import re
import sys


def read_def(path):
    text = open(path).read()
    cells = {}
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"\n\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", components):
        cells[match.group(1).replace("\\", "")] = match.group(2)
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    drives = collections.defaultdict(set)
    for block in nets.split("\n    - ")[1:]:
        pins = re.findall(r"\( (\S+) (\S+) \)", block.split("+", 1)[0])
        insts = [inst.replace("\\", "") for inst, _ in pins if inst != "PIN"]
        for inst in insts:
            drives[inst].update(other for other in insts if other != inst)
    return cells, drives


def module(name):
    match = re.match(r"^(u_core/[^/]+|u_[^/]+)/", name)
    return match.group(1) if match else ""


def main():
    build = sys.argv[1]
    cells, neighbours = read_def(f"{build}/final/cinnabar.def")
    added = [line.split() for line in open(f"{build}/added_cells.txt")]
    added_names = {row[0].replace("\\", "") for row in added}

    def joins(name):
        seen = {name}
        frontier = [name]
        found = collections.Counter()
        while frontier and not found:
            step = []
            for cell in frontier:
                for other in neighbours.get(cell, ()):
                    if other in seen:
                        continue
                    seen.add(other)
                    if other in added_names:
                        step.append(other)
                    elif module(other):
                        found[module(other)] += 1
            frontier = step
        return found.most_common(1)[0][0] if found else "(pads and top level)"

    print("Release 1.5 functional change: ECO report")
    print()
    for line in open(f"{build}/functional.rpt"):
        print(line.rstrip())
    print()
    print("cells added: name, kind, place (um), logic joined")
    by_module = collections.Counter()
    for row in added:
        name = row[0].replace("\\", "")
        target = module(name) or joins(name)
        by_module[target] += 1
        print(f"  {name} {row[1]} ({row[2]}, {row[3]}) {target}")
    print()
    print("cells added by the logic they join: "
          + ", ".join(f"{name} {count}" for name, count in by_module.most_common()))
    print()
    print("decap and fill cells removed and placed")
    for line in open(f"{build}/gone_cells.txt"):
        print("  " + line.rstrip())
    print()
    print("nets routed or rewired, with their wire per layer (um)")
    for line in open(f"{build}/routed_nets.txt"):
        print("  " + line.rstrip())


main()
