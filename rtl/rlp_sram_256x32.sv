module rlp_sram_256x32 (
  input  logic        clk,
  input  logic        bist_clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  input  logic [31:0] wmask,
  output logic [31:0] rdata,
  input  logic [14:0] bist_bus,
  output logic        bist_fail
);

  localparam int WIDTH = 32;
  localparam int ADDRESS_BITS = 8;
  localparam bit SHALLOW = ADDRESS_BITS < 9;

  logic                    bist_mode;
  logic                    bist_enable;
  logic                    functional_block;
  logic                    bist_ready_next;
  logic                    bist_operation;
  logic                    bist_select;
  logic                    bist_write;
  logic                    bist_read;
  logic                    bist_clear;
  logic [ADDRESS_BITS-1:0] bist_address;
  logic                    pattern_even;
  logic                    pattern_odd;
  logic [WIDTH-1:0]        bist_data;
  logic                    compare_first;
  logic                    compare_second;
  logic                    expected_even_first;
  logic                    expected_odd_first;
  logic                    expected_even_second;
  logic                    expected_odd_second;
  logic [WIDTH-1:0]        expected;
  logic                    mismatch;
  logic                    memory_enable;
  logic                    functional_read;
  logic                    read_load;
  logic [WIDTH-1:0]        macro_dout;

  // bist bus registered beside the macro
  assign bist_ready_next = bist_bus[14] & bist_mode & bist_enable;
  assign bist_operation = bist_bus[12] & bist_ready_next & ~(SHALLOW & bist_bus[8]);

  // A_BIST_EN follows the bus two cycles late, and every enable is held low for a
  // cycle on either side of its change because the macro switches its clock there
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mode <= 1'b0;
      bist_enable <= 1'b0;
      functional_block <= 1'b0;
      bist_select <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_clear <= 1'b0;
      bist_address <= '0;
      pattern_even <= 1'b0;
      pattern_odd <= 1'b0;
    end else begin
      bist_mode <= bist_bus[14];
      bist_enable <= bist_mode;
      functional_block <= bist_bus[14] | bist_mode | bist_enable;
      bist_select <= bist_operation;
      bist_write <= bist_operation & bist_bus[11];
      bist_read <= bist_operation & ~bist_bus[11];
      bist_clear <= bist_bus[13];
      bist_address <= bist_bus[ADDRESS_BITS-1:0];
      pattern_even <= bist_bus[10] ^ (bist_bus[9] & bist_bus[0]);
      pattern_odd <= bist_bus[10] ^ (bist_bus[9] & ~bist_bus[0]);
    end
  end

  assign bist_data = {(WIDTH / 2){pattern_odd, pattern_even}};

  // functional port
  assign memory_enable = req & ~functional_block;
  assign functional_read = memory_enable & ~we;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (read_load) begin
      rdata <= macro_dout;
    end
  end

  // compare against the registered read data
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_first <= 1'b0;
      compare_second <= 1'b0;
      expected_even_first <= 1'b0;
      expected_odd_first <= 1'b0;
      expected_even_second <= 1'b0;
      expected_odd_second <= 1'b0;
    end else begin
      compare_first <= bist_read;
      compare_second <= compare_first;
      expected_even_first <= pattern_even;
      expected_odd_first <= pattern_odd;
      expected_even_second <= expected_even_first;
      expected_odd_second <= expected_odd_first;
    end
  end

  assign expected = {(WIDTH / 2){expected_odd_second, expected_even_second}};
  assign mismatch = |(rdata ^ expected);

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (compare_second & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
