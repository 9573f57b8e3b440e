module rlp_engine #(
  parameter int ENGINE_MULTIPLIERS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        clk_en,
  input  logic [8:0]  fwd_scale,
  input  logic [8:0]  inv_scale,
  input  logic        hold_req,
  input  logic        blk_req,
  input  logic        blk_side,
  input  logic signed [11:0] blk_base,
  input  logic        blk_last,
  output logic        blk_ack,
  output logic        stg_rd_req,
  output logic        stg_rd_side,
  output logic [8:0]  stg_rd_addr,
  input  logic        stg_rd_ack,
  input  logic [31:0] stg_rd_data,
  output logic        out_valid,
  output logic        out_side,
  output logic signed [11:0] out_r,
  output logic [31:0] out_data,
  output logic        out_last,
  output logic        out_side_last,
  output logic        busy,
  output logic        sat,
  input  logic        hm_active,
  input  logic        hm_req,
  input  logic        hm_we,
  input  logic [15:0] hm_addr,
  input  logic [31:0] hm_wdata,
  output logic [31:0] hm_rdata,
  output logic        hm_rvalid,
  input  logic        bist_clk,
  input  logic [14:0] bist_bus,
  output logic [5:0]  bist_fail
);

  logic        idle;
  logic        host_pending;
  logic        inverse;
  logic        fused;
  logic        halve;
  logic        read_pair;
  logic        single;
  logic [8:0]  low_mask;
  logic [8:0]  span;
  logic        read_enable;
  logic        read_parity;
  logic [8:0]  read_index;
  logic [7:0]  read_word_low;
  logic [7:0]  read_word_high;
  logic        twiddle_read;
  logic [7:0]  twiddle_index;
  logic        replica_read;
  logic [8:0]  replica_index;
  logic        crossbar_parity;
  logic        crossbar_load;
  logic        valid_pre;
  logic        second_pre;
  logic        valid_product;
  logic        valid_post;
  logic        write_low_enable;
  logic        write_high_enable;
  logic        write_pair;
  logic        write_parity;
  logic [8:0]  write_index;
  logic [7:0]  write_word_low;
  logic [7:0]  write_word_high;
  logic        load_select;
  logic        load_zero;

  logic [3:0]  bank_req;
  logic [3:0]  bank_we;
  logic [7:0]  bank_addr [4];
  logic [31:0] bank_wdata [4];
  logic [31:0] bank_rdata [4];

  logic        twiddle_req;
  logic        twiddle_we;
  logic [7:0]  twiddle_addr;
  logic [31:0] twiddle_wdata;
  logic [31:0] twiddle_rdata;
  logic        replica_req;
  logic        replica_we;
  logic [8:0]  replica_addr;
  logic [63:0] replica_wdata;
  logic [63:0] replica_wmask;
  logic [63:0] replica_rdata;

  logic [31:0] operand_low;
  logic [31:0] operand_high;
  logic [31:0] coefficient;
  logic [31:0] replica_low;
  logic [31:0] result_low;
  logic [31:0] result_high;

  rlp_engine_sequencer #(
    .ENGINE_MULTIPLIERS (ENGINE_MULTIPLIERS)
  ) u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .clk_en            (clk_en),
    .fwd_scale         (fwd_scale),
    .inv_scale         (inv_scale),
    .hold_req          (hold_req),
    .blk_req           (blk_req),
    .blk_side          (blk_side),
    .blk_base          (blk_base),
    .blk_last          (blk_last),
    .blk_ack           (blk_ack),
    .stg_rd_req        (stg_rd_req),
    .stg_rd_side       (stg_rd_side),
    .stg_rd_addr       (stg_rd_addr),
    .stg_rd_ack        (stg_rd_ack),
    .out_valid         (out_valid),
    .out_side          (out_side),
    .out_r             (out_r),
    .out_last          (out_last),
    .out_side_last     (out_side_last),
    .busy              (busy),
    .idle              (idle),
    .hm_active         (hm_active),
    .hm_req            (hm_req),
    .host_pending      (host_pending),
    .bist_mode         (bist_bus[14]),
    .inverse           (inverse),
    .fused             (fused),
    .halve             (halve),
    .read_pair         (read_pair),
    .single            (single),
    .low_mask          (low_mask),
    .span              (span),
    .read_enable       (read_enable),
    .read_parity       (read_parity),
    .read_index        (read_index),
    .twiddle_read      (twiddle_read),
    .twiddle_index     (twiddle_index),
    .replica_read      (replica_read),
    .replica_index     (replica_index),
    .crossbar_parity   (crossbar_parity),
    .crossbar_load     (crossbar_load),
    .valid_pre         (valid_pre),
    .second_pre        (second_pre),
    .valid_product     (valid_product),
    .valid_post        (valid_post),
    .write_low_enable  (write_low_enable),
    .write_high_enable (write_high_enable),
    .write_pair        (write_pair),
    .write_parity      (write_parity),
    .write_index       (write_index),
    .load_select       (load_select),
    .load_zero         (load_zero)
  );

  // operand addresses
  rlp_engine_address u_read_address (
    .index     (read_index),
    .low_mask  (low_mask),
    .span      (span),
    .word_low  (read_word_low),
    .word_high (read_word_high)
  );

  rlp_engine_address u_write_address (
    .index     (write_index),
    .low_mask  (low_mask),
    .span      (span),
    .word_low  (write_word_low),
    .word_high (write_word_high)
  );

  // bank ports and write crossbar
  rlp_engine_bank_ports u_bank_ports (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .read_enable       (read_enable),
    .read_pair         (read_pair),
    .read_single       (single),
    .read_parity       (read_parity),
    .read_word_low     (read_word_low),
    .read_word_high    (read_word_high),
    .write_low_enable  (write_low_enable),
    .write_high_enable (write_high_enable),
    .write_pair        (write_pair),
    .write_parity      (write_parity),
    .write_word_low    (write_word_low),
    .write_word_high   (write_word_high),
    .result_low        (result_low),
    .result_high       (result_high),
    .load_select       (load_select),
    .load_zero         (load_zero),
    .stage_data        (stg_rd_data),
    .bank_req          (bank_req),
    .bank_we           (bank_we),
    .bank_addr         (bank_addr),
    .bank_wdata        (bank_wdata)
  );

  // operand banks, pair A (0, 1) and pair B (2, 3)
  rlp_sram_256x32 u_bank0 (
    .clk       (clk),
    .bist_clk  (bist_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req       (bank_req[0]),
    .we        (bank_we[0]),
    .addr      (bank_addr[0]),
    .wdata     (bank_wdata[0]),
    .wmask     (32'hffffffff),
    .rdata     (bank_rdata[0]),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[0])
  );

  rlp_sram_256x32 u_bank1 (
    .clk       (clk),
    .bist_clk  (bist_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req       (bank_req[1]),
    .we        (bank_we[1]),
    .addr      (bank_addr[1]),
    .wdata     (bank_wdata[1]),
    .wmask     (32'hffffffff),
    .rdata     (bank_rdata[1]),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[1])
  );

  rlp_sram_256x32 u_bank2 (
    .clk       (clk),
    .bist_clk  (bist_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req       (bank_req[2]),
    .we        (bank_we[2]),
    .addr      (bank_addr[2]),
    .wdata     (bank_wdata[2]),
    .wmask     (32'hffffffff),
    .rdata     (bank_rdata[2]),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[2])
  );

  rlp_sram_256x32 u_bank3 (
    .clk       (clk),
    .bist_clk  (bist_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req       (bank_req[3]),
    .we        (bank_we[3]),
    .addr      (bank_addr[3]),
    .wdata     (bank_wdata[3]),
    .wmask     (32'hffffffff),
    .rdata     (bank_rdata[3]),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[3])
  );

  // twiddles and replica spectra, with the host access
  rlp_engine_coefficient_ports u_coefficient_ports (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .idle          (idle),
    .twiddle_read  (twiddle_read),
    .twiddle_index (twiddle_index),
    .replica_read  (replica_read),
    .replica_index (replica_index),
    .hm_req        (hm_req),
    .hm_we         (hm_we),
    .hm_addr       (hm_addr),
    .hm_wdata      (hm_wdata),
    .hm_rdata      (hm_rdata),
    .hm_rvalid     (hm_rvalid),
    .host_pending  (host_pending),
    .twiddle_req   (twiddle_req),
    .twiddle_we    (twiddle_we),
    .twiddle_addr  (twiddle_addr),
    .twiddle_wdata (twiddle_wdata),
    .twiddle_rdata (twiddle_rdata),
    .replica_req   (replica_req),
    .replica_we    (replica_we),
    .replica_addr  (replica_addr),
    .replica_wdata (replica_wdata),
    .replica_wmask (replica_wmask),
    .replica_rdata (replica_rdata)
  );

  rlp_sram_256x32 u_twiddle (
    .clk       (clk),
    .bist_clk  (bist_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req       (twiddle_req),
    .we        (twiddle_we),
    .addr      (twiddle_addr),
    .wdata     (twiddle_wdata),
    .wmask     (32'hffffffff),
    .rdata     (twiddle_rdata),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[4])
  );

  rlp_sram_512x64 u_replica (
    .clk       (clk),
    .bist_clk  (bist_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req       (replica_req),
    .we        (replica_we),
    .addr      (replica_addr),
    .wdata     (replica_wdata),
    .wmask     (replica_wmask),
    .rdata     (replica_rdata),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[5])
  );

  // read crossbar
  rlp_engine_read_crossbar u_read_crossbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .bank0_data    (bank_rdata[0]),
    .bank1_data    (bank_rdata[1]),
    .bank2_data    (bank_rdata[2]),
    .bank3_data    (bank_rdata[3]),
    .twiddle_data  (twiddle_rdata),
    .replica_data  (replica_rdata),
    .read_pair     (read_pair),
    .fused         (fused),
    .parity_select (crossbar_parity),
    .load          (crossbar_load),
    .operand_low   (operand_low),
    .operand_high  (operand_high),
    .coefficient   (coefficient),
    .replica_low   (replica_low)
  );

  assign out_data = operand_low;

  // pre-add, complex multiply, post-add
  rlp_butterfly #(
    .ENGINE_MULTIPLIERS (ENGINE_MULTIPLIERS)
  ) u_butterfly (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .inverse        (inverse),
    .fused          (fused),
    .halve          (halve),
    .operand_low    (operand_low),
    .operand_high   (operand_high),
    .coefficient    (coefficient),
    .replica_low    (replica_low),
    .valid_pre      (valid_pre),
    .second_pre     (second_pre),
    .valid_product  (valid_product),
    .valid_post     (valid_post),
    .result_low     (result_low),
    .result_high    (result_high),
    .clipped        (sat)
  );

endmodule
