"""Writes foreign.spef, a copy of a SPEF file in which the first ten names of the
name map are changed to names that the layout does not have, as a SPEF of
another layout would name them."""

import sys
from pathlib import Path

changed = 0
in_map = False
with open(sys.argv[1], errors="replace") as source, open(Path(sys.argv[2]) / "foreign.spef", "w") as target:
    for line in source:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and " " in line and changed < 10:
            index, name = line.rstrip("\n").split(" ", 1)
            line = f"{index} {name}_elsewhere\n"
            changed += 1
        target.write(line)
if changed < 10:
    sys.exit(f"make_spef: only {changed} names found in the name map of {sys.argv[1]}")
