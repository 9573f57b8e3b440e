#!/usr/bin/env python3
"""TopMetal2 wide-line spacing on a GDS.

usage: check_tm2_spacing.py GDS TOPCELL

Two TopMetal2 shapes (134/0) of which at least one is wider than 5 um, and
which run side by side for more than 50 um, must be at least 5 um apart.
Every violation is printed with its coordinates in um, and any violation
gives exit 1.
"""

import sys

import klayout.db as db

LAYER = (134, 0)
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0


def fail(message):
    print(f"check_tm2_spacing: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(1)
    path, top_name = sys.argv[1:]

    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {path}")
    layer = layout.find_layer(*LAYER)
    if layer is None:
        fail(f"no layer {LAYER[0]}/{LAYER[1]} in {path}")

    dbu = layout.dbu
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        fail(f"no TopMetal2 shapes under {top_name}")

    # parts wider than 5 um survive shrinking by half that width; a line of
    # exactly 5 um vanishes, as the rule asks for wider only
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    pairs = metal.space_check(round(SPACE_UM / dbu), False, db.Region.Euclidian, None,
                              round(RUN_UM / dbu) + 1, None)

    # keep the pairs that have an edge on a wide part
    wide_edges = wide.edges()
    violations = []
    for pair in pairs.each():
        first, second = pair.first, pair.second
        if (db.Edges([first]) & wide_edges).is_empty() and (db.Edges([second]) & wide_edges).is_empty():
            continue
        violations.append((pair.distance() * dbu, first, second))
    violations.sort(key=lambda item: (item[1].p1.x, item[1].p1.y))

    def point(edge_point):
        return f"({edge_point.x * dbu:.3f}, {edge_point.y * dbu:.3f})"

    for distance, first, second in violations:
        run = min(first.length(), second.length()) * dbu
        print(f"violation: space {distance:.3f} um, edges {point(first.p1)}-{point(first.p2)}"
              f" and {point(second.p1)}-{point(second.p2)}, edge length {run:.1f} um")

    print(f"check_tm2_spacing: {metal.count()} TopMetal2 shapes, {wide.count()} parts wider than "
          f"{WIDE_UM:g} um, {len(violations)} violations of {SPACE_UM:g} um over a run of "
          f"more than {RUN_UM:g} um")
    if violations:
        fail(f"{len(violations)} violations")
    print("check_tm2_spacing: PASS")


if __name__ == "__main__":
    main()
