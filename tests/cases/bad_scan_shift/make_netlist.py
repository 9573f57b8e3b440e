"""Writes small scan netlists of kit cells with the chip's scan ports and a
tied-off spare flop: good.v with chains of 5, 5, 4 and 5 flops and a lockup
latch in chain 1, cut.v with chain 2 cut after its second flop, and
unbalanced.v with chains of 5, 5, 3 and 5 flops."""

import sys

PORTS = "clk, rst_n, scan_en, test_mode, spi_cs_n, scan_in, scan_out"


def netlist(lengths, cut=None):
    lines = [f"module scan_case ({PORTS});",
             "  input clk, rst_n, scan_en, test_mode, spi_cs_n;",
             "  input [3:0] scan_in;",
             "  output [3:0] scan_out;",
             "  wire low;",
             "  sg13g2_tielo u_tie (.L_LO(low));",
             "  sg13g2_sdfrbp_1 spare_0_flop (.CLK(low), .RESET_B(low), .D(low), .SCD(low), .SCE(low), "
             ".Q(), .Q_N());"]
    for chain, length in enumerate(lengths):
        previous = f"scan_in[{chain}]"
        for index in range(length):
            name = f"c{chain}_f{index}"
            lines.append(f"  wire {name}_q, {name}_qn;")
            scan_data = "low" if (chain, index) == cut else previous
            lines.append(f"  sg13g2_sdfrbp_1 u_{name} (.CLK(clk), .RESET_B(rst_n), .D({name}_qn), "
                         f".SCD({scan_data}), .SCE(scan_en), .Q({name}_q), .Q_N({name}_qn));")
            previous = f"{name}_q"
            # lockup latch between two halves of chain 1, open while clk is low
            if chain == 1 and index == 2:
                lines.append("  wire c1_lockup_q;")
                lines.append("  sg13g2_dllrq_1 u_c1_lockup (.GATE_N(clk), .RESET_B(rst_n), "
                             f".D({previous}), .Q(c1_lockup_q));")
                previous = "c1_lockup_q"
        lines.append(f"  sg13g2_buf_1 u_out_{chain} (.A({previous}), .X(scan_out[{chain}]));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


out = sys.argv[1]
for name, lengths, cut in (("good", (5, 5, 4, 5), None), ("cut", (5, 5, 4, 5), (2, 2)),
                           ("unbalanced", (5, 5, 3, 5), None)):
    with open(f"{out}/{name}.v", "w") as handle:
        handle.write(netlist(lengths, cut))
