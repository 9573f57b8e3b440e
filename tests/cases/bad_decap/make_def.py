"""Writes good.def and bad.def: 100 rows of kit cells at 40% of the row area,
with decap in 60% (good) or 45% (bad) of the free space and fill in the rest."""

import sys

ROWS = 100
SITES = 1000
ROW_AREA = ROWS * SITES * 0.48 * 3.78


def write(path, decap_share):
    components = []
    cells = int(0.4 * ROW_AREA / (18.24 * 3.78))
    for index in range(cells):
        components.append((f"flop_{index}", "sg13g2_sdfrbp_1"))
    free = ROW_AREA - cells * 18.24 * 3.78
    decaps = int(decap_share * free / (3.36 * 3.78)) + 1
    components += [(f"decap_{index}", "sg13g2_decap_8") for index in range(decaps)]
    fills = int((free - decaps * 3.36 * 3.78) / (0.96 * 3.78))
    components += [(f"fill_{index}", "sg13g2_fill_2") for index in range(fills)]
    with open(path, "w") as out:
        out.write("VERSION 5.8 ;\nDESIGN decap_case ;\nUNITS DISTANCE MICRONS 2000 ;\n")
        for row in range(ROWS):
            out.write(f"ROW ROW_{row} CoreSite 0 {row * 7560} N DO {SITES} BY 1 STEP 960 0 ;\n")
        out.write(f"COMPONENTS {len(components)} ;\n")
        for index, (name, master) in enumerate(components):
            # positions only need to lie in the rows: legality is not this check's
            out.write(f"    - {name} {master} + PLACED ( {index % 900 * 960} {index % ROWS * 7560} ) N ;\n")
        out.write("END COMPONENTS\nEND DESIGN\n")


out = sys.argv[1]
write(f"{out}/good.def", 0.60)
write(f"{out}/bad.def", 0.45)
