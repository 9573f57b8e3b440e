"""Writes good.def, with spare groups on a 200 um grid over a 600 um block of
kit cells, and three bad ones: far.def with the groups in one corner,
large.def with four times the spare area, and untied.def with one group's
tie net left out."""

import sys

ROWS = 160
SITES = 1250
PITCH = 7.0


def group(index, x, y):
    # spare group: two gates, a mux and a scan flop, inputs on a tie cell
    cells = [("tielo", "sg13g2_tielo", 0.0), ("nand2", "sg13g2_nand2_1", 1.92),
             ("nor2", "sg13g2_nor2_1", 3.84), ("mux2", "sg13g2_mux2_1", 5.76),
             ("flop", "sg13g2_sdfrbp_1", 10.56)]
    components = [(f"spare_{index}_{name}", master, x + offset, y) for name, master, offset in cells]
    pins = [("nand2", "A"), ("nand2", "B"), ("nor2", "A"), ("nor2", "B"), ("mux2", "A0"),
            ("mux2", "A1"), ("mux2", "S"), ("flop", "CLK"), ("flop", "D"), ("flop", "RESET_B"),
            ("flop", "SCD"), ("flop", "SCE")]
    net = f"spare_{index}_low ( spare_{index}_tielo L_LO ) " + " ".join(
        f"( spare_{index}_{name} {pin} )" for name, pin in pins)
    return components, [net]


def write(path, origins, untied=None):
    components, nets = [], []
    for row in range(int(ROWS * 3.78 / PITCH)):
        for column in range(int(SITES * 0.48 / PITCH)):
            components.append((f"cell_{row}_{column}", "sg13g2_nand2_1", column * PITCH, row * PITCH))
    for index, (x, y) in enumerate(origins):
        more_components, more_nets = group(index, x, y)
        components += more_components
        if index != untied:
            nets += more_nets
    with open(path, "w") as out:
        out.write("VERSION 5.8 ;\nDESIGN spare_case ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        out.write(f"DIEAREA ( 0 0 ) ( {SITES * 480} {ROWS * 3780} ) ;\n")
        for row in range(ROWS):
            out.write(f"ROW ROW_{row} CoreSite 0 {row * 3780} {'N' if row % 2 else 'FS'} DO {SITES} BY 1 STEP 480 0 ;\n")
        out.write(f"COMPONENTS {len(components)} ;\n")
        for name, master, x, y in components:
            out.write(f"    - {name} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;\n")
        out.write(f"END COMPONENTS\nNETS {len(nets)} ;\n")
        for net in nets:
            out.write(f"    - {net} + USE SIGNAL ;\n")
        out.write("END NETS\nEND DESIGN\n")


out = sys.argv[1]
grid = [(100 + 200 * i, 100 + 200 * j) for i in range(3) for j in range(3)]
write(f"{out}/far.def", [(20 * i, 20 * j) for i in range(3) for j in range(3)])
write(f"{out}/large.def", grid + [(x + 30 * k, y) for x, y in grid for k in range(1, 4)])
write(f"{out}/good.def", grid)
write(f"{out}/untied.def", grid, untied=4)
