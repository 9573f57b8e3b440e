module rlp_sram_512x32 (
  input  logic        clk,
  input  logic        bist_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        req,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  input  logic [31:0] wmask,
  output logic [31:0] rdata,
  input  logic [14:0] bist_bus,
  output logic        bist_fail
);

  localparam int WIDTH = 32;
  localparam int ADDRESS_BITS = 9;

  logic                    functional_block;
  logic                    bist_enable;
  logic                    bist_select;
  logic                    bist_write;
  logic                    bist_read;
  logic [ADDRESS_BITS-1:0] bist_address;
  logic [WIDTH-1:0]        bist_data;
  logic                    memory_enable;
  logic                    functional_read;
  logic                    read_load;
  logic [WIDTH-1:0]        macro_dout;
  logic                    read_clk;

  rlp_bist_collar #(
    .WIDTH        (WIDTH),
    .ADDRESS_BITS (ADDRESS_BITS)
  ) u_collar (
    .bist_clk         (bist_clk),
    .rst_n            (rst_n),
    .bist_bus         (bist_bus),
    .rdata            (rdata),
    .functional_block (functional_block),
    .bist_enable      (bist_enable),
    .bist_select      (bist_select),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_fail        (bist_fail)
  );

  // functional port
  assign memory_enable = req & ~functional_block;
  assign functional_read = memory_enable & ~we;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (memory_enable & we),
    .A_REN       (functional_read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_select),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   ({WIDTH{1'b1}})
  );

  // read data register, the only load on the macro output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_load <= 1'b0;
    end else begin
      read_load <= functional_read | bist_read;
    end
  end

  // read data held between reads on a gated clock
  rlp_clock_gate u_cg_read (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_dout;
    end
  end

endmodule
