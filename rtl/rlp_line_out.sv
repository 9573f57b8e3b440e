module rlp_line_out (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic [1:0] slot,
  input  logic [7:0] byte_data,
  input  logic       byte_valid,
  input  logic       byte_start,
  output logic       line_clk,
  output logic [7:0] line_data,
  output logic       line_valid,
  output logic       line_start
);

  logic phase;
  logic output_clk;

  // slot counter for the line memory arbitration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // line_clk is high in slots 1 and 2, phase one period later in slots 2 and 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_clk <= 1'b0;
      phase <= 1'b0;
    end else begin
      line_clk <= ~phase;
      phase <= line_clk;
    end
  end

  // scan shifts the output registers on clk
  rlp_clock_mux u_output_clock_mux (
    .clk_functional (phase),
    .clk_test       (clk),
    .select_test    (test_mode),
    .clk_out        (output_clk)
  );

  // output registers
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_data <= 8'd0;
      line_valid <= 1'b0;
      line_start <= 1'b0;
    end else begin
      line_data <= byte_data;
      line_valid <= byte_valid;
      line_start <= byte_start;
    end
  end

endmodule
