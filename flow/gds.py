"""GDS of the chip from the final DEF, run in KLayout's batch mode.

step=merge streams the DEF with the kit's cell, pad and SRAM layouts.
step=fill takes that GDS with the kit's seal ring added, flattens the seal
ring into the top cell and adds Activ, GatPoly and metal fill inside it.
"""

import os
import sys
import time

import pya

STARTED = time.time()


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"missing -rd {name}=...")
    return value


def fail(message):
    print(f"gds: FAIL {message}", flush=True)
    sys.exit(1)


def log(message):
    print(f"gds: {time.time() - STARTED:6.1f} s  {message}", flush=True)


def views():
    """LEF and GDS files, the flow platform's where it has them, as the
    layout stages read them; the paths are absolute, so the stream does not
    depend on the DEF's folder."""
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(platform, "lef", name) for name in
            ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    gds = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
           os.path.join(kit, "sg13g2_io", "gds", "sg13g2_io.gds"),
           os.path.join(platform, "gds", "bondpad_70x70.gds")]
    for size in setting("sram_sizes").split(","):
        name = f"RM_IHPSG13_1P_{size}_c2_bm_bist"
        lef = os.path.join(platform, "lef", name + ".lef")
        if not os.path.exists(lef):
            lef = os.path.join(kit, "sg13g2_sram", "lef", name + ".lef")
        lefs.append(lef)
        gds.append(os.path.join(kit, "sg13g2_sram", "gds", name + ".gds"))
    missing = [path for path in lefs + gds if not os.path.exists(path)]
    if missing:
        fail(f"missing views: {' '.join(missing)}")
    return platform, lefs, gds


def merge():
    platform, lefs, gds = views()
    technology = pya.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(platform, "sg13g2.map")
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(setting("def_file"), options)
    top_name = setting("top")
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in the DEF")
    log(f"read {setting('def_file')}")

    # cells from their own layouts in place of the LEF abstracts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds:
        layout.read(path)
        log(f"merged {path}")

    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top_name).copy_tree(top)
    # the SRAM layouts hold empty placeholder cells of their own, so only
    # the cells that the DEF places are checked
    placed = result.cell(top_name)
    empty = [result.cell(index).name for index in placed.each_child_cell()
             if result.cell(index).is_empty() and not result.cell(index).name.startswith("VIA_")]
    if empty:
        fail(f"no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")
    result.write(setting("out_file"))
    log(f"wrote {setting('out_file')}")


# fill shapes on datatype 22, with the kit's sizes, pitches and distances
ACTIV, GATPOLY, CONT, PSD, NWELL, TRANS = (1, 0), (5, 0), (6, 0), (14, 0), (31, 0), (26, 0)
METALS = [(8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5")]
TOP_METALS = [(126, "TopMetal1"), (134, "TopMetal2")]
SEAL = (39, 0)
SEAL_OUTLINE = (39, 4)
DIE = (189, 4)
FILLER = 22
NO_FILL = 23
SLIT = 24
NO_METAL_FILL = (160, 0)
TILE_UM = 40.0
# manufacturing grid, in database units of 1 nm; distances below keep one
# grid step over the rule, for the snap of the fill onto it
GRID_DBU = 5
METAL_FILL = [(4.0, 2.0), (2.0, 1.0), (1.0, 0.6)]


def region(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return pya.Region()
    return pya.Region(cell.begin_shapes_rec(index))


def fill_pattern(layout, name, layer, width, height):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(*layer)).insert(pya.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu)))
    return cell


def fill(layout, top, area, patterns):
    """Fill area with the first pattern, then what is left with the next."""
    dbu = layout.dbu
    placed = 0
    for cell, width, height, space in patterns:
        if area.is_empty():
            break
        box = pya.Box(0, 0, round((width + space) / dbu), round((height + space) / dbu))
        before = top.child_instances()
        left = pya.Region()
        top.fill_region(area, cell.cell_index(), box, None, left, pya.Vector(), None)
        placed += top.child_instances() - before
        area = left
        # fill_region places each polygon's pattern freely: onto the grid
        for instance in list(top.each_inst()):
            if instance.cell_index == cell.cell_index():
                grid = GRID_DBU
                shift = instance.trans.disp
                instance.trans = pya.Trans(instance.trans.rot, instance.trans.is_mirror(),
                                           round(shift.x / grid) * grid, round(shift.y / grid) * grid)
    return placed


def finish():
    layout = pya.Layout()
    layout.read(setting("in_file"))
    top = layout.cell(setting("top"))
    if top is None:
        fail(f"no cell {setting('top')} in {setting('in_file')}")
    dbu = layout.dbu
    um = lambda value: round(value / dbu)

    # the seal ring's cells flattened into the top cell
    for instance in list(top.each_inst()):
        if "sealring" in instance.cell.name.lower():
            instance.flatten()
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    seal = region(layout, top, SEAL)
    if seal.is_empty():
        fail("no seal ring (EdgeSeal) in the top cell")
    die = region(layout, top, DIE).bbox()
    outline = region(layout, top, SEAL_OUTLINE).bbox()
    if die.empty() or outline != die:
        fail(f"seal ring outline {outline} is not the die {die}")
    inside = seal.merged().holes()
    log(f"seal ring inner area {inside.area() * dbu * dbu / 1e6:.3f} mm2")

    # every placed cell, macro and pad, with the vias left out
    outlines = pya.Region()
    for instance in top.each_inst():
        if not instance.cell.name.startswith("VIA_"):
            outlines.insert(instance.bbox())
    outlines.merge()

    # Activ and GatPoly: outside every cell, as the cells hold the devices
    # and wells, with the largest distance that the fill rules give. Free
    # area is shared between the two in a checkerboard, because Activ fill
    # alone left GatPoly under its global minimum.
    # device layers drawn in the top cell itself, the seal ring's among them
    devices = pya.Region()
    for layer in (ACTIV, GATPOLY, CONT, NWELL, PSD):
        index = layout.find_layer(*layer)
        if index is not None:
            devices.insert(top.shapes(index))
    free = inside - outlines.sized(um(1.5)) - region(layout, top, TRANS).sized(um(1.1))
    free -= devices.sized(um(1.105))
    tile = um(TILE_UM)
    board = pya.Region()
    box = free.bbox()
    for column in range(box.left // tile, box.right // tile + 1):
        for row in range(box.bottom // tile, box.top // tile + 1):
            if (column + row) % 2 == 0:
                board.insert(pya.Box(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile))
    board.merge()
    activ_cell = fill_pattern(layout, "ACTIV_FILL", (ACTIV[0], FILLER), 3.4, 3.4)
    count = fill(layout, top, free & board, [(activ_cell, 3.4, 3.4, 1.6)])
    log(f"Activ fill: {count} arrays")
    gatpoly_area = free - region(layout, top, (ACTIV[0], FILLER)).sized(um(1.105))
    gatpoly_cell = fill_pattern(layout, "GATPOLY_FILL", (GATPOLY[0], FILLER), 5.0, 1.4)
    count = fill(layout, top, gatpoly_area, [(gatpoly_cell, 5.0, 1.4, 0.8)])
    log(f"GatPoly fill: {count} arrays")

    # Metal1 to Metal5: 0.42 um from the layer's metal, 1 um from devices
    trans = region(layout, top, TRANS).sized(um(1.0))
    no_metal = region(layout, top, NO_METAL_FILL)
    for number, name in METALS:
        metal = region(layout, top, (number, 0))
        area = inside - metal.sized(um(0.425)) - trans - no_metal
        area -= region(layout, top, (number, NO_FILL)) + region(layout, top, (number, SLIT))
        # squares of three sizes, so that the gaps between routes get some
        patterns = [(fill_pattern(layout, f"{name.upper()}_FILL_{size:g}", (number, FILLER), size, size),
                     size, size, space) for size, space in METAL_FILL]
        count = fill(layout, top, area, patterns)
        log(f"{name} fill: {count} arrays")

    # TopMetal1 and TopMetal2: 3 um from the layer's metal, and TopMetal2
    # fill 5 um from it, which keeps it clear of the wide ring and mesh lines
    for (number, name), distance in zip(TOP_METALS, (3.005, 5.005)):
        metal = region(layout, top, (number, 0))
        area = inside - metal.sized(um(distance)) - region(layout, top, TRANS).sized(um(4.9)) - no_metal
        area -= region(layout, top, (number, NO_FILL)) + region(layout, top, (number, SLIT))
        pattern = fill_pattern(layout, f"{name.upper()}_FILL", (number, FILLER), 5.0, 10.0)
        count = fill(layout, top, area, [(pattern, 5.0, 10.0, 3.05)])
        log(f"{name} fill: {count} arrays")

    layout.write(setting("out_file"))
    log(f"wrote {setting('out_file')}")


STEPS = {"merge": merge, "fill": finish}
step = setting("step")
if step not in STEPS:
    fail(f"unknown step {step}")
STEPS[step]()
