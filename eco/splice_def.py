#!/usr/bin/env python3
"""Final DEF of a metal-only change: the start DEF with the changed nets
taken from the routed scratch DEF.

usage: splice_def.py START_DEF ROUTED_DEF CHANGED_NETS OUT_DEF

Every line of the start DEF outside the changed nets is copied unchanged.
A changed net that the start DEF lacks is added at the end of NETS.
"""

import re
import sys


def fail(message):
    print(f"splice_def: FAIL {message}")
    sys.exit(1)


def net_blocks(lines):
    """Net name to its lines, and the index range of the NETS section."""
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    except StopIteration:
        fail("no NETS section")
    blocks, order, name = {}, [], None
    for index in range(start + 1, end):
        match = re.match(r"\s*- (\S+)", lines[index])
        if match:
            name = match.group(1)
            blocks[name] = []
            order.append(name)
        if name is None:
            fail(f"line {index + 1} lies outside any net")
        blocks[name].append(lines[index])
    return blocks, order, start, end


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        sys.exit(1)
    start_path, routed_path, changed_path, out_path = sys.argv[1:]
    with open(start_path) as handle:
        start_lines = handle.read().splitlines(keepends=True)
    with open(routed_path) as handle:
        routed_lines = handle.read().splitlines(keepends=True)
    with open(changed_path) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    if not changed:
        fail(f"no nets in {changed_path}")

    start_blocks, order, first, last = net_blocks(start_lines)
    routed_blocks, _, _, _ = net_blocks(routed_lines)
    missing = [name for name in changed if name not in routed_blocks]
    if missing:
        fail(f"{len(missing)} changed nets not in {routed_path}: {' '.join(missing[:5])}")
    for name in changed:
        if not any("ROUTED" in line for line in routed_blocks[name]):
            fail(f"net {name} has no wires in {routed_path}")

    added = [name for name in changed if name not in start_blocks]
    body = []
    for name in order:
        body.extend(routed_blocks[name] if name in changed else start_blocks[name])
    for name in added:
        body.extend(routed_blocks[name])
    header = f"NETS {len(order) + len(added)} ;\n"
    with open(out_path, "w") as handle:
        handle.writelines(start_lines[:first] + [header] + body + start_lines[last:])
    print(f"splice_def: {len(changed) - len(added)} nets replaced, {len(added)} added, "
          f"{len(order) + len(added)} nets in {out_path}")


main()
