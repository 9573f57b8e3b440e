module rlp_engine_address (
  input  logic [8:0] index,
  input  logic [8:0] low_mask,
  input  logic [8:0] span,
  output logic [7:0] word_low,
  output logic [7:0] word_high
);

  logic [8:1] operand_low;

  // a zero is put in at the span bit, bits under it stay in place and bits over it move up;
  // bit 0 of an operand only selects the bank, so it is not formed here
  always_comb begin
    for (int i = 1; i < 9; i++) begin
      if (low_mask[i]) begin
        operand_low[i] = index[i];
      end else begin
        operand_low[i] = !span[i] & index[i-1];
      end
    end
    word_low = operand_low[8:1];
    word_high = operand_low[8:1] | span[8:1];
  end

endmodule
