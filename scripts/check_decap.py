#!/usr/bin/env python3
"""Decap share of the free row space on a placed DEF.

usage: check_decap.py DEF LEF...

Free row space is the row area less the area of the standard cells without
fill and decap. Decap cells (sg13g2_decap_*) must fill at least 50% of it.
"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from lefdef import LayoutError, read_def, read_lef  # noqa: E402

DECAP = "sg13g2_decap_"
SHARE_PCT = 50.0


def fail(message):
    print(f"check_decap: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        sys.exit(1)
    try:
        macros, sites = read_lef(sys.argv[2:])
        layout = read_def(sys.argv[1])
    except LayoutError as error:
        fail(str(error))

    row_area = 0.0
    for row in layout["rows"]:
        if row["site"] not in sites:
            fail(f"no LEF site {row['site']}")
        width, height = sites[row["site"]]
        row_area += row["count"] * max(row["step"], width) * height
    if row_area == 0.0:
        fail("no rows")

    cell_area = decap_area = fill_area = 0.0
    decaps = 0
    for component in layout["components"]:
        macro = macros.get(component["master"])
        if macro is None:
            fail(f"no LEF macro {component['master']} for {component['name']}")
        if not macro["class"].startswith("CORE"):
            continue
        if component["status"] == "UNPLACED":
            fail(f"{component['name']} is not placed")
        area = macro["size"][0] * macro["size"][1]
        if macro["name"].startswith(DECAP):
            decap_area += area
            decaps += 1
        elif "SPACER" in macro["class"]:
            fill_area += area
        else:
            cell_area += area

    free = row_area - cell_area
    if free <= 0.0:
        fail(f"cells cover {cell_area:.0f} um2 of {row_area:.0f} um2 of rows")
    share = 100.0 * decap_area / free
    print(f"check_decap: rows {row_area:.0f} um2, cells {cell_area:.0f} um2, free {free:.0f} um2 "
          f"({100.0 * free / row_area:.1f}% of rows)")
    print(f"check_decap: {decaps} decap cells, {decap_area:.0f} um2, {share:.1f}% of the free space "
          f"(at least {SHARE_PCT:g}%), fill {fill_area:.0f} um2")
    if share < SHARE_PCT:
        fail(f"decap share {share:.1f}% below {SHARE_PCT:g}%")
    print("check_decap: PASS")


if __name__ == "__main__":
    main()
