"""Writes a gated shift register of kit cells (power_case.v, power_case.sdc)
and three activity files of 1,000 clk cycles: full.vcd with the gate open and
random data, idle.vcd with the gate closed, and busy.vcd, an idle window in
which the gate was left open with the data still moving."""

import random
import sys

FLOPS = 48
CYCLES = 1000

out = sys.argv[1]
lines = ["module power_case (clk, enable, d, q);",
         "  input clk, enable, d;",
         "  output q;",
         "  wire clk_root, clk_gated, low;"]

# pins of each instance, for the netlist and for the scopes of the activity files
instances = {"u_low": ("sg13g2_tielo", {"L_LO": "low"}),
             "u_root": ("sg13g2_buf_2", {"A": "clk", "X": "clk_root"}),
             "u_gate": ("sg13g2_slgcp_1", {"CLK": "clk_root", "GATE": "enable", "SCE": "low", "GCLK": "clk_gated"})}
previous = "d"
for index in range(FLOPS):
    instances[f"u_flop_{index}"] = ("sg13g2_dfrbpq_1", {"CLK": "clk_gated", "D": previous, "RESET_B": "enable",
                                                         "Q": f"stage_{index}"})
    previous = f"stage_{index}"
instances["u_out"] = ("sg13g2_buf_1", {"A": previous, "X": "q"})
lines += [f"  wire stage_{index};" for index in range(FLOPS)]
for name, (cell, pins) in instances.items():
    lines.append(f"  {cell} {name} (" + ", ".join(f".{pin}({net})" for pin, net in pins.items()) + ");")
lines.append("endmodule")
with open(f"{out}/power_case.v", "w") as handle:
    handle.write("\n".join(lines) + "\n")
with open(f"{out}/power_case.sdc", "w") as handle:
    handle.write("create_clock -name clk -period 10 [get_ports clk]\nset_propagated_clock [all_clocks]\n")


def vcd(path, gate_open, moving):
    generator = random.Random(3)
    names = ["clk", "clk_root", "clk_gated", "enable", "d", "q"] + [f"stage_{index}" for index in range(FLOPS)]
    codes = {name: f"s{index}" for index, name in enumerate(names)}
    state = {name: 0 for name in names}
    state["enable"] = 1 if gate_open else 0
    with open(path, "w") as handle:
        handle.write("$timescale 1ns $end\n$scope module tb $end\n$scope module dut $end\n")
        for name in names:
            handle.write(f"$var wire 1 {codes[name]} {name} $end\n")
        for instance, (_, pins) in instances.items():
            handle.write(f"$scope module {instance} $end\n")
            for pin, net in pins.items():
                handle.write(f"$var wire 1 {codes.get(net, 'lo')} {pin} $end\n")
            handle.write("$upscope $end\n")
        handle.write("$var wire 1 lo low $end\n")
        handle.write("$upscope $end\n$upscope $end\n$enddefinitions $end\n#0\n$dumpvars\n0lo\n")
        handle.write("".join(f"{value}{codes[name]}\n" for name, value in state.items()) + "$end\n")
        for cycle in range(CYCLES):
            # rising edge: the register shifts, the gated clock follows the gate
            changes = {"clk": 1, "clk_root": 1, "clk_gated": 1 if gate_open else 0}
            if gate_open:
                chain = [state["d"]] + [state[f"stage_{index}"] for index in range(FLOPS - 1)]
                changes.update({f"stage_{index}": chain[index] for index in range(FLOPS)})
                changes["q"] = chain[-1]
            handle.write(f"#{cycle * 10}\n")
            for name, value in changes.items():
                if state[name] != value:
                    state[name] = value
                    handle.write(f"{value}{codes[name]}\n")
            handle.write(f"#{cycle * 10 + 5}\n0{codes['clk']}\n0{codes['clk_root']}\n")
            state["clk"] = state["clk_root"] = 0
            if state["clk_gated"]:
                state["clk_gated"] = 0
                handle.write(f"0{codes['clk_gated']}\n")
            if moving:
                state["d"] = generator.randint(0, 1)
                handle.write(f"{state['d']}{codes['d']}\n")
        handle.write(f"#{CYCLES * 10}\n")


vcd(f"{out}/full.vcd", True, True)
vcd(f"{out}/idle.vcd", False, False)
vcd(f"{out}/busy.vcd", True, True)
