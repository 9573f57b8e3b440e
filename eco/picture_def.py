#!/usr/bin/env python3
"""DEF of the changed nets alone, for a picture of a metal-only change.

usage: picture_def.py DEF NETS OUT_DEF

Writes DEF with its special nets and every net but those listed in NETS
left out, and prints the box around their wires in microns, with 20 um of
margin, as "x0 y0 x1 y1".
"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(1)
    with open(sys.argv[1]) as handle:
        text = handle.read()
    with open(sys.argv[2]) as handle:
        names = {line.strip() for line in handle if line.strip()}
    unit = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    special = re.search(r"^SPECIALNETS \d+ ;.*?^END SPECIALNETS\n", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not special or not nets:
        sys.exit("picture_def: no SPECIALNETS or NETS section")
    blocks = re.split(r"(?m)^(?=\s*- )", nets.group(1))
    kept = [block for block in blocks if block.strip() and block.split()[1] in names]
    if len(kept) != len(names):
        sys.exit(f"picture_def: {len(kept)} of {len(names)} nets found")
    xs, ys = [], []
    for block in kept:
        routes = block[block.find("+ ROUTED"):]
        for x, y in re.findall(r"(?<!RECT )\( (-?\d+|\*) (-?\d+|\*)", routes):
            if x != "*":
                xs.append(int(x))
            if y != "*":
                ys.append(int(y))
    body = text[:special.start()] + text[special.end():nets.start()]
    body += f"NETS {len(kept)} ;\n" + "".join(kept) + "END NETS\n" + text[nets.end():]
    with open(sys.argv[3], "w") as handle:
        handle.write(body)
    margin = 20.0
    print(f"{min(xs) / unit - margin:.1f} {min(ys) / unit - margin:.1f} "
          f"{max(xs) / unit + margin:.1f} {max(ys) / unit + margin:.1f}")


main()
