"""Writes a small clock tree of kit cells (clk port, buffer, clock mux, clock
gate, 16 flops) as slew_case.v, and slew_case.sdc with a 0.5 ns limit on
clock paths. Its parasitics are heavy.spef, with 1.5 pF on the gated clock
net, and light.spef, with 20 fF."""

import sys

FLOPS = 16

out = sys.argv[1]
lines = ["module slew_case (clk, test_clk, test_mode, enable, d, q);",
         "  input clk, test_clk, test_mode, enable, d;",
         f"  output [{FLOPS - 1}:0] q;",
         "  wire clk_root, clk_muxed, clk_gated;",
         "  sg13g2_buf_1 u_root (.A(clk), .X(clk_root));",
         "  sg13g2_mux2_1 u_mux (.A0(clk_root), .A1(test_clk), .S(test_mode), .X(clk_muxed));",
         "  sg13g2_slgcp_1 u_gate (.CLK(clk_muxed), .GATE(enable), .SCE(test_mode), .GCLK(clk_gated));"]
for index in range(FLOPS):
    lines.append(f"  sg13g2_dfrbpq_1 u_flop_{index} (.CLK(clk_gated), .D(d), .RESET_B(enable), .Q(q[{index}]));")
lines.append("endmodule")
with open(f"{out}/slew_case.v", "w") as handle:
    handle.write("\n".join(lines) + "\n")

connections = ["*I u_gate:GCLK O"] + [f"*I u_flop_{index}:CLK I" for index in range(FLOPS)]
resistors = [f"{index + 1} u_gate:GCLK u_flop_{index}:CLK 20" for index in range(FLOPS)]
header = ('*SPEF "IEEE 1481-1998"\n*DESIGN "slew_case"\n*DATE "0"\n*VENDOR "none"\n'
          '*PROGRAM "make_case.py"\n*VERSION "1"\n*DESIGN_FLOW "NONE"\n*DIVIDER /\n'
          '*DELIMITER :\n*BUS_DELIMITER [ ]\n*T_UNIT 1 NS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n'
          '*L_UNIT 1 HENRY\n\n*PORTS\nclk I\n\n')
root = ('*D_NET clk 5\n*CONN\n*P clk I\n*I u_root:A I\n*CAP\n1 clk 5\n*RES\n1 clk u_root:A 1\n*END\n\n'
        '*D_NET clk_root 5\n*CONN\n*I u_root:X O\n*I u_mux:A0 I\n*CAP\n1 u_root:X 5\n'
        '*RES\n1 u_root:X u_mux:A0 1\n*END\n\n'
        '*D_NET clk_muxed 5\n*CONN\n*I u_mux:X O\n*I u_gate:CLK I\n*CAP\n1 u_mux:X 5\n'
        '*RES\n1 u_mux:X u_gate:CLK 1\n*END\n\n')
for name, load in (("heavy", 1500), ("light", 20)):
    with open(f"{out}/{name}.spef", "w") as handle:
        handle.write(header + root + f"*D_NET clk_gated {load}\n*CONN\n" + "\n".join(connections)
                     + f"\n*CAP\n1 u_gate:GCLK {load}\n*RES\n" + "\n".join(resistors) + "\n*END\n")

with open(f"{out}/slew_case.sdc", "w") as handle:
    handle.write("create_clock -name clk -period 10 [get_ports clk]\n"
                 "set_case_analysis 0 [get_ports test_mode]\n"
                 "set_propagated_clock [all_clocks]\n"
                 "# limit on clock paths only\n"
                 "set_max_transition -clock_path 0.5 [get_clocks clk]\n")
