module rlp_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n
);

  logic release_first;
  logic release_second;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      release_first <= 1'b0;
      release_second <= 1'b0;
    end else begin
      release_first <= 1'b1;
      release_second <= release_first;
    end
  end

  // Scan test takes the pad reset alone. A kit mux keeps synthesis from adding
  // a consensus term (pad reset AND second flop), through which the raw reset
  // would reach every flop of the domain in functional mode as well.
  (* keep *)
  sg13g2_mux2_1 u_bypass (
    .A0 (release_second),
    .A1 (rst_n_async),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
