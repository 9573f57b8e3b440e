"""Writes bare.spef, a copy of a SPEF file in which every escaped hierarchy
divider is bare, so that its flat names are taken for hierarchical ones."""

import sys
from pathlib import Path

with open(sys.argv[1], errors="replace") as source, open(Path(sys.argv[2]) / "bare.spef", "w") as target:
    for line in source:
        target.write(line.replace("\\/", "/"))
