module rlp_bist_collar #(
  parameter int WIDTH = 32,
  parameter int ADDRESS_BITS = 9
) (
  input  logic                    bist_clk,
  input  logic                    rst_n,
  input  logic [14:0]             bist_bus,
  input  logic [WIDTH-1:0]        rdata,
  output logic                    functional_block,
  output logic                    bist_enable,
  output logic                    bist_select,
  output logic                    bist_write,
  output logic                    bist_read,
  output logic [ADDRESS_BITS-1:0] bist_address,
  output logic [WIDTH-1:0]        bist_data,
  output logic                    bist_fail
);

  localparam bit SHALLOW = ADDRESS_BITS < 9;

  logic             bist_mode;
  logic             bist_ready_next;
  logic             bist_operation;
  logic             bist_clear;
  logic             pattern_even;
  logic             pattern_odd;
  logic             compare_first;
  logic             compare_second;
  logic             expected_even_first;
  logic             expected_odd_first;
  logic             expected_even_second;
  logic             expected_odd_second;
  logic [WIDTH-1:0] expected;
  logic             mismatch;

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

  // compare against the wrapper's registered read data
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
