#!/usr/bin/env python3
"""The kit's DRC decks on the pad ring of a GDS, with the cuts inside the pads.

usage: check_pad_ring_drc.py GDS TOPCELL OUTDIR [--margin UM] [--mp N] [--deck DIR]
                             [--timeout S]

The sign-off's DRC reads no cut inside a pad cell, so a via of the layout that
falls on a pad's own cuts is not seen there. This check cuts the pad ring out
of the GDS and runs the kit's DRC runner (run_drc.py) on it, with its main
rules and its extra rules (sg13g2_maximal.drc), density left out, on two
cuts side by side:

- design.gds: the band from the die's edge to MARGIN (10 um) inside the
  corner cells' inner edges, with the kit's ring cells (pads, corners, I/O
  fillers, bond pads) as whole instances, and every other shape of the
  layout (the seal ring, the power grid, wires, vias and fill among them) cut
  to the band and flattened into the top cell;
- kit.gds: the same ring cells in the same places, and nothing else.

A marker of kit.gds is one that the kit's cells make by themselves where
they stand (such as Pad.fR where a bond pad meets its I/O cell): the same
marker in design.gds (the same rule, in the same cell, orientation and place
in that cell, or at the same place in the top cell) is listed and not
counted. A marker within 1 um of the
cut's inner edge comes from the cut and is listed, not counted; that edge
lies MARGIN outside the pads, where the sign-off's DRC reads the layout.
Every other marker of design.gds is a violation. Both runs must finish and
leave the same reports, the extra rules' among them, or the check fails.
Exit 0 only when there is no violation.

The runner ends with exit 1 whenever it finds a marker, so exit 1 counts as
a finished run when its log says that violations were found.
"""

import argparse
import glob
import os
import shutil
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

RING_CELLS = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")
CUT_EDGE_UM = 1.0


def fail(message):
    print(f"check_pad_ring_drc: FAIL {message}")
    sys.exit(1)


def is_ring_cell(name):
    return name.startswith(RING_CELLS)


def cut_ring(path, top_name, margin_um, out_dir):
    """Write design.gds and kit.gds; return the band's inner box in um."""
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {path}")
    dbu = layout.dbu
    die = top.bbox()
    centre = die.center()
    corners = [inst.bbox() for inst in top.each_inst() if inst.cell.name == "sg13g2_Corner"]
    if len(corners) != 4:
        fail(f"{len(corners)} sg13g2_Corner cells in {top_name}, not 4")
    margin = round(margin_um / dbu)
    inner = db.Box(max(b.right for b in corners if b.right < centre.x) + margin,
                   max(b.top for b in corners if b.top < centre.y) + margin,
                   min(b.left for b in corners if b.left > centre.x) - margin,
                   min(b.bottom for b in corners if b.bottom > centre.y) - margin)
    if inner.empty() or inner.width() <= 0 or inner.height() <= 0:
        fail("the corner cells leave no core between them")
    band = db.Region(die) - db.Region(inner)

    ring_instances = [inst for inst in top.each_inst() if is_ring_cell(inst.cell.name)]
    if not any(inst.cell.name.startswith("sg13g2_IOPad") for inst in ring_instances):
        fail(f"no pad cells in {top_name}")
    ring_cells = {inst.cell_index for inst in ring_instances}

    for name, with_layout in (("design", True), ("kit", False)):
        out = db.Layout()
        out.dbu = dbu
        out_top = out.create_cell(f"{top_name}_pad_ring")
        # the ring cells, whole, with their own hierarchy
        for inst in ring_instances:
            target = out.cell(inst.cell.name)
            if target is None:
                target = out.create_cell(inst.cell.name)
                target.copy_tree(inst.cell)
            array = inst.cell_inst.dup()
            array.cell_index = target.cell_index()
            out_top.insert(array)
        if with_layout:
            # the rest of the layout inside the band, flat
            sides = (db.Box(die.left, die.bottom, die.right, inner.bottom),
                     db.Box(die.left, inner.top, die.right, die.top),
                     db.Box(die.left, inner.bottom, inner.left, inner.top),
                     db.Box(inner.right, inner.bottom, die.right, inner.top))
            for layer in layout.layer_indexes():
                region = db.Region()
                for side in sides:
                    shapes = top.begin_shapes_rec_overlapping(layer, side)
                    shapes.unselect_cells(list(ring_cells))
                    region += db.Region(shapes)
                region &= band
                if not region.is_empty():
                    out_top.shapes(out.layer(layout.get_info(layer))).insert(region)
        out.write(os.path.join(out_dir, f"{name}.gds"))
    return inner.to_dtype(dbu)


def run_decks(deck_dir, out_dir, top_name, mp, timeout):
    """The kit's runner on design.gds and kit.gds, side by side; their reports and tables."""
    runs = {}
    for name in ("design", "kit"):
        run_dir = os.path.join(out_dir, f"drc_{name}")
        shutil.rmtree(run_dir, ignore_errors=True)
        command = [sys.executable, os.path.join(deck_dir, "run_drc.py"),
                   f"--path={os.path.join(out_dir, name)}.gds", f"--topcell={top_name}_pad_ring",
                   f"--run_dir={run_dir}", f"--mp={mp}", "--no_density"]
        log = os.path.join(out_dir, f"drc_{name}.log")
        print(f"check_pad_ring_drc: {' '.join(command)}")
        handle = open(log, "w")
        runs[name] = (subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT), handle, run_dir, log)
    results = {}
    for name, (process, handle, run_dir, log) in runs.items():
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            for other, _, _, _ in runs.values():
                other.kill()
            fail(f"the kit's DRC on {name}.gds did not end in {timeout} s (log {log})")
        handle.close()
        # the runner ends with exit 1 when it finds markers, the kit's cells'
        # own among them; any other end, or one without its closing lines,
        # is a failed run
        with open(log, errors="replace") as handle:
            text = handle.read()
        if "Total DRC Run time" not in text:
            fail(f"the kit's DRC on {name}.gds did not finish (exit {status}, log {log})")
        if status not in (0, 1) or (status == 1 and "Violations were detected in the layout" not in text):
            fail(f"the kit's DRC on {name}.gds ended with exit {status} (log {log})")
        if "generated an exception" in text or "Traceback" in text:
            fail(f"a rule table of the kit's DRC on {name}.gds failed (log {log})")
        # the runner merges the reports of its runs into one, and leaves a
        # log of each run: every run must have ended
        prefix = f"{name}_{top_name}_pad_ring_"
        reports = glob.glob(os.path.join(run_dir, f"{prefix}full.lyrdb"))
        if len(reports) != 1:
            fail(f"the kit's DRC on {name}.gds left no merged report ({prefix}full.lyrdb)")
        tables = set()
        for table_log in glob.glob(os.path.join(run_dir, f"{prefix}*.log")):
            table = os.path.basename(table_log)[len(prefix):-len(".log")]
            with open(table_log, errors="replace") as handle:
                ended = [line for line in handle if "completed in" in line and (
                    f"for tables '{table}'" in line or "maximum ruleSet" in line)]
            if not ended:
                fail(f"the {table} run of the kit's DRC on {name}.gds did not end (log {table_log})")
            tables.add(table)
        if "sg13g2_maximal" not in tables:
            fail(f"the kit's DRC on {name}.gds did not run its extra rules (sg13g2_maximal.drc)")
        if len(tables) < 2:
            fail(f"the kit's DRC on {name}.gds ran no main rule table")
        results[name] = (reports, tables)
    return results


def markers(reports):
    """Every marker as (category, context) -> [count, example place in um].

    The report keeps a marker in the cell where the deck found it, with one
    example placement of that cell. A marker in the top cell is keyed by its
    box; one in a cell below by the cell's name (without the deck's variant
    suffix), the orientation of its example placement and the box in the
    cell, so that the same marker of a cell compares equal between runs
    whichever placement each run gives as its example.
    """
    found = {}
    for report in reports:
        database = rdb.ReportDatabase("")
        try:
            database.load(report)
        except Exception as error:
            fail(f"cannot read {report}: {error}")
        for item in database.each_item():
            category = database.category_by_id(item.category_id()).name()
            cell = database.cell_by_id(item.cell_id())
            trans = example_placement(database, cell)
            if trans is None:
                fail(f"{report}: a {category} marker in cell {cell.name()} with no way to the top")
            values = list(item.each_value())
            if not values:
                fail(f"{report}: a {category} marker without a shape")
            for value in values:
                box = value_box(value)
                if box is None:
                    fail(f"{report}: a {category} marker of a kind that the check does not read: {value.to_s()}")
                local = tuple(round(x, 3) for x in (box.left, box.bottom, box.right, box.top))
                placed = box.transformed(trans)
                place = tuple(round(x, 3) for x in (placed.left, placed.bottom, placed.right, placed.top))
                if any(True for _ in cell.each_reference()):
                    context = (cell.name().split("$")[0], trans.rot(), trans.is_mirror(), local)
                else:
                    context = ("", 0, False, place)
                entry = found.setdefault((category, context), [0, place])
                entry[0] += 1
    return found


def example_placement(database, cell, depth=0):
    """The transformation of a cell's example placement into the top cell."""
    if depth > 50:
        return None
    references = list(cell.each_reference())
    if not references:
        return db.DCplxTrans()
    parent = database.cell_by_id(references[0].parent_cell_id)
    above = example_placement(database, parent, depth + 1)
    return None if above is None else above * references[0].trans


def value_box(value):
    for test, get in (("is_box", "box"), ("is_polygon", "polygon"), ("is_edge_pair", "edge_pair"),
                      ("is_edge", "edge"), ("is_path", "path")):
        if getattr(value, test)():
            return getattr(value, get)().bbox()
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("--margin", type=float, default=10.0)
    parser.add_argument("--mp", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--deck", default=os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"),
                                                      "ihp-sg13g2/libs.tech/klayout/tech/drc"))
    args = parser.parse_args()
    if not os.path.isfile(os.path.join(args.deck, "run_drc.py")):
        fail(f"no run_drc.py in {args.deck}")
    os.makedirs(args.out, exist_ok=True)

    inner = cut_ring(args.gds, args.top, args.margin, args.out)
    print(f"check_pad_ring_drc: band from the die's edge to ({inner.left:.3f}, {inner.bottom:.3f}) - "
          f"({inner.right:.3f}, {inner.top:.3f}) um")
    results = run_decks(args.deck, args.out, args.top, args.mp, args.timeout)
    design_reports, design_tables = results["design"]
    kit_reports, kit_tables = results["kit"]
    if design_tables != kit_tables:
        fail(f"the runs left different reports: {sorted(design_tables ^ kit_tables)}")
    print(f"check_pad_ring_drc: {len(design_tables)} deck runs ended on each cut, the extra rules among them")

    judge(inner, design_reports, kit_reports)


def judge(inner, design_reports, kit_reports):
    """Print each rule's markers; exit 1 on any counted one."""
    design = markers(design_reports)
    kit = markers(kit_reports)

    def at_cut(box):
        near_line = any(abs(edge - line) <= CUT_EDGE_UM for edge, line in (
            (box[2], inner.left), (box[3], inner.bottom), (box[0], inner.right), (box[1], inner.top)))
        return near_line and box[0] <= inner.right + CUT_EDGE_UM and box[2] >= inner.left - CUT_EDGE_UM \
            and box[1] <= inner.top + CUT_EDGE_UM and box[3] >= inner.bottom - CUT_EDGE_UM

    summary = {}
    for (category, context), (count, place) in sorted(design.items()):
        if (category, context) in kit:
            kind = "kit"
        elif at_cut(place):
            kind = "cut"
        else:
            kind = "counted"
        entry = summary.setdefault(category, {"kit": 0, "cut": 0, "counted": 0, "places": []})
        entry[kind] += count
        if kind == "counted" and len(entry["places"]) < 3:
            where = f" in {context[0]}" if context[0] else ""
            entry["places"].append(f"({(place[0] + place[2]) / 2:.3f}, {(place[1] + place[3]) / 2:.3f}){where}")
    violations = 0
    for category, entry in sorted(summary.items()):
        places = f" at {'; '.join(entry['places'])}" if entry["places"] else ""
        print(f"check_pad_ring_drc: {category}: {entry['counted']} counted, {entry['kit']} the kit's cells' own, "
              f"{entry['cut']} at the cut{places}")
        violations += entry["counted"]
    if violations:
        fail(f"{violations} markers in the pad ring (places in um; a marker in a cell below the top is shown "
             f"at one placement of that cell)")
    print("check_pad_ring_drc: PASS no marker in the pad ring but the kit's cells' own and the cut's")


if __name__ == "__main__":
    main()
