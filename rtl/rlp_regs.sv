module rlp_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic [31:0] reply_data,

  output logic        run,
  output logic [8:0]  fwd_scale,
  output logic [8:0]  inv_scale,
  output logic [15:0] threshold,
  output logic [10:0] gate,
  output logic [10:0] blank,
  output logic [2:0]  track_shift,
  output logic [7:0]  miss_limit,
  output logic [3:0]  line_shift,

  input  logic        engine_busy,
  input  logic        ping_active,
  input  logic        full_search,
  input  logic        hold_grant,
  input  logic        line_active,
  input  logic [14:0] altitude,
  input  logic [15:0] ping_count,

  input  logic        ping_done,
  input  logic        ping_early,
  input  logic        line_overrun,
  input  logic        sat,
  input  logic        block_drop,
  input  logic [1:0]  blk_complete,
  input  logic [1:0]  blk_unstaged,
  input  logic [1:0]  blk_written,
  output logic        irq,

  output logic        hm_active,
  output logic        window_busy,
  output logic        hm_req,
  output logic        hm_we,
  output logic [15:0] hm_addr,
  output logic [31:0] hm_wdata,
  input  logic [31:0] engine_hm_rdata,
  input  logic        engine_hm_rvalid,
  input  logic [31:0] magnitude_hm_rdata,
  input  logic        magnitude_hm_rvalid
);

  localparam logic [31:0] DESIGN_ID = 32'h524C5002;
  localparam logic [4:0] TIMEOUT = 5'd31;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT,
    FINISH
  } host_state_t;

  logic              toggle_synced;
  logic              toggle_seen;
  logic              request_new;
  logic              host_clk;
  logic              bank_clk;
  host_state_t       host_state;
  logic              access_write;
  logic [15:0]       access_address;
  logic [31:0]       access_data;
  logic [4:0]        wait_count;
  logic              bank_write;
  logic              flags_write;
  logic              cycles_clear;
  logic              access_error;
  logic              register_space;
  logic              window_space;
  logic [3:0]        register_index;
  logic [31:0]       register_value;
  logic              answer_valid;
  logic [31:0]       answer_data;
  logic [5:0]        flags;
  logic [5:0]        flag_events;
  logic [5:0]        flag_clear;
  logic [5:0]        irq_enable;
  logic [1:0]        timer_running;
  logic [1:0]        measured_valid;
  logic [15:0]       measured_shown [2];
  logic [15:0]       measured_port;
  logic [15:0]       measured_starboard;
  logic [15:0]       measured_top;
  logic              cycles_clk;
  logic [15:0]       block_cycles;
  logic [3:0]        line_shift_written;

  // request toggle from the spi_sclk domain
  rlp_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (toggle_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_synced;
    end
  end

  assign request_new = toggle_synced ^ toggle_seen;

  // host access sequencing, clocked only while an access is in progress
  rlp_clock_gate u_cg_host (
    .clk         (clk),
    .enable      (request_new | (host_state != IDLE)),
    .test_enable (test_mode),
    .gated_clk   (host_clk)
  );

  assign register_space = access_address[15:4] == 12'h000;
  assign register_index = access_address[3:0];
  assign window_space = (access_address[15:8] == 8'h10) | (access_address[15:10] == 6'b001000) | (access_address[15:8] == 8'h30);
  assign answer_valid = engine_hm_rvalid | magnitude_hm_rvalid;
  assign answer_data = engine_hm_rdata | magnitude_hm_rdata;

  always_comb begin
    case (register_index)
      4'h0: register_value = DESIGN_ID;
      4'h1: register_value = {31'b0, run};
      4'h2: register_value = {27'b0, line_active, hold_grant, full_search, ping_active, engine_busy};
      4'h3: register_value = {26'b0, flags};
      4'h4: register_value = {26'b0, irq_enable};
      4'h5: register_value = {23'b0, fwd_scale};
      4'h6: register_value = {23'b0, inv_scale};
      4'h7: register_value = {16'b0, threshold};
      4'h8: register_value = {21'b0, gate};
      4'h9: register_value = {21'b0, blank};
      4'hA: register_value = {29'b0, track_shift};
      4'hB: register_value = {24'b0, miss_limit};
      4'hC: register_value = {28'b0, line_shift};
      4'hD: register_value = {17'b0, altitude};
      4'hE: register_value = {16'b0, ping_count};
      default: register_value = {16'b0, block_cycles};
    endcase
  end

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_state <= IDLE;
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
      reply_data <= '0;
      wait_count <= '0;
      bank_write <= 1'b0;
      flags_write <= 1'b0;
      cycles_clear <= 1'b0;
      access_error <= 1'b0;
      hm_active <= 1'b0;
      hm_req <= 1'b0;
    end else begin
      case (host_state)
        IDLE: begin
          if (request_new) begin
            access_write <= request_write;
            access_address <= request_address;
            access_data <= request_data;
            host_state <= DECODE;
          end
        end

        DECODE: begin
          host_state <= FINISH;
          if (register_space) begin
            if (access_write) begin
              bank_write <= (register_index == 4'h1) | (register_index == 4'h4) | ((register_index >= 4'h5) & (register_index <= 4'hC));
              flags_write <= register_index == 4'h3;
              cycles_clear <= register_index == 4'hF;
            end else begin
              reply_data <= register_value;
            end
          end else if (window_space & (run | engine_busy)) begin
            access_error <= 1'b1;
            reply_data <= '0;
          end else if (window_space & hold_grant) begin
            reply_data <= '0;
          end else if (window_space) begin
            hm_active <= 1'b1;
            hm_req <= 1'b1;
            wait_count <= '0;
            host_state <= WAIT;
          end else begin
            reply_data <= '0;
          end
        end

        // an unanswered access ends after the time-out and reads 0
        WAIT: begin
          hm_req <= 1'b0;
          wait_count <= wait_count + 5'd1;
          if (answer_valid | (wait_count == TIMEOUT)) begin
            hm_active <= 1'b0;
            host_state <= IDLE;
            if (~access_write) begin
              reply_data <= answer_valid ? answer_data : '0;
            end
          end
        end

        FINISH: begin
          bank_write <= 1'b0;
          flags_write <= 1'b0;
          cycles_clear <= 1'b0;
          access_error <= 1'b0;
          host_state <= IDLE;
        end

        default: begin
          host_state <= IDLE;
        end
      endcase
    end
  end

  // the BIST hold is granted only between window accesses
  assign window_busy = hm_active | ((host_state == DECODE) & window_space);

  assign hm_we = access_write;
  assign hm_addr = access_address;
  assign hm_wdata = access_data;

  // configuration bank, clocked on its write strobe
  rlp_clock_gate u_cg_bank (
    .clk         (clk),
    .enable      (bank_write),
    .test_enable (test_mode),
    .gated_clk   (bank_clk)
  );

  assign line_shift_written = (access_data[3:0] > 4'd8) ? 4'd8 : access_data[3:0];

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      irq_enable <= '0;
      fwd_scale <= 9'h1FF;
      inv_scale <= 9'h000;
      threshold <= 16'h1000;
      gate <= 11'd64;
      blank <= 11'd0;
      track_shift <= 3'd2;
      miss_limit <= 8'd4;
      line_shift <= 4'd8;
    end else begin
      case (register_index)
        4'h1: run <= access_data[0];
        4'h4: irq_enable <= access_data[5:0];
        4'h5: fwd_scale <= access_data[8:0];
        4'h6: inv_scale <= access_data[8:0];
        4'h7: threshold <= access_data[15:0];
        4'h8: gate <= access_data[10:0];
        4'h9: blank <= access_data[10:0];
        4'hA: track_shift <= access_data[2:0];
        4'hB: miss_limit <= access_data[7:0];
        4'hC: line_shift <= line_shift_written;
        default: begin
        end
      endcase
    end
  end

  // flags, an event beats a clear in the same cycle
  assign flag_events = {block_drop, access_error, sat, line_overrun, ping_early, ping_done};
  assign flag_clear = flags_write ? access_data[5:0] : 6'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
      irq <= 1'b0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_events;
      irq <= |(flags & irq_enable);
    end
  end

  // block time per side, from completion in staging to the last line write.
  // A side can have three blocks in flight (staged, in the engine, and
  // draining to the line memory), so the newest block's count moves on to
  // timer_1 and then timer_2 as later blocks complete, and a write measures
  // the oldest.
  logic [1:0] older_valid [2];
  logic [1:0] shift_in;
  logic [1:0] shift_on;
  logic [1:0] pop_newest;
  logic [1:0] pop_older;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      pop_newest[side] = blk_written[side] & ~(|older_valid[side]);
      pop_older[side] = blk_written[side] & ~older_valid[side][1];
      shift_in[side] = blk_complete[side] & timer_running[side] & ~blk_unstaged[side] & ~pop_newest[side];
      shift_on[side] = shift_in[side] & older_valid[side][0] & ~pop_older[side];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_running <= '0;
      measured_valid <= '0;
      older_valid[0] <= '0;
      older_valid[1] <= '0;
    end else begin
      for (int side = 0; side < 2; side++) begin
        measured_valid[side] <= blk_written[side] & (timer_running[side] | (|older_valid[side]));
        if (blk_complete[side]) begin
          timer_running[side] <= 1'b1;
        end else if (blk_unstaged[side] | pop_newest[side]) begin
          timer_running[side] <= 1'b0;
        end
        older_valid[side][0] <= shift_in[side] | (older_valid[side][0] & ~pop_older[side]);
        older_valid[side][1] <= shift_on[side] | (older_valid[side][1] & ~blk_written[side]);
      end
    end
  end

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic        timer_clk;
    logic [15:0] timer;
    logic        timer_1_clk;
    logic [15:0] timer_1;
    logic        timer_2_clk;
    logic [15:0] timer_2;
    logic        measured_clk;
    logic [15:0] measured;

    // timers clocked while they run and below their ceiling
    rlp_clock_gate u_cg_timer (
      .clk         (clk),
      .enable      (blk_complete[side] | (timer_running[side] & (timer != 16'hFFFF))),
      .test_enable (test_mode),
      .gated_clk   (timer_clk)
    );

    always_ff @(posedge timer_clk or negedge rst_n) begin
      if (!rst_n) begin
        timer <= '0;
      end else if (blk_complete[side]) begin
        timer <= 16'd1;
      end else begin
        timer <= timer + 16'd1;
      end
    end

    rlp_clock_gate u_cg_timer_1 (
      .clk         (clk),
      .enable      (shift_in[side] | (older_valid[side][0] & (timer_1 != 16'hFFFF))),
      .test_enable (test_mode),
      .gated_clk   (timer_1_clk)
    );

    always_ff @(posedge timer_1_clk or negedge rst_n) begin
      if (!rst_n) begin
        timer_1 <= '0;
      end else if (shift_in[side]) begin
        timer_1 <= (timer == 16'hFFFF) ? timer : timer + 16'd1;
      end else begin
        timer_1 <= timer_1 + 16'd1;
      end
    end

    rlp_clock_gate u_cg_timer_2 (
      .clk         (clk),
      .enable      (shift_on[side] | (older_valid[side][1] & (timer_2 != 16'hFFFF))),
      .test_enable (test_mode),
      .gated_clk   (timer_2_clk)
    );

    always_ff @(posedge timer_2_clk or negedge rst_n) begin
      if (!rst_n) begin
        timer_2 <= '0;
      end else if (shift_on[side]) begin
        timer_2 <= (timer_1 == 16'hFFFF) ? timer_1 : timer_1 + 16'd1;
      end else begin
        timer_2 <= timer_2 + 16'd1;
      end
    end

    rlp_clock_gate u_cg_measured (
      .clk         (clk),
      .enable      (blk_written[side]),
      .test_enable (test_mode),
      .gated_clk   (measured_clk)
    );

    always_ff @(posedge measured_clk or negedge rst_n) begin
      if (!rst_n) begin
        measured <= '0;
      end else if (older_valid[side][1]) begin
        measured <= timer_2;
      end else if (older_valid[side][0]) begin
        measured <= timer_1;
      end else begin
        measured <= timer;
      end
    end

    assign measured_shown[side] = measured_valid[side] ? measured : 16'd0;
  end

  // a measurement in the same cycle as the clear is kept
  assign measured_port = measured_shown[0];
  assign measured_starboard = measured_shown[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measured_top <= '0;
    end else begin
      measured_top <= (measured_port > measured_starboard) ? measured_port : measured_starboard;
    end
  end

  // largest block time, reloaded on a clear
  rlp_clock_gate u_cg_cycles (
    .clk         (clk),
    .enable      (cycles_clear | (measured_top > block_cycles)),
    .test_enable (test_mode),
    .gated_clk   (cycles_clk)
  );

  always_ff @(posedge cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_cycles <= '0;
    end else begin
      block_cycles <= measured_top;
    end
  end

endmodule
