"""GDS of a functional change, run in KLayout's batch mode.

The release GDS (seal ring and fill included) takes the differences between
the release's merged GDS and the change's merged GDS, shape by shape and
instance by instance (vias, and the standard cells that the change adds and
removes) in the top cell. Metal fill is then redone only on the metal layers
that the change touches, and there only within a halo of the changed shapes
and cells; the fill of every other layer and area, and every other cell,
stay. The fill elements that reach into the halo are taken out, and its
free area is filled again with the release fill's sizes set closer than the
release fill, at the kit's fill space. Base-layer fill lies outside the rows
and is kept as it is.
"""

import sys
import time
from collections import Counter

import pya

STARTED = time.time()

# metal layers with their fill cells, and the fill rules of the release
METALS = {8: "METAL1", 10: "METAL2", 30: "METAL3", 50: "METAL4", 67: "METAL5"}
FILLER = 22
NO_FILL = 23
SLIT = 24
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
SEAL = (39, 0)
# the release fill's sizes; in the halo they are set closer, at the kit's
# fill space of 0.42 um plus a margin for the grid snap, since the change's
# wires leave less room there. With the release fill's spaces Metal2 fell
# under its 25% floor in an 800 um window: 24.77% with the whole halo
# refilled, 24.83% with only the elements within 1 um of a changed shape.
METAL_FILL = [(4.0, 0.45), (2.0, 0.45), (1.0, 0.45)]
METAL_DISTANCE_UM = 0.425
TRANS_DISTANCE_UM = 1.0
GRID_DBU = 5
HALO_UM = 10.0
# fill elements that come this near a changed shape give way: the whole
# halo, which the closer fill then covers more densely (25.61% in that
# window, against 25.09% when only the elements within 1 um give way)
FILL_CLEARANCE_UM = HALO_UM


def setting(name):
    value = globals().get(name)
    if value is None:
        fail(f"missing -rd {name}=...")
    return value


def fail(message):
    print(f"gds_patch: FAIL {message}", flush=True)
    sys.exit(1)


def log(message):
    print(f"gds_patch: {time.time() - STARTED:6.1f} s  {message}", flush=True)


def read(path, top_name):
    layout = pya.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {path}")
    return layout, top


def top_shapes(layout, top):
    """Layer (number, datatype) to a count of the top cell's own shapes."""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        counted = Counter(str(shape) for shape in top.shapes(index).each())
        if counted:
            shapes[(info.layer, info.datatype)] = counted
    return shapes


def top_instances(top):
    return Counter((instance.cell.name, str(instance.cell_inst.trans), instance.cell_inst.size())
                   for instance in top.each_inst())


def region(layout, cell, layer, within=None):
    """Shapes of a layer in a cell and below it, or only those that touch
    the region within."""
    index = layout.find_layer(*layer)
    if index is None:
        return pya.Region()
    if within is None:
        return pya.Region(cell.begin_shapes_rec(index))
    return pya.Region(pya.RecursiveShapeIterator(layout, cell, index, within, True))


def main():
    top_name = setting("top")
    release, release_top = read(setting("release_gds"), top_name)
    base, base_top = read(setting("release_merged"), top_name)
    change, change_top = read(setting("change_merged"), top_name)
    dbu = release.dbu
    um = lambda value: round(value / dbu)
    log("read the release GDS and both merged GDS")

    # differences of the two merged layouts in the top cell
    base_shapes = top_shapes(base, base_top)
    change_shapes = top_shapes(change, change_top)
    removed, added = {}, {}
    for layer in set(base_shapes) | set(change_shapes):
        before = base_shapes.get(layer, Counter())
        after = change_shapes.get(layer, Counter())
        if before - after:
            removed[layer] = before - after
        if after - before:
            added[layer] = after - before
    base_vias = top_instances(base_top)
    change_vias = top_instances(change_top)
    removed_vias = base_vias - change_vias
    added_vias = change_vias - base_vias
    for name, _, _ in list(removed_vias) + list(added_vias):
        if not name.startswith("VIA_") and not name.startswith("sg13g2_"):
            fail(f"a cell other than a via or a standard cell differs ({name})")
    log(f"standard cells: {sum(n for (name, _, _), n in removed_vias.items() if name.startswith('sg13g2_'))} removed, "
        f"{sum(n for (name, _, _), n in added_vias.items() if name.startswith('sg13g2_'))} added")

    # touched area of each layer: changed shapes and changed vias' contents
    touched = {}

    def touch(layer, shape_region):
        touched.setdefault(layer, pya.Region())
        touched[layer] += shape_region

    for shapes_by_layer, layout, cell in ((removed, base, base_top), (added, change, change_top)):
        for layer, shapes in shapes_by_layer.items():
            index = layout.find_layer(*layer)
            touch(layer, pya.Region([shape.polygon for shape in cell.shapes(index).each()
                                     if str(shape) in shapes]))
    for vias, layout, cell in ((removed_vias, base, base_top), (added_vias, change, change_top)):
        for instance in cell.each_inst():
            key = (instance.cell.name, str(instance.cell_inst.trans), instance.cell_inst.size())
            if key not in vias:
                continue
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                inside = pya.Region(instance.cell.begin_shapes_rec(index)).transformed(instance.cell_inst.trans)
                if not inside.is_empty():
                    touch((info.layer, info.datatype), inside)
    for layer in sorted(touched):
        log(f"layer {layer[0]}/{layer[1]}: {sum(removed.get(layer, Counter()).values())} shapes removed, "
            f"{sum(added.get(layer, Counter()).values())} added")
    log(f"instances: {sum(removed_vias.values())} removed, {sum(added_vias.values())} added")

    # the release GDS takes the differences
    for layer, shapes in removed.items():
        index = release.find_layer(*layer)
        left = Counter(shapes)
        doomed = []
        for shape in release_top.shapes(index).each():
            text = str(shape)
            if left[text] > 0:
                left[text] -= 1
                doomed.append(shape)
        if +left:
            fail(f"{sum(left.values())} removed shapes of layer {layer} are not in the release GDS")
        for shape in doomed:
            release_top.shapes(index).erase(shape)
    for layer, shapes in added.items():
        index = release.layer(*layer)
        for shape in change_top.shapes(change.find_layer(*layer)).each():
            if shapes[str(shape)] > 0:
                shapes[str(shape)] -= 1
                release_top.shapes(index).insert(shape)
    left = Counter(removed_vias)
    doomed = []
    for instance in release_top.each_inst():
        key = (instance.cell.name, str(instance.cell_inst.trans), instance.cell_inst.size())
        if left[key] > 0:
            left[key] -= 1
            doomed.append(instance)
    if +left:
        fail(f"{sum(left.values())} removed instances are not in the release GDS")
    for instance in doomed:
        instance.delete()
    wanted = Counter(added_vias)
    for instance in change_top.each_inst():
        key = (instance.cell.name, str(instance.cell_inst.trans), instance.cell_inst.size())
        if wanted[key] <= 0:
            continue
        wanted[key] -= 1
        target = release.cell(instance.cell.name)
        if target is None:
            target = release.create_cell(instance.cell.name)
            target.copy_tree(instance.cell)
        array = instance.cell_inst.dup()
        array.cell_index = target.cell_index()
        release_top.insert(array)
    log("differences applied")

    # metal fill again on the touched metal layers, within the halo
    seal = region(release, release_top, SEAL)
    if seal.is_empty():
        fail("no seal ring in the release GDS")
    inside = seal.merged().holes()
    summary = []
    for number, name in METALS.items():
        if (number, 0) not in touched:
            continue
        window = touched[(number, 0)].sized(um(HALO_UM)).merged() & inside
        fill_cells = {release.cell(f"{name}_FILL_{size:g}").cell_index(): size for size, _ in METAL_FILL
                      if release.cell(f"{name}_FILL_{size:g}") is not None}
        if len(fill_cells) != len(METAL_FILL):
            fail(f"{name} fill cells missing in the release GDS")
        # fill arrays that reach into the window lose the elements there
        touching = {}
        for polygon in window.each():
            for instance in release_top.each_overlapping_inst(polygon.bbox()):
                if instance.cell_index in fill_cells:
                    touching[(instance.cell_index, str(instance.cell_inst))] = instance
        elements = {}
        for key, instance in touching.items():
            array = instance.cell_inst
            box = instance.cell.bbox()
            shifts = [array.trans.disp + array.a * column + array.b * row
                      for column in range(max(array.na, 1)) for row in range(max(array.nb, 1))] \
                if array.is_regular_array() else [array.trans.disp]
            elements[key] = [(shift, box.moved(shift)) for shift in shifts]
        # the fill elements that the changed shapes come near give way
        conflict = touched[(number, 0)].sized(um(FILL_CLEARANCE_UM)).merged()
        reached = pya.Region([moved for parts in elements.values() for _, moved in parts]).interacting(conflict)
        doomed = {str(polygon.bbox()) for polygon in reached.each()}
        dropped = 0
        for key, instance in touching.items():
            array = instance.cell_inst
            for shift, moved in elements[key]:
                if str(moved) in doomed:
                    dropped += 1
                else:
                    release_top.insert(pya.CellInstArray(instance.cell_index,
                                                         pya.Trans(array.trans.rot, array.trans.is_mirror(), shift)))
            instance.delete()
        near = window.sized(um(2 * TRANS_DISTANCE_UM))
        kept_fill = region(release, release_top, (number, FILLER), near)
        metal = region(release, release_top, (number, 0), near)
        area = window - metal.sized(um(METAL_DISTANCE_UM)) - kept_fill.sized(um(METAL_DISTANCE_UM))
        area -= region(release, release_top, TRANS, near).sized(um(TRANS_DISTANCE_UM))
        area -= region(release, release_top, NO_METAL_FILL, near) + region(release, release_top, (number, NO_FILL), near) \
            + region(release, release_top, (number, SLIT), near)

        # fill into a scratch cell, then onto the grid and into the top cell
        scratch = release.create_cell(f"{name}_ECO_SCRATCH")
        for size, space in METAL_FILL:
            if area.is_empty():
                break
            cell = release.cell(f"{name}_FILL_{size:g}")
            left_over = pya.Region()
            # the box that must lie in the free area holds the element and
            # the space on its right and top: elements of neighbouring free
            # polygons and of the next size then keep the space too (with
            # the element's own box alone, elements of two polygons that
            # meet at a corner came 0.415 um apart, under the kit's 0.42)
            scratch.fill_region(area, cell.cell_index(), pya.Box(0, 0, um(size + space), um(size + space)),
                                None, left_over, pya.Vector(), None)
            area = left_over
        placed = 0
        for instance in scratch.each_inst():
            shift = instance.trans.disp
            array = instance.cell_inst.dup()
            array.trans = pya.Trans(instance.trans.rot, instance.trans.is_mirror(),
                                    round(shift.x / GRID_DBU) * GRID_DBU, round(shift.y / GRID_DBU) * GRID_DBU)
            release_top.insert(array)
            placed += max(array.na, 1) * max(array.nb, 1) if array.is_regular_array() else 1
        scratch.delete()
        summary.append(f"{name.title()}: {dropped} fill cells removed, {placed} placed, "
                       f"window {window.area() * dbu * dbu:.0f} um2")
        log(summary[-1])
    release.write(setting("out_file"))
    log(f"wrote {setting('out_file')}")


main()
