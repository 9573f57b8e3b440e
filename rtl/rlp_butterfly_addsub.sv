module rlp_butterfly_addsub (
  input  logic [15:0] first,
  input  logic [15:0] second,
  input  logic        halve,
  output logic [15:0] sum,
  output logic [15:0] difference,
  output logic        clipped
);

  logic [17:0] first_wide;
  logic [17:0] second_wide;
  logic [17:0] sum_wide;
  logic [17:0] difference_wide;
  logic [17:0] sum_scaled;
  logic [17:0] difference_scaled;
  logic        sum_clipped;
  logic        difference_clipped;

  // rnd(v, 1) is (v + 1) >> 1, so the rounding bit enters as the carry
  always_comb begin
    first_wide = {{2{first[15]}}, first};
    second_wide = {{2{second[15]}}, second};
    sum_wide = first_wide + second_wide + {17'd0, halve};
    difference_wide = first_wide - second_wide + {17'd0, halve};
    sum_scaled = halve ? {sum_wide[17], sum_wide[17:1]} : sum_wide;
    difference_scaled = halve ? {difference_wide[17], difference_wide[17:1]} : difference_wide;
  end

  // sat16
  always_comb begin
    sum_clipped = (sum_scaled[17:15] != 3'b000) && (sum_scaled[17:15] != 3'b111);
    difference_clipped = (difference_scaled[17:15] != 3'b000) && (difference_scaled[17:15] != 3'b111);
    sum = sum_scaled[15:0];
    difference = difference_scaled[15:0];
    if (sum_clipped) begin
      sum = sum_scaled[17] ? 16'h8000 : 16'h7fff;
    end
    if (difference_clipped) begin
      difference = difference_scaled[17] ? 16'h8000 : 16'h7fff;
    end
    clipped = sum_clipped | difference_clipped;
  end

endmodule
