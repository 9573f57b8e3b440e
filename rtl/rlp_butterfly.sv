module rlp_butterfly #(
  parameter int ENGINE_MULTIPLIERS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        inverse,
  input  logic        fused,
  input  logic        halve,
  input  logic [31:0] operand_low,
  input  logic [31:0] operand_high,
  input  logic [31:0] coefficient,
  input  logic [31:0] replica_low,
  input  logic        valid_pre,
  input  logic        second_pre,
  input  logic        valid_product,
  input  logic        valid_post,
  output logic [31:0] result_low,
  output logic [31:0] result_high,
  output logic        clipped
);

  logic [15:0] sum_real;
  logic [15:0] sum_imag;
  logic [15:0] difference_real;
  logic [15:0] difference_imag;
  logic        pre_real_clipped;
  logic        pre_imag_clipped;
  logic        select_sum;

  logic [31:0] multiplier_data;
  logic [31:0] multiplier_coefficient;
  logic [31:0] pass_multiply;
  logic [31:0] pass_product;
  logic [31:0] pass_post;
  logic        pre_clipped;
  logic [31:0] product;
  logic        product_clipped;
  logic [31:0] product_low;
  logic        product_low_clipped;

  logic [15:0] post_sum_real;
  logic [15:0] post_sum_imag;
  logic [15:0] post_difference_real;
  logic [15:0] post_difference_imag;
  logic        post_real_clipped;
  logic        post_imag_clipped;
  logic [31:0] forward_low;
  logic        post_clipped;

  // pre-add and subtract, forward stages
  rlp_butterfly_addsub u_pre_real (
    .first      (operand_low[31:16]),
    .second     (operand_high[31:16]),
    .halve      (halve),
    .sum        (sum_real),
    .difference (difference_real),
    .clipped    (pre_real_clipped)
  );

  rlp_butterfly_addsub u_pre_imag (
    .first      (operand_low[15:0]),
    .second     (operand_high[15:0]),
    .halve      (halve),
    .sum        (sum_imag),
    .difference (difference_imag),
    .clipped    (pre_imag_clipped)
  );

  // with one multiplier the fused stage sends each butterfly twice, the difference first
  assign select_sum = (ENGINE_MULTIPLIERS == 1) & fused & second_pre;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplier_data <= '0;
      multiplier_coefficient <= '0;
      pass_multiply <= '0;
      pre_clipped <= 1'b0;
    end else begin
      if (inverse) begin
        multiplier_data <= operand_high;
      end else if (select_sum) begin
        multiplier_data <= {sum_real, sum_imag};
      end else begin
        multiplier_data <= {difference_real, difference_imag};
      end
      multiplier_coefficient <= select_sum ? replica_low : coefficient;
      pass_multiply <= inverse ? operand_low : {sum_real, sum_imag};
      pre_clipped <= valid_pre & !second_pre & !inverse & (pre_real_clipped | pre_imag_clipped);
    end
  end

  // complex multiply, two stages
  rlp_cmul u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .data         (multiplier_data),
    .coefficient  (multiplier_coefficient),
    .conjugate    (inverse),
    .valid_second (valid_product),
    .product      (product),
    .clipped      (product_clipped)
  );

  // second multiplier, fused replica stage only
  if (ENGINE_MULTIPLIERS == 2) begin : g_second_multiplier
    logic [31:0] low_data;
    logic [31:0] low_coefficient;
    logic        second_clk;

    // fused stays high until the stage has drained, so the clip flag is clear before the gate closes
    rlp_clock_gate u_cg_second (
      .clk         (clk),
      .enable      (fused),
      .test_enable (test_mode),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge second_clk or negedge rst_n) begin
      if (!rst_n) begin
        low_data <= '0;
        low_coefficient <= '0;
      end else begin
        low_data <= {sum_real, sum_imag};
        low_coefficient <= replica_low;
      end
    end

    rlp_cmul u_multiplier_low (
      .clk          (second_clk),
      .rst_n        (rst_n),
      .data         (low_data),
      .coefficient  (low_coefficient),
      .conjugate    (1'b0),
      .valid_second (valid_product & fused),
      .product      (product_low),
      .clipped      (product_low_clipped)
    );
  end else begin : g_single_multiplier
    assign product_low = product;
    assign product_low_clipped = 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_product <= '0;
      pass_post <= '0;
    end else begin
      pass_product <= pass_multiply;
      pass_post <= pass_product;
    end
  end

  // post-add and subtract, inverse stages
  rlp_butterfly_addsub u_post_real (
    .first      (pass_post[31:16]),
    .second     (product[31:16]),
    .halve      (halve),
    .sum        (post_sum_real),
    .difference (post_difference_real),
    .clipped    (post_real_clipped)
  );

  rlp_butterfly_addsub u_post_imag (
    .first      (pass_post[15:0]),
    .second     (product[15:0]),
    .halve      (halve),
    .sum        (post_sum_imag),
    .difference (post_difference_imag),
    .clipped    (post_imag_clipped)
  );

  assign forward_low = fused ? product_low : pass_post;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_low <= '0;
      result_high <= '0;
      post_clipped <= 1'b0;
    end else begin
      if (inverse) begin
        result_low <= {post_sum_real, post_sum_imag};
        result_high <= {post_difference_real, post_difference_imag};
      end else begin
        result_low <= forward_low;
        result_high <= product;
      end
      post_clipped <= valid_post & inverse & (post_real_clipped | post_imag_clipped);
    end
  end

  // clip events of one cycle at the three saturation points
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clipped <= 1'b0;
    end else begin
      clipped <= pre_clipped | product_clipped | product_low_clipped | post_clipped;
    end
  end

endmodule
