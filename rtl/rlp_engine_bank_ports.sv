module rlp_engine_bank_ports (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic        read_pair,
  input  logic        read_single,
  input  logic        read_parity,
  input  logic [7:0]  read_word_low,
  input  logic [7:0]  read_word_high,
  input  logic        write_low_enable,
  input  logic        write_high_enable,
  input  logic        write_pair,
  input  logic        write_parity,
  input  logic [7:0]  write_word_low,
  input  logic [7:0]  write_word_high,
  input  logic [31:0] result_low,
  input  logic [31:0] result_high,
  input  logic        load_select,
  input  logic        load_zero,
  input  logic [31:0] stage_data,
  output logic [3:0]  bank_req,
  output logic [3:0]  bank_we,
  output logic [7:0]  bank_addr [4],
  output logic [31:0] bank_wdata [4]
);

  logic [31:0] staged;
  logic [31:0] data_low;
  logic [3:0]  reading;
  logic [3:0]  writing_low;
  logic [3:0]  writing_high;
  logic [3:0]  write_clk;

  // staging data registered at the unit boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= '0;
    end else begin
      staged <= stage_data;
    end
  end

  always_comb begin
    data_low = result_low;
    if (load_select) begin
      data_low = load_zero ? 32'd0 : staged;
    end
  end

  // bank b is in pair b[1] and holds the operands of parity b[0]
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      reading[b] = read_enable & (read_pair == b[1]) & (!read_single | (read_parity == b[0]));
      writing_low[b] = write_low_enable & (write_pair == b[1]) & (write_parity == b[0]);
      writing_high[b] = write_high_enable & (write_pair == b[1]) & (write_parity != b[0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_req <= 4'd0;
      bank_we <= 4'd0;
      for (int b = 0; b < 4; b++) begin
        bank_addr[b] <= 8'd0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_req[b] <= reading[b] | writing_low[b] | writing_high[b];
        bank_we[b] <= writing_low[b] | writing_high[b];
        if (reading[b]) begin
          bank_addr[b] <= (read_parity == b[0]) ? read_word_low : read_word_high;
        end else begin
          bank_addr[b] <= (write_parity == b[0]) ? write_word_low : write_word_high;
        end
      end
    end
  end

  // write data taken only by a bank that is written
  for (genvar b = 0; b < 4; b++) begin : g_write_data
    localparam bit PARITY = (b % 2) == 1;

    rlp_clock_gate u_cg_write (
      .clk         (clk),
      .enable      (writing_low[b] | writing_high[b]),
      .test_enable (test_mode),
      .gated_clk   (write_clk[b])
    );

    always_ff @(posedge write_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        bank_wdata[b] <= 32'd0;
      end else begin
        bank_wdata[b] <= (write_parity == PARITY) ? data_low : result_high;
      end
    end
  end

endmodule
