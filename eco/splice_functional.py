#!/usr/bin/env python3
"""Final DEF of a functional change: the start DEF with the cells that the
change adds and removes, and the changed nets, taken from the routed
scratch DEF.

usage: splice_functional.py START_DEF ROUTED_DEF CHANGED_NETS OUT_DEF

Every other line of the start DEF is copied unchanged. Added cells and nets
go at the end of their sections.
"""

import re
import sys


def fail(message):
    print(f"splice_functional: FAIL {message}")
    sys.exit(1)


def section(lines, name):
    try:
        start = next(i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line))
        end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    except StopIteration:
        fail(f"no {name} section")
    blocks, order, key = {}, [], None
    for index in range(start + 1, end):
        match = re.match(r"\s*- (\S+)", lines[index])
        if match:
            key = match.group(1)
            blocks[key] = []
            order.append(key)
        if key is None:
            fail(f"line {index + 1} lies outside any {name} entry")
        blocks[key].append(lines[index])
    return blocks, order, start, end


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        sys.exit(1)
    start_path, routed_path, changed_path, out_path = sys.argv[1:]
    start_lines = open(start_path).read().splitlines(keepends=True)
    routed_lines = open(routed_path).read().splitlines(keepends=True)
    changed = [line.strip() for line in open(changed_path) if line.strip()]
    if not changed:
        fail(f"no nets in {changed_path}")

    start_cells, cell_order, cells_first, cells_last = section(start_lines, "COMPONENTS")
    routed_cells, routed_order, _, _ = section(routed_lines, "COMPONENTS")
    removed = [name for name in cell_order if name not in routed_cells]
    added = [name for name in routed_order if name not in start_cells]
    # cells that the scratch session took out and put back lose their SOURCE
    same = lambda lines: [line.replace(" + SOURCE DIST", "") for line in lines]
    moved = [name for name in cell_order if name in routed_cells and same(routed_cells[name]) != same(start_cells[name])]
    if moved:
        fail(f"{len(moved)} cells differ between the DEFs: {' '.join(moved[:5])}")
    cells = [line for name in cell_order if name in routed_cells for line in start_cells[name]]
    cells += [line for name in added for line in routed_cells[name]]

    start_nets, net_order, nets_first, nets_last = section(start_lines, "NETS")
    routed_nets, _, _, _ = section(routed_lines, "NETS")
    missing = [name for name in changed if name not in routed_nets]
    if missing:
        fail(f"{len(missing)} changed nets not in {routed_path}: {' '.join(missing[:5])}")
    for name in changed:
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", "".join(routed_nets[name]).split("+")[0]))
        if pins >= 2 and not any("ROUTED" in line for line in routed_nets[name]):
            fail(f"net {name} has {pins} pins and no wires in {routed_path}")
    new_nets = [name for name in changed if name not in start_nets]
    nets = []
    for name in net_order:
        nets.extend(routed_nets[name] if name in changed else start_nets[name])
    for name in new_nets:
        nets.extend(routed_nets[name])

    out = (start_lines[:cells_first] + [f"COMPONENTS {len(cell_order) - len(removed) + len(added)} ;\n"] + cells
           + start_lines[cells_last:nets_first] + [f"NETS {len(net_order) + len(new_nets)} ;\n"] + nets
           + start_lines[nets_last:])
    open(out_path, "w").writelines(out)
    print(f"splice_functional: {len(added)} cells added, {len(removed)} removed, "
          f"{len(changed) - len(new_nets)} nets replaced, {len(new_nets)} added")


main()
