"""Writes a one-flop netlist (period_case.v) and two small benches with the
workload's figures, each with a design file naming it: kept.json, whose bench
takes its clk period from +period_ns, and ignored.json, whose bench keeps
8.474 ns whatever it is given."""

import json
import sys
from pathlib import Path

out = Path(sys.argv[1]).resolve()
out.mkdir(parents=True, exist_ok=True)

(out / "period_case.v").write_text("""module period_case (clk, d, q);
  input clk, d;
  output q;
  sg13g2_dfrbpq_1 u_flop (.CLK(clk), .D(d), .RESET_B(1'b1), .Q(q));
endmodule
""")

BENCH = """`timescale 1ns/1ps
module period_case_tb;
  real period_ns = 8.474;
  logic clk = 1'b0;
  logic d = 1'b0;
  wire q;

  period_case dut (.clk(clk), .d(d), .q(q));

  initial begin
{read}    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(negedge clk)
    d <= ~d;

  initial begin
    #1000;
    $display("FIGURE idle_start_ns 200");
    $display("FIGURE idle_end_ns 400");
    $display("FIGURE full_start_ns 500");
    $display("FIGURE full_end_ns 700");
    $display("BENCH PASS");
    $finish;
  end
endmodule
"""

for name, read in (("kept", '    void\'($value$plusargs("period_ns=%f", period_ns));\n'), ("ignored", "")):
    bench = out / f"{name}_tb.sv"
    bench.write_text(BENCH.format(read=read))
    design = {"bench": {"top": "period_case_tb", "files": [str(bench)], "plusargs": ["+test=workload"]}}
    (out / f"{name}.json").write_text(json.dumps(design, indent=2) + "\n")
