module rlp_sample_in (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               smp_clk,
  input  logic               smp_rst_n,
  input  logic               smp_valid,
  input  logic [1:0]         smp_word,
  input  logic [15:0]        smp_data,
  input  logic               smp_ping,
  input  logic               run,
  input  logic               hold_req,
  output logic               blk_req,
  output logic               blk_side,
  output logic signed [11:0] blk_base,
  output logic               blk_last,
  input  logic               blk_ack,
  output logic               ping_taken,
  input  logic               stg_rd_req,
  input  logic               stg_rd_side,
  input  logic [8:0]         stg_rd_addr,
  output logic               stg_rd_ack,
  output logic [31:0]        stg_rd_data,
  output logic               ping_start,
  output logic               ping_active,
  output logic [15:0]        ping_count,
  output logic               ping_early,
  output logic               block_drop,
  output logic [1:0]         blk_complete,
  output logic [1:0]         blk_unstaged,
  input  logic               bist_clk,
  input  logic [14:0]        bist_bus,
  output logic [1:0]         bist_fail
);

  localparam int FIFO_DEPTH = 8;
  localparam logic [11:0] LAST_SAMPLE = 12'd2438;
  localparam logic [11:0] PORT_LAST_END = 12'd2310;
  localparam logic [8:0] PORT_FIRST_END = 9'd511;
  localparam logic [8:0] STBD_FIRST_END = 9'd382;
  localparam logic [8:0] BLOCK_STEP = 9'd256;

  // word capture at smp_clk
  logic        capture_valid;
  logic [1:0]  capture_word;
  logic [15:0] capture_data;
  logic        capture_ping;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      capture_valid <= 1'b0;
      capture_word <= 2'd0;
      capture_data <= 16'd0;
      capture_ping <= 1'b0;
    end else begin
      capture_valid <= smp_valid;
      capture_word <= smp_word;
      capture_data <= smp_data;
      capture_ping <= smp_ping;
    end
  end

  // fifo write side
  logic [18:0] fifo_entry [FIFO_DEPTH];
  logic [3:0]  write_binary;
  logic [3:0]  write_gray;
  logic [3:0]  write_binary_next;
  logic [3:0]  read_gray;
  logic [3:0]  read_gray_synced;
  logic        fifo_full;
  logic        fifo_push;

  rlp_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  always_comb begin
    fifo_full = (write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]});
    fifo_push = capture_valid & ~fifo_full;
    write_binary_next = write_binary + 4'd1;
  end

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else if (fifo_push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        fifo_entry[i] <= 19'd0;
      end
    end else if (fifo_push) begin
      fifo_entry[write_binary[2:0]] <= {capture_ping & (capture_word == 2'd0), capture_word, capture_data};
    end
  end

  // fifo read side
  logic [3:0]  read_binary;
  logic [3:0]  read_binary_next;
  logic [3:0]  write_gray_synced;
  logic        fifo_pop;
  logic        pop_clk;

  rlp_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  always_comb begin
    fifo_pop = (read_gray != write_gray_synced);
    read_binary_next = read_binary + 4'd1;
  end

  // read pointer and word, clocked on each pop
  rlp_clock_gate u_cg_pop (
    .clk         (clk),
    .enable      (fifo_pop),
    .test_enable (test_mode),
    .gated_clk   (pop_clk)
  );

  logic        word_valid;
  logic        word_ping;
  logic [1:0]  word_code;
  logic [15:0] word_data;

  always_ff @(posedge pop_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
      word_ping <= 1'b0;
      word_code <= 2'd0;
      word_data <= 16'd0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
      {word_ping, word_code, word_data} <= fifo_entry[read_binary[2:0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= fifo_pop;
    end
  end

  // ping acceptance
  logic port_active;
  logic stbd_active;
  logic ping_word;
  logic ping_accept;
  logic ping_clk;

  always_comb begin
    ping_active = port_active | stbd_active;
    ping_word = word_valid & word_ping;
    ping_accept = ping_word & run & ~ping_active;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ping_start <= 1'b0;
      ping_early <= 1'b0;
    end else begin
      ping_start <= ping_accept;
      ping_early <= ping_word & run & ping_active;
    end
  end

  rlp_clock_gate u_cg_ping (
    .clk         (clk),
    .enable      (ping_accept),
    .test_enable (test_mode),
    .gated_clk   (ping_clk)
  );

  always_ff @(posedge ping_clk or negedge rst_n) begin
    if (!rst_n) begin
      ping_count <= 16'd0;
    end else begin
      ping_count <= ping_count + 16'd1;
    end
  end

  // word assembly
  logic [15:0] port_in_phase;
  logic [15:0] stbd_in_phase;
  logic        port_phase_clk;
  logic        stbd_phase_clk;

  rlp_clock_gate u_cg_port_phase (
    .clk         (clk),
    .enable      (word_valid & (word_code == 2'd0)),
    .test_enable (test_mode),
    .gated_clk   (port_phase_clk)
  );

  rlp_clock_gate u_cg_stbd_phase (
    .clk         (clk),
    .enable      (word_valid & (word_code == 2'd2)),
    .test_enable (test_mode),
    .gated_clk   (stbd_phase_clk)
  );

  always_ff @(posedge port_phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_in_phase <= 16'd0;
    end else begin
      port_in_phase <= word_data;
    end
  end

  always_ff @(posedge stbd_phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      stbd_in_phase <= 16'd0;
    end else begin
      stbd_in_phase <= word_data;
    end
  end

  // per-side sample counts
  logic [11:0] port_count;
  logic [11:0] stbd_count;
  logic [8:0]  port_until;
  logic [8:0]  stbd_until;
  logic        port_take;
  logic        stbd_take;
  logic        port_end;
  logic        stbd_end;
  logic        port_count_clk;
  logic        stbd_count_clk;

  always_comb begin
    port_take = word_valid & (word_code == 2'd1) & port_active & run;
    stbd_take = word_valid & (word_code == 2'd3) & stbd_active & run;
    port_end = port_take & (port_until == 9'd0) & ~hold_req;
    stbd_end = stbd_take & (stbd_until == 9'd0) & ~hold_req;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_active <= 1'b0;
    end else if (!run) begin
      port_active <= 1'b0;
    end else if (ping_accept) begin
      port_active <= 1'b1;
    end else if (port_take & (port_count == LAST_SAMPLE)) begin
      port_active <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stbd_active <= 1'b0;
    end else if (!run) begin
      stbd_active <= 1'b0;
    end else if (ping_accept) begin
      stbd_active <= 1'b1;
    end else if (stbd_take & (stbd_count == LAST_SAMPLE)) begin
      stbd_active <= 1'b0;
    end
  end

  // counts restart on a ping and step on each taken sample
  rlp_clock_gate u_cg_port_count (
    .clk         (clk),
    .enable      (ping_accept | port_take),
    .test_enable (test_mode),
    .gated_clk   (port_count_clk)
  );

  rlp_clock_gate u_cg_stbd_count (
    .clk         (clk),
    .enable      (ping_accept | stbd_take),
    .test_enable (test_mode),
    .gated_clk   (stbd_count_clk)
  );

  always_ff @(posedge port_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_count <= 12'd0;
      port_until <= 9'd0;
    end else if (ping_accept) begin
      port_count <= 12'd0;
      port_until <= PORT_FIRST_END;
    end else begin
      port_count <= port_count + 12'd1;
      port_until <= (port_until == 9'd0) ? BLOCK_STEP : port_until - 9'd1;
    end
  end

  always_ff @(posedge stbd_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      stbd_count <= 12'd0;
      stbd_until <= 9'd0;
    end else if (ping_accept) begin
      stbd_count <= 12'd0;
      stbd_until <= STBD_FIRST_END;
    end else begin
      stbd_count <= stbd_count + 12'd1;
      stbd_until <= (stbd_until == 9'd0) ? BLOCK_STEP : stbd_until - 9'd1;
    end
  end

  // staging writes
  logic        stage_write_port;
  logic        stage_write_stbd;
  logic [8:0]  stage_address;
  logic [31:0] stage_data;
  logic        stage_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_write_port <= 1'b0;
      stage_write_stbd <= 1'b0;
    end else begin
      stage_write_port <= port_take & ~hold_req;
      stage_write_stbd <= stbd_take & ~hold_req;
    end
  end

  rlp_clock_gate u_cg_stage (
    .clk         (clk),
    .enable      (port_take | stbd_take),
    .test_enable (test_mode),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_address <= 9'd0;
      stage_data <= 32'd0;
    end else if (port_take) begin
      stage_address <= port_count[8:0];
      stage_data <= {port_in_phase, word_data};
    end else begin
      stage_address <= stbd_count[8:0];
      stage_data <= {stbd_in_phase, word_data};
    end
  end

  // waiting blocks
  logic               port_waiting;
  logic               stbd_waiting;
  logic signed [11:0] port_base;
  logic signed [11:0] stbd_base;
  logic               port_last;
  logic               stbd_last;
  logic               port_current;
  logic               stbd_current;
  logic               blk_current;
  logic               ping_fresh;
  logic               first_side;
  logic               port_taken;
  logic               stbd_taken;
  logic               port_waiting_next;
  logic               stbd_waiting_next;
  logic               port_base_clk;
  logic               stbd_base_clk;

  always_comb begin
    blk_req = port_waiting | stbd_waiting;
    blk_side = (port_waiting & stbd_waiting) ? first_side : stbd_waiting;
    blk_base = blk_side ? stbd_base : port_base;
    blk_last = blk_side ? stbd_last : port_last;
    blk_current = blk_side ? stbd_current : port_current;
    ping_taken = blk_ack & blk_current & ping_fresh;
    port_taken = blk_ack & ~blk_side;
    stbd_taken = blk_ack & blk_side;
    port_waiting_next = ~hold_req & (port_end | (port_waiting & ~port_taken));
    stbd_waiting_next = ~hold_req & (stbd_end | (stbd_waiting & ~stbd_taken));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_waiting <= 1'b0;
      stbd_waiting <= 1'b0;
      first_side <= 1'b0;
      block_drop <= 1'b0;
      blk_complete <= 2'b00;
      blk_unstaged <= 2'b00;
    end else begin
      port_waiting <= port_waiting_next;
      stbd_waiting <= stbd_waiting_next;
      if (port_end) begin
        first_side <= stbd_waiting_next;
      end
      if (stbd_end) begin
        first_side <= ~port_waiting_next;
      end
      block_drop <= (port_end & port_waiting & ~port_taken) | (stbd_end & stbd_waiting & ~stbd_taken);
      blk_complete <= {stbd_end, port_end};
      // a waiting block leaves staging unwritten when the next one of its
      // side replaces it or a hold clears it
      blk_unstaged <= {stbd_waiting & ~stbd_taken & (stbd_end | hold_req),
                       port_waiting & ~port_taken & (port_end | hold_req)};
    end
  end

  rlp_clock_gate u_cg_port_base (
    .clk         (clk),
    .enable      (port_end),
    .test_enable (test_mode),
    .gated_clk   (port_base_clk)
  );

  rlp_clock_gate u_cg_stbd_base (
    .clk         (clk),
    .enable      (stbd_end),
    .test_enable (test_mode),
    .gated_clk   (stbd_base_clk)
  );

  always_ff @(posedge port_base_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_base <= 12'sd0;
      port_last <= 1'b0;
    end else begin
      port_base <= port_count - 12'd511;
      port_last <= (port_count == PORT_LAST_END);
    end
  end

  always_ff @(posedge stbd_base_clk or negedge rst_n) begin
    if (!rst_n) begin
      stbd_base <= 12'sd0;
      stbd_last <= 1'b0;
    end else begin
      stbd_base <= stbd_count - 12'd511;
      stbd_last <= (stbd_count == LAST_SAMPLE);
    end
  end

  // the first block of each ping that the engine takes, so that per-ping
  // state left by a ping that CTRL.RUN ended is cleared before the next one.
  // A block of an earlier ping that still waits at the accept is not current.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_current <= 1'b0;
      stbd_current <= 1'b0;
      ping_fresh <= 1'b0;
    end else begin
      if (ping_accept) begin
        port_current <= 1'b0;
      end else if (port_end) begin
        port_current <= 1'b1;
      end
      if (ping_accept) begin
        stbd_current <= 1'b0;
      end else if (stbd_end) begin
        stbd_current <= 1'b1;
      end
      if (ping_accept) begin
        ping_fresh <= 1'b1;
      end else if (ping_taken) begin
        ping_fresh <= 1'b0;
      end
    end
  end

  // staging memories, sample writes first
  logic [31:0] port_rdata;
  logic [31:0] stbd_rdata;
  logic [1:0]  read_side_delay;

  always_comb begin
    stg_rd_ack = stg_rd_side ? ~stage_write_stbd : ~stage_write_port;
    stg_rd_data = read_side_delay[1] ? stbd_rdata : port_rdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_side_delay <= 2'b00;
    end else begin
      read_side_delay <= {read_side_delay[0], stg_rd_side};
    end
  end

  rlp_sram_512x32 u_stage_port (
    .clk       (clk),
    .bist_clk  (bist_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req       (stage_write_port | (stg_rd_req & ~stg_rd_side)),
    .we        (stage_write_port),
    .addr      (stage_write_port ? stage_address : stg_rd_addr),
    .wdata     (stage_data),
    .wmask     ({32{1'b1}}),
    .rdata     (port_rdata),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[0])
  );

  rlp_sram_512x32 u_stage_stbd (
    .clk       (clk),
    .bist_clk  (bist_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req       (stage_write_stbd | (stg_rd_req & stg_rd_side)),
    .we        (stage_write_stbd),
    .addr      (stage_write_stbd ? stage_address : stg_rd_addr),
    .wdata     (stage_data),
    .wmask     ({32{1'b1}}),
    .rdata     (stbd_rdata),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[1])
  );

endmodule
