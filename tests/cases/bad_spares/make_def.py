"""Writes good.def, with spare groups on a 200 um grid over a 600 um block of
kit cells, and three bad ones: far.def with the groups in one corner,
large.def with four times the spare area, and untied.def with one group's
tie net left out. Three more hold spare cells given to an ECO: good_eco.def
with one mux given, eco_far.def with the grid 35 um west and the flops of the
east groups given, and eco_floating.def with a given mux whose A1 has no
driver and whose S is on no net."""

import sys

ROWS = 160
SITES = 1250
PITCH = 7.0


def group(index, x, y, taken=()):
    # spare group: two gates, a mux and a scan flop, inputs on a tie cell
    cells = [("tielo", "sg13g2_tielo", 0.0), ("nand2", "sg13g2_nand2_1", 1.92),
             ("nor2", "sg13g2_nor2_1", 3.84), ("mux2", "sg13g2_mux2_1", 5.76),
             ("flop", "sg13g2_sdfrbp_1", 10.56)]
    components = [(f"spare_{index}_{name}", master, x + offset, y) for name, master, offset in cells]
    pins = [("nand2", "A"), ("nand2", "B"), ("nor2", "A"), ("nor2", "B"), ("mux2", "A0"),
            ("mux2", "A1"), ("mux2", "S"), ("flop", "CLK"), ("flop", "D"), ("flop", "RESET_B"),
            ("flop", "SCD"), ("flop", "SCE")]
    net = f"spare_{index}_low ( spare_{index}_tielo L_LO ) " + " ".join(
        f"( spare_{index}_{name} {pin} )" for name, pin in pins if (name, pin) not in taken)
    return components, [net]


def write(path, origins, untied=None, eco=None):
    # eco maps a group to the spare pins it takes off the tie net and the nets it adds
    eco = eco or {}
    components, nets = [], []
    for row in range(int(ROWS * 3.78 / PITCH)):
        for column in range(int(SITES * 0.48 / PITCH)):
            components.append((f"cell_{row}_{column}", "sg13g2_nand2_1", column * PITCH, row * PITCH))
    for index, (x, y) in enumerate(origins):
        taken, more_nets = eco.get(index, ((), []))
        group_components, group_nets = group(index, x, y, taken)
        components += group_components
        if index != untied:
            nets += group_nets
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


def mux_eco(index, row, column, floating=False):
    # mux with A1 from a cell output and S from a port, X to a cell input
    data = f"eco_data_{index} ( spare_{index}_mux2 A1 ) " + (
        f"( cell_{row}_{column + 2} B )" if floating else f"( cell_{row}_{column} Y )")
    nets = [data, f"eco_out_{index} ( spare_{index}_mux2 X ) ( cell_{row + 1}_{column} A )"]
    if not floating:
        nets.append(f"eco_select_{index} ( PIN test_mode ) ( spare_{index}_mux2 S )")
    return (("mux2", "A1"), ("mux2", "S")), nets


def flop_eco(index, row, column):
    # flop with D from a cell output and Q to a cell input, the rest still tied
    return (("flop", "D"),), [f"eco_d_{index} ( cell_{row}_{column} Y ) ( spare_{index}_flop D )",
                              f"eco_q_{index} ( spare_{index}_flop Q ) ( cell_{row}_{column + 1} A )"]


out = sys.argv[1]
grid = [(100 + 200 * i, 100 + 200 * j) for i in range(3) for j in range(3)]
write(f"{out}/far.def", [(20 * i, 20 * j) for i in range(3) for j in range(3)])
write(f"{out}/large.def", grid + [(x + 30 * k, y) for x, y in grid for k in range(1, 4)])
write(f"{out}/good.def", grid)
write(f"{out}/untied.def", grid, untied=4)
write(f"{out}/good_eco.def", grid, eco={4: mux_eco(4, 42, 42)})
write(f"{out}/eco_far.def", [(x - 35, y) for x, y in grid],
      eco={6: flop_eco(6, 10, 70), 7: flop_eco(7, 40, 70), 8: flop_eco(8, 70, 70)})
write(f"{out}/eco_floating.def", grid, eco={4: mux_eco(4, 42, 42, floating=True)})
