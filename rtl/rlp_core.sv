module rlp_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        smp_clk,
  input  logic        smp_valid,
  input  logic [1:0]  smp_word,
  input  logic [15:0] smp_data,
  input  logic        smp_ping,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_enable,
  output logic        line_clk,
  output logic [7:0]  line_data,
  output logic        line_valid,
  output logic        line_start,
  output logic        irq,
  input  logic        mbist_start,
  output logic [11:0] mbist_result
);

  // scan chains are stitched in the layout
  assign scan_out = 4'b0000;

  // clocks in test
  logic smp_clk_core;
  logic spi_sclk_core;

  rlp_clock_mux u_mux_smp_clk (
    .clk_functional (smp_clk),
    .clk_test       (clk),
    .select_test    (test_mode),
    .clk_out        (smp_clk_core)
  );

  rlp_clock_mux u_mux_spi_sclk (
    .clk_functional (spi_sclk),
    .clk_test       (clk),
    .select_test    (test_mode),
    .clk_out        (spi_sclk_core)
  );

  // reset synchronizers
  logic rst_clk_n;
  logic rst_smp_n;

  rlp_reset_sync u_reset_clk (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_clk_n)
  );

  rlp_reset_sync u_reset_smp (
    .clk         (smp_clk_core),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_smp_n)
  );

  // root clock gates
  logic engine_clk_en;
  logic magnitude_clk_en;
  logic tracker_clk_en;
  logic resampler_clk_en;
  logic bist_clk_en;
  logic clk_engine;
  logic clk_tracker;
  logic clk_resampler;
  logic clk_bist;

  rlp_clock_gate u_cg_engine (
    .clk         (clk),
    .enable      (engine_clk_en | magnitude_clk_en),
    .test_enable (test_mode),
    .gated_clk   (clk_engine)
  );

  rlp_clock_gate u_cg_tracker (
    .clk         (clk),
    .enable      (tracker_clk_en),
    .test_enable (test_mode),
    .gated_clk   (clk_tracker)
  );

  rlp_clock_gate u_cg_resampler (
    .clk         (clk),
    .enable      (resampler_clk_en),
    .test_enable (test_mode),
    .gated_clk   (clk_resampler)
  );

  rlp_clock_gate u_cg_bist (
    .clk         (clk),
    .enable      (bist_clk_en),
    .test_enable (test_mode),
    .gated_clk   (clk_bist)
  );

  // configuration and status
  logic        run;
  logic [8:0]  fwd_scale;
  logic [8:0]  inv_scale;
  logic [15:0] threshold;
  logic [10:0] gate;
  logic [10:0] blank;
  logic [2:0]  track_shift;
  logic [7:0]  miss_limit;
  logic [3:0]  line_shift;
  logic        hold_req;
  logic        hold_grant;
  logic [14:0] bist_bus;
  logic [10:0] bist_fail;

  // sample input
  logic               blk_req;
  logic               blk_side;
  logic signed [11:0] blk_base;
  logic               blk_last;
  logic               blk_ack;
  logic               ping_taken;
  logic               stg_rd_req;
  logic               stg_rd_side;
  logic [8:0]         stg_rd_addr;
  logic               stg_rd_ack;
  logic [31:0]        stg_rd_data;
  logic               ping_start;
  logic               ping_active;
  logic [15:0]        ping_count;
  logic               ping_early;
  logic               block_drop;
  logic [1:0]         blk_complete;
  logic [1:0]         blk_unstaged;

  rlp_sample_in u_sample_in (
    .clk          (clk),
    .rst_n        (rst_clk_n),
    .test_mode    (test_mode),
    .smp_clk      (smp_clk_core),
    .smp_rst_n    (rst_smp_n),
    .smp_valid    (smp_valid),
    .smp_word     (smp_word),
    .smp_data     (smp_data),
    .smp_ping     (smp_ping),
    .run          (run),
    .hold_req     (hold_req),
    .blk_req      (blk_req),
    .blk_side     (blk_side),
    .blk_base     (blk_base),
    .blk_last     (blk_last),
    .blk_ack      (blk_ack),
    .ping_taken   (ping_taken),
    .stg_rd_req   (stg_rd_req),
    .stg_rd_side  (stg_rd_side),
    .stg_rd_addr  (stg_rd_addr),
    .stg_rd_ack   (stg_rd_ack),
    .stg_rd_data  (stg_rd_data),
    .ping_start   (ping_start),
    .ping_active  (ping_active),
    .ping_count   (ping_count),
    .ping_early   (ping_early),
    .block_drop   (block_drop),
    .blk_complete (blk_complete),
    .blk_unstaged (blk_unstaged),
    .bist_clk     (clk_bist),
    .bist_bus     (bist_bus),
    .bist_fail    (bist_fail[1:0])
  );

  // transform engine
  logic               out_valid;
  logic               out_side;
  logic signed [11:0] out_r;
  logic [31:0]        out_data;
  logic               out_last;
  logic               out_side_last;
  logic               engine_busy;
  logic               sat;
  logic               hm_active;
  logic               window_busy;
  logic               hm_req;
  logic               hm_we;
  logic [15:0]        hm_addr;
  logic [31:0]        hm_wdata;
  logic [31:0]        engine_hm_rdata;
  logic               engine_hm_rvalid;

  rlp_engine u_engine (
    .clk           (clk_engine),
    .rst_n         (rst_clk_n),
    .test_mode     (test_mode),
    .clk_en        (engine_clk_en),
    .fwd_scale     (fwd_scale),
    .inv_scale     (inv_scale),
    .hold_req      (hold_req),
    .blk_req       (blk_req),
    .blk_side      (blk_side),
    .blk_base      (blk_base),
    .blk_last      (blk_last),
    .blk_ack       (blk_ack),
    .stg_rd_req    (stg_rd_req),
    .stg_rd_side   (stg_rd_side),
    .stg_rd_addr   (stg_rd_addr),
    .stg_rd_ack    (stg_rd_ack),
    .stg_rd_data   (stg_rd_data),
    .out_valid     (out_valid),
    .out_side      (out_side),
    .out_r         (out_r),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_side_last (out_side_last),
    .busy          (engine_busy),
    .sat           (sat),
    .hm_active     (hm_active),
    .hm_req        (hm_req),
    .hm_we         (hm_we),
    .hm_addr       (hm_addr),
    .hm_wdata      (hm_wdata),
    .hm_rdata      (engine_hm_rdata),
    .hm_rvalid     (engine_hm_rvalid),
    .bist_clk      (clk_bist),
    .bist_bus      (bist_bus),
    .bist_fail     (bist_fail[7:2])
  );

  // magnitude and gain
  logic [1:0]  slot;
  logic        magnitude_busy;
  logic [31:0] magnitude_hm_rdata;
  logic        magnitude_hm_rvalid;
  logic        write_req;
  logic        write_side;
  logic [8:0]  write_word;
  logic [63:0] write_data;
  logic [3:0]  write_lanes;
  logic [1:0]  blk_written;
  logic        side_done;
  logic        side_done_side;
  logic        ping_saturated;
  logic        ping_first;

  rlp_magnitude u_magnitude (
    .clk            (clk_engine),
    .rst_n          (rst_clk_n),
    .test_mode      (test_mode),
    .clk_en         (magnitude_clk_en),
    .busy           (magnitude_busy),
    .slot           (slot),
    .out_valid      (out_valid),
    .out_side       (out_side),
    .out_r          (out_r),
    .out_data       (out_data),
    .out_last       (out_last),
    .out_side_last  (out_side_last),
    .sat            (sat),
    .ping_taken     (ping_taken),
    .hm_active      (hm_active),
    .hm_req         (hm_req),
    .hm_we          (hm_we),
    .hm_addr        (hm_addr),
    .hm_wdata       (hm_wdata),
    .hm_rdata       (magnitude_hm_rdata),
    .hm_rvalid      (magnitude_hm_rvalid),
    .write_req      (write_req),
    .write_side     (write_side),
    .write_word     (write_word),
    .write_data     (write_data),
    .write_lanes    (write_lanes),
    .blk_written    (blk_written),
    .side_done      (side_done),
    .side_done_side (side_done_side),
    .ping_saturated (ping_saturated),
    .ping_first     (ping_first),
    .bist_clk       (clk_bist),
    .bist_bus       (bist_bus),
    .bist_fail      (bist_fail[8:8])
  );

  // bottom tracker
  logic        tracker_busy;
  logic        track_req;
  logic        track_side;
  logic [8:0]  track_word;
  logic [63:0] track_data;
  logic [14:0] altitude;
  logic        full_search;
  logic        line_request;
  logic        line_detected;
  logic        line_full;
  logic        line_saturated;
  logic [7:0]  line_number;

  rlp_tracker u_tracker (
    .clk            (clk_tracker),
    .rst_n          (rst_clk_n),
    .clk_en         (tracker_clk_en),
    .busy           (tracker_busy),
    .bist_mode      (bist_bus[14]),
    .hold_req       (hold_req),
    .slot           (slot),
    .ping_start     (ping_start),
    .ping_count     (ping_count),
    .threshold      (threshold),
    .gate           (gate),
    .blank          (blank),
    .track_shift    (track_shift),
    .miss_limit     (miss_limit),
    .side_done      (side_done),
    .side_done_side (side_done_side),
    .ping_saturated (ping_saturated),
    .ping_first     (ping_first),
    .track_req      (track_req),
    .track_side     (track_side),
    .track_word     (track_word),
    .track_data     (track_data),
    .altitude       (altitude),
    .full_search    (full_search),
    .line_request   (line_request),
    .line_detected  (line_detected),
    .line_full      (line_full),
    .line_saturated (line_saturated),
    .line_number    (line_number)
  );

  // resampler and line memories
  logic       resampler_busy;
  logic       line_active;
  logic [7:0] byte_data;
  logic       byte_valid;
  logic       byte_start;
  logic       ping_done;
  logic       line_overrun;

  rlp_resampler u_resampler (
    .clk            (clk_resampler),
    .rst_n          (rst_clk_n),
    .test_mode      (test_mode),
    .clk_en         (resampler_clk_en),
    .busy           (resampler_busy),
    .line_active    (line_active),
    .hold_req       (hold_req),
    .slot           (slot),
    .line_shift     (line_shift),
    .write_req      (write_req),
    .write_side     (write_side),
    .write_word     (write_word),
    .write_data     (write_data),
    .write_lanes    (write_lanes),
    .side_done      (side_done),
    .side_done_side (side_done_side),
    .track_req      (track_req),
    .track_side     (track_side),
    .track_word     (track_word),
    .track_data     (track_data),
    .line_request   (line_request),
    .altitude       (altitude),
    .line_detected  (line_detected),
    .line_full      (line_full),
    .line_saturated (line_saturated),
    .line_number    (line_number),
    .byte_data      (byte_data),
    .byte_valid     (byte_valid),
    .byte_start     (byte_start),
    .ping_done      (ping_done),
    .line_overrun   (line_overrun),
    .bist_clk       (clk_bist),
    .bist_bus       (bist_bus),
    .bist_fail      (bist_fail[10:9])
  );

  // line port
  rlp_line_out u_line_out (
    .clk        (clk),
    .rst_n      (rst_clk_n),
    .test_mode  (test_mode),
    .slot       (slot),
    .byte_data  (byte_data),
    .byte_valid (byte_valid),
    .byte_start (byte_start),
    .line_clk   (line_clk),
    .line_data  (line_data),
    .line_valid (line_valid),
    .line_start (line_start)
  );

  // host interface
  logic        request_toggle;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [31:0] reply_data;

  rlp_spi u_spi (
    .spi_sclk        (spi_sclk_core),
    .rst_n           (rst_n),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .spi_miso_enable (spi_miso_enable),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .reply_data      (reply_data)
  );

  rlp_regs u_regs (
    .clk                 (clk),
    .rst_n               (rst_clk_n),
    .test_mode           (test_mode),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .reply_data          (reply_data),
    .run                 (run),
    .fwd_scale           (fwd_scale),
    .inv_scale           (inv_scale),
    .threshold           (threshold),
    .gate                (gate),
    .blank               (blank),
    .track_shift         (track_shift),
    .miss_limit          (miss_limit),
    .line_shift          (line_shift),
    .engine_busy         (engine_busy | magnitude_busy),
    .ping_active         (ping_active),
    .full_search         (full_search),
    .hold_grant          (hold_grant),
    .line_active         (line_active),
    .altitude            (altitude),
    .ping_count          (ping_count),
    .ping_done           (ping_done),
    .ping_early          (ping_early),
    .line_overrun        (line_overrun),
    .sat                 (sat),
    .block_drop          (block_drop),
    .blk_complete        (blk_complete),
    .blk_unstaged        (blk_unstaged),
    .blk_written         (blk_written),
    .irq                 (irq),
    .hm_active           (hm_active),
    .window_busy         (window_busy),
    .hm_req              (hm_req),
    .hm_we               (hm_we),
    .hm_addr             (hm_addr),
    .hm_wdata            (hm_wdata),
    .engine_hm_rdata     (engine_hm_rdata),
    .engine_hm_rvalid    (engine_hm_rvalid),
    .magnitude_hm_rdata  (magnitude_hm_rdata),
    .magnitude_hm_rvalid (magnitude_hm_rvalid)
  );

  // memory BIST and its hold
  logic units_idle;
  logic hold_wanted;

  assign units_idle = !blk_req && !engine_busy && !magnitude_busy && !tracker_busy && !resampler_busy && !window_busy;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      hold_grant <= 1'b0;
    end else begin
      hold_grant <= hold_req && (hold_grant || (hold_wanted && units_idle));
    end
  end

  rlp_mbist u_mbist (
    .clk          (clk),
    .bist_clk     (clk_bist),
    .rst_n        (rst_clk_n),
    .clk_en       (bist_clk_en),
    .mbist_start  (mbist_start),
    .hold_req     (hold_req),
    .hold_wanted  (hold_wanted),
    .hold_grant   (hold_grant),
    .bist_bus     (bist_bus),
    .bist_fail    (bist_fail),
    .mbist_result (mbist_result)
  );

endmodule
