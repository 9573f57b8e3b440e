"""Layers on which two GDS files of a die differ, run in KLayout's batch mode.

Each layer of the top cell and everything below it is compared as merged
geometry (XOR), so that a shape split into two or a cell placed anew with
the same outline counts as no change. The layers are listed with the area
that differs, and the run fails if any layer outside the -rd allowed list
(number/datatype, comma-separated) differs.
"""

import sys
import time

import pya

STARTED = time.time()


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        print(f"mask_diff: FAIL missing -rd {name}=...", flush=True)
        sys.exit(1)
    return value


def main():
    top_name = setting("top")
    layouts = []
    for path in (setting("before"), setting("after")):
        layout = pya.Layout()
        layout.read(path)
        if layout.cell(top_name) is None:
            print(f"mask_diff: FAIL no cell {top_name} in {path}", flush=True)
            sys.exit(1)
        layouts.append(layout)
    store = pya.DeepShapeStore()
    layers = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    allowed = {tuple(int(part) for part in item.split("/")) for item in setting("allowed", "").split(",") if item}
    failed = []
    for layer in sorted(layers):
        regions = []
        for layout in layouts:
            index = layout.find_layer(*layer)
            top = layout.cell(top_name)
            regions.append(pya.Region() if index is None else pya.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * layouts[0].dbu ** 2
        state = "differs" if not difference.is_empty() else "same"
        print(f"mask_diff: layer {layer[0]}/{layer[1]} {state}"
              + (f", {difference.count()} polygons, {area:.2f} um2" if state == "differs" else ""), flush=True)
        if state == "differs" and layer not in allowed:
            failed.append(layer)
    print(f"mask_diff: {time.time() - STARTED:.0f} s", flush=True)
    if failed:
        print(f"mask_diff: FAIL layers outside the change differ: {' '.join(f'{a}/{b}' for a, b in failed)}",
              flush=True)
        sys.exit(1)
    print("mask_diff: PASS", flush=True)


main()
