module rlp_engine_read_crossbar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [31:0] bank0_data,
  input  logic [31:0] bank1_data,
  input  logic [31:0] bank2_data,
  input  logic [31:0] bank3_data,
  input  logic [31:0] twiddle_data,
  input  logic [63:0] replica_data,
  input  logic        read_pair,
  input  logic        fused,
  input  logic        parity_select,
  input  logic        load,
  output logic [31:0] operand_low,
  output logic [31:0] operand_high,
  output logic [31:0] coefficient,
  output logic [31:0] replica_low
);

  logic [3:0] low_select;
  logic [3:0] high_select;
  logic       replica_select;
  logic [31:0] low_next;
  logic [31:0] high_next;
  logic        operand_clk;
  logic        replica_clk;

  // selects registered a cycle ahead of the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_select <= 4'd0;
      high_select <= 4'd0;
      replica_select <= 1'b0;
    end else begin
      low_select[0] <= !read_pair & !parity_select;
      low_select[1] <= !read_pair & parity_select;
      low_select[2] <= read_pair & !parity_select;
      low_select[3] <= read_pair & parity_select;
      high_select[0] <= !read_pair & parity_select;
      high_select[1] <= !read_pair & !parity_select;
      high_select[2] <= read_pair & parity_select;
      high_select[3] <= read_pair & !parity_select;
      replica_select <= fused;
    end
  end

  always_comb begin
    low_next = ({32{low_select[0]}} & bank0_data)
             | ({32{low_select[1]}} & bank1_data)
             | ({32{low_select[2]}} & bank2_data)
             | ({32{low_select[3]}} & bank3_data);
    high_next = ({32{high_select[0]}} & bank0_data)
              | ({32{high_select[1]}} & bank1_data)
              | ({32{high_select[2]}} & bank2_data)
              | ({32{high_select[3]}} & bank3_data);
  end

  rlp_clock_gate u_cg_operand (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (operand_clk)
  );

  // the low replica half is taken only in the fused stage
  rlp_clock_gate u_cg_replica (
    .clk         (clk),
    .enable      (load & replica_select),
    .test_enable (test_mode),
    .gated_clk   (replica_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_low <= '0;
      operand_high <= '0;
      coefficient <= '0;
    end else begin
      operand_low <= low_next;
      operand_high <= high_next;
      coefficient <= replica_select ? replica_data[63:32] : twiddle_data;
    end
  end

  always_ff @(posedge replica_clk or negedge rst_n) begin
    if (!rst_n) begin
      replica_low <= '0;
    end else begin
      replica_low <= replica_data[31:0];
    end
  end

endmodule
