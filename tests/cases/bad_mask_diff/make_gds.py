"""Two small layouts for the mask comparison's self-test, run in KLayout's
batch mode with -rd out=FOLDER.

after.gds differs from before.gds on Metal2 (a wire moved) and on Metal5
(a wire added). A Metal3 wire is split into two abutting boxes, which is no
change of the mask.
"""

import os

import pya


def write(path, boxes):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    for (number, datatype), box in boxes:
        top.shapes(layout.layer(number, datatype)).insert(pya.Box(*box))
    layout.write(path)


out = globals().get("out")
if not out:
    raise SystemExit("make_gds: missing -rd out=...")
os.makedirs(out, exist_ok=True)
common = [((8, 0), (0, 0, 10000, 160)), ((30, 0), (0, 2000, 20000, 2200))]
write(os.path.join(out, "before.gds"), common[:1] + [((30, 0), (0, 2000, 20000, 2200)),
                                                    ((10, 0), (1000, 0, 1200, 5000))])
write(os.path.join(out, "after.gds"), common[:1] + [((30, 0), (0, 2000, 8000, 2200)),
                                                   ((30, 0), (8000, 2000, 20000, 2200)),
                                                   ((10, 0), (1480, 0, 1680, 5000)),
                                                   ((67, 0), (0, 4000, 20000, 4400))])
print("make_gds: wrote before.gds and after.gds")
