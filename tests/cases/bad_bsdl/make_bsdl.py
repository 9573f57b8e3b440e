"""Writes two wrong copies of a BSDL file: swapped_inputs.bsdl, with the ports
of the first two neighbouring input cells swapped, and swapped_outputs.bsdl,
the same for the first two neighbouring two-state output cells."""

import re
import sys
from pathlib import Path

CELL = re.compile(r'"(\d+) \((\w+), ([\w()]+), (\w+),')

text = Path(sys.argv[1]).read_text()
out = Path(sys.argv[2])
cells = [(match.start(3), match.end(3), match.group(3), match.group(4)) for match in CELL.finditer(text)]
for name, function in (("swapped_inputs", "input"), ("swapped_outputs", "output2")):
    pair = next((first, second) for first, second in zip(cells, cells[1:])
                if first[3] == function and second[3] == function)
    (start, end, port, _), (other_start, other_end, other_port, _) = pair
    swapped = text[:start] + other_port + text[end:other_start] + port + text[other_end:]
    (out / f"{name}.bsdl").write_text(swapped)
    print(f"{name}.bsdl: {port} and {other_port} swapped")
