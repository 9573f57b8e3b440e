#!/usr/bin/env python3
"""Bad input for the pad map comparison: a copy of a layout's DEF with one
pad cell moved along its side by one pad site (1 um, the width of the pad
row's site in the floorplan), its bond pad left in place.

usage: move_pad.py IN.def OUT.def INSTANCE

Exits 1 if the instance is not a placed component of the DEF, or is found
more than once.
"""

import re
import sys


def main():
    source, target, instance = sys.argv[1:]
    text = open(source, errors="replace").read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    escaped = re.escape(instance.replace("/", "\\/"))
    pattern = re.compile(r"^(\s*- " + escaped + r" \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) (\S+) ;)$", re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        print(f"move_pad: FAIL {instance} placed {len(found)} times in {source}")
        sys.exit(1)
    orientation = found[0][4]
    # pads on the south and north sides run along x, on the west and east along y
    along_x = orientation in ("N", "FN", "S", "FS")

    def moved(match):
        x, y = int(match.group(2)), int(match.group(3))
        if along_x:
            x += units
        else:
            y += units
        return f"{match.group(1)}{x} {y}{match.group(4)}"

    open(target, "w").write(pattern.sub(moved, text))
    print(f"move_pad: {instance} moved by 1 um along {'x' if along_x else 'y'} in {target}")


if __name__ == "__main__":
    main()
