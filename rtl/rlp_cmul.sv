module rlp_cmul (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] data,
  input  logic [31:0] coefficient,
  input  logic        conjugate,
  input  logic        valid_second,
  output logic [31:0] product,
  output logic        clipped
);

  logic signed [15:0] data_real;
  logic signed [15:0] data_imag;
  logic signed [7:0]  coefficient_real_high;
  logic signed [8:0]  coefficient_real_low;
  logic signed [7:0]  coefficient_imag_high;
  logic signed [8:0]  coefficient_imag_low;
  logic signed [23:0] real_real_high_next;
  logic signed [23:0] real_real_low_next;
  logic signed [23:0] imag_imag_high_next;
  logic signed [23:0] imag_imag_low_next;
  logic signed [23:0] real_imag_high_next;
  logic signed [23:0] real_imag_low_next;
  logic signed [23:0] imag_real_high_next;
  logic signed [23:0] imag_real_low_next;

  logic [23:0] real_real_high;
  logic [23:0] real_real_low;
  logic [23:0] imag_imag_high;
  logic [23:0] imag_imag_low;
  logic [23:0] real_imag_high;
  logic [23:0] real_imag_low;
  logic [23:0] imag_real_high;
  logic [23:0] imag_real_low;
  logic        conjugate_second;

  logic        negate_real;
  logic        negate_imag;
  logic [33:0] real_sum;
  logic [33:0] imag_sum;
  logic [15:0] real_result;
  logic [15:0] imag_result;
  logic        real_clipped;
  logic        imag_clipped;

  // first stage: each 16 x 16 product split into two 16 x 8 partial products
  always_comb begin
    data_real = data[31:16];
    data_imag = data[15:0];
    coefficient_real_high = coefficient[31:24];
    coefficient_real_low = {1'b0, coefficient[23:16]};
    coefficient_imag_high = coefficient[15:8];
    coefficient_imag_low = {1'b0, coefficient[7:0]};
    real_real_high_next = data_real * coefficient_real_high;
    real_real_low_next = data_real * coefficient_real_low;
    imag_imag_high_next = data_imag * coefficient_imag_high;
    imag_imag_low_next = data_imag * coefficient_imag_low;
    real_imag_high_next = data_real * coefficient_imag_high;
    real_imag_low_next = data_real * coefficient_imag_low;
    imag_real_high_next = data_imag * coefficient_real_high;
    imag_real_low_next = data_imag * coefficient_real_low;
  end

  // the low partial products fit 24 bits, since the low coefficient byte is at most 255
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_real_high <= '0;
      real_real_low <= '0;
      imag_imag_high <= '0;
      imag_imag_low <= '0;
      real_imag_high <= '0;
      real_imag_low <= '0;
      imag_real_high <= '0;
      imag_real_low <= '0;
      conjugate_second <= 1'b0;
    end else begin
      real_real_high <= real_real_high_next;
      real_real_low <= real_real_low_next;
      imag_imag_high <= imag_imag_high_next;
      imag_imag_low <= imag_imag_low_next;
      real_imag_high <= real_imag_high_next;
      real_imag_low <= real_imag_low_next;
      imag_real_high <= imag_real_high_next;
      imag_real_low <= imag_real_low_next;
      conjugate_second <= conjugate;
    end
  end

  // second stage: M is (rr - ii, ri + ir), Mc is (rr + ii, ir - ri)
  // a negated term is inverted and its two carries enter as the constant 2
  always_comb begin
    negate_real = !conjugate_second;
    negate_imag = conjugate_second;
    real_sum = {{2{real_real_high[23]}}, real_real_high, 8'd0}
             + {{10{real_real_low[23]}}, real_real_low}
             + ({{2{imag_imag_high[23]}}, imag_imag_high, 8'd0} ^ {34{negate_real}})
             + ({{10{imag_imag_low[23]}}, imag_imag_low} ^ {34{negate_real}})
             + {32'd0, negate_real, 1'b0}
             + 34'd16384;
    imag_sum = ({{2{real_imag_high[23]}}, real_imag_high, 8'd0} ^ {34{negate_imag}})
             + ({{10{real_imag_low[23]}}, real_imag_low} ^ {34{negate_imag}})
             + {{2{imag_real_high[23]}}, imag_real_high, 8'd0}
             + {{10{imag_real_low[23]}}, imag_real_low}
             + {32'd0, negate_imag, 1'b0}
             + 34'd16384;
  end

  // rnd(v, 15) and sat16
  always_comb begin
    real_clipped = (real_sum[33:30] != 4'b0000) && (real_sum[33:30] != 4'b1111);
    imag_clipped = (imag_sum[33:30] != 4'b0000) && (imag_sum[33:30] != 4'b1111);
    real_result = real_sum[30:15];
    imag_result = imag_sum[30:15];
    if (real_clipped) begin
      real_result = real_sum[33] ? 16'h8000 : 16'h7fff;
    end
    if (imag_clipped) begin
      imag_result = imag_sum[33] ? 16'h8000 : 16'h7fff;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      clipped <= 1'b0;
    end else begin
      product <= {real_result, imag_result};
      clipped <= valid_second & (real_clipped | imag_clipped);
    end
  end

endmodule
