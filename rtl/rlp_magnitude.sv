module rlp_magnitude (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  output logic               clk_en,
  output logic               busy,
  input  logic [1:0]         slot,
  input  logic               out_valid,
  input  logic               out_side,
  input  logic signed [11:0] out_r,
  input  logic [31:0]        out_data,
  input  logic               out_last,
  input  logic               out_side_last,
  input  logic               sat,
  input  logic               ping_taken,
  input  logic               hm_active,
  input  logic               hm_req,
  input  logic               hm_we,
  input  logic [15:0]        hm_addr,
  input  logic [31:0]        hm_wdata,
  output logic [31:0]        hm_rdata,
  output logic               hm_rvalid,
  output logic               write_req,
  output logic               write_side,
  output logic [8:0]         write_word,
  output logic [63:0]        write_data,
  output logic [3:0]         write_lanes,
  output logic [1:0]         blk_written,
  output logic               side_done,
  output logic               side_done_side,
  output logic               ping_saturated,
  output logic               ping_first,
  input  logic               bist_clk,
  input  logic [14:0]        bist_bus,
  output logic [0:0]         bist_fail
);

  localparam int STAGES = 6;

  // input stage
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_in_range;
  logic [STAGES-1:0] stage_side;
  logic [STAGES-1:0] stage_last;
  logic [STAGES-1:0] stage_side_last;
  logic [10:0]       stage_r [STAGES];
  logic [15:0]       in_real;
  logic [15:0]       in_imag;
  logic              functional_read;
  logic              pipeline_active;
  logic              input_clk;
  logic              pipeline_clk;

  // bit 11 marks r < 0 and also r > 2047, since b + n reaches 2183 and wraps in 12 bits
  always_comb begin
    functional_read = out_valid & ~out_r[11];
    pipeline_active = out_valid | (|stage_valid[STAGES-2:0]);
  end

  // the datapath registers take the clock only while a sample is in flight
  rlp_clock_gate u_cg_input (
    .clk         (clk),
    .enable      (out_valid),
    .test_enable (test_mode),
    .gated_clk   (input_clk)
  );

  rlp_clock_gate u_cg_pipeline (
    .clk         (clk),
    .enable      (pipeline_active),
    .test_enable (test_mode),
    .gated_clk   (pipeline_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_in_range <= '0;
      stage_side <= '0;
      stage_last <= '0;
      stage_side_last <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], out_valid};
      stage_in_range <= {stage_in_range[STAGES-2:0], functional_read};
      stage_side <= {stage_side[STAGES-2:0], out_side};
      stage_last <= {stage_last[STAGES-2:0], out_last};
      stage_side_last <= {stage_side_last[STAGES-2:0], out_side_last};
    end
  end

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < STAGES; i++) begin
        stage_r[i] <= 11'd0;
      end
    end else begin
      stage_r[0] <= out_r[10:0];
      for (int i = 1; i < STAGES; i++) begin
        stage_r[i] <= stage_r[i-1];
      end
    end
  end

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_real <= 16'd0;
      in_imag <= 16'd0;
    end else begin
      in_real <= out_data[31:16];
      in_imag <= out_data[15:0];
    end
  end

  // gain memory, datapath reads before host accesses
  logic        host_pending;
  logic        host_write;
  logic [7:0]  host_address;
  logic [15:0] host_data;
  logic        host_issue;
  logic        host_request;
  logic        host_clk;
  logic        gain_load;
  logic        gain_clk;
  logic        host_go;
  logic        host_answer;
  logic        gain_req;
  logic        gain_we;
  logic [7:0]  gain_address;
  logic [15:0] gain_wdata;
  logic [15:0] gain_rdata;

  always_comb begin
    host_issue = ~functional_read & host_pending;
    host_request = hm_req & (hm_addr[15:8] == 8'h30);
    gain_load = functional_read | host_issue;
  end

  rlp_clock_gate u_cg_host (
    .clk         (clk),
    .enable      (host_request),
    .test_enable (test_mode),
    .gated_clk   (host_clk)
  );

  rlp_clock_gate u_cg_gain (
    .clk         (clk),
    .enable      (gain_load),
    .test_enable (test_mode),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
    end else if (host_request) begin
      host_pending <= 1'b1;
    end else if (host_issue) begin
      host_pending <= 1'b0;
    end
  end

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_write <= 1'b0;
      host_address <= 8'd0;
      host_data <= 16'd0;
    end else begin
      host_write <= hm_we;
      host_address <= hm_addr[7:0];
      host_data <= hm_wdata[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_req <= 1'b0;
      gain_we <= 1'b0;
      host_go <= 1'b0;
      host_answer <= 1'b0;
      hm_rvalid <= 1'b0;
    end else begin
      gain_req <= gain_load;
      gain_we <= host_issue & host_write;
      host_go <= host_issue;
      host_answer <= host_go;
      hm_rvalid <= host_answer;
    end
  end

  // memory address and write data, loaded with each request
  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_address <= 8'd0;
      gain_wdata <= 16'd0;
    end else begin
      gain_address <= functional_read ? out_r[10:3] : host_address;
      gain_wdata <= host_data;
    end
  end

  always_comb begin
    hm_rdata = hm_rvalid ? {16'd0, gain_rdata} : 32'd0;
  end

  rlp_sram_256x16 u_tvg (
    .clk       (clk),
    .bist_clk  (bist_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req       (gain_req),
    .we        (gain_we),
    .addr      (gain_address),
    .wdata     (gain_wdata),
    .wmask     ({16{1'b1}}),
    .rdata     (gain_rdata),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[0])
  );

  // magnitude approximation
  logic [15:0] abs_real;
  logic [15:0] abs_imag;
  logic [15:0] larger;
  logic [15:0] smaller;
  logic [15:0] magnitude;
  logic [15:0] gain;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_real <= 16'd0;
      abs_imag <= 16'd0;
      larger <= 16'd0;
      smaller <= 16'd0;
      magnitude <= 16'd0;
      gain <= 16'd0;
    end else begin
      abs_real <= in_real[15] ? 16'd0 - in_real : in_real;
      abs_imag <= in_imag[15] ? 16'd0 - in_imag : in_imag;
      larger <= (abs_real > abs_imag) ? abs_real : abs_imag;
      smaller <= (abs_real > abs_imag) ? abs_imag : abs_real;
      magnitude <= larger + {2'd0, smaller[15:2]} + {3'd0, smaller[15:3]};
      gain <= gain_rdata;
    end
  end

  // gain product in two halves, then rounding and saturation
  logic [23:0] product_high;
  logic [23:0] product_low;
  logic [31:0] product_sum;
  logic [15:0] line_value;

  always_comb begin
    product_sum = {product_high, 8'd0} + {8'd0, product_low} + 32'd128;
  end

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_high <= 24'd0;
      product_low <= 24'd0;
      line_value <= 16'd0;
    end else begin
      product_high <= magnitude * gain[15:8];
      product_low <= magnitude * gain[7:0];
      line_value <= (product_sum[31:24] != 8'd0) ? 16'hFFFF : product_sum[23:8];
    end
  end

  // packing four samples a word
  logic        sample_valid;
  logic        sample_in_range;
  logic        sample_side;
  logic        sample_last;
  logic        sample_side_last;
  logic [10:0] sample_r;
  logic        pack_valid;
  logic        pack_side;
  logic [8:0]  pack_word;
  logic [63:0] pack_data;
  logic [15:0] pack_lane [4];
  logic [3:0]  pack_lanes;
  logic        flush_pending;
  logic        flush_side;
  logic        flush_side_last;
  logic        word_change;
  logic        push;
  logic [79:0] push_entry;
  logic        pack_load;
  logic        pack_clk;
  logic [3:0]  lane_load;
  logic [3:0]  lane_clk;

  always_comb begin
    sample_valid = stage_valid[STAGES-1];
    sample_in_range = stage_in_range[STAGES-1];
    sample_side = stage_side[STAGES-1];
    sample_last = stage_last[STAGES-1];
    sample_side_last = stage_side_last[STAGES-1];
    sample_r = stage_r[STAGES-1];
    word_change = sample_valid & sample_in_range & pack_valid & ((pack_word != sample_r[10:2]) | (pack_side != sample_side));
    push = word_change | flush_pending;
    pack_load = (sample_valid & sample_in_range) | flush_pending;
    for (int lane = 0; lane < 4; lane++) begin
      lane_load[lane] = sample_valid & sample_in_range & (sample_r[1:0] == lane[1:0]);
    end
    if (word_change) begin
      push_entry = {1'b0, 1'b0, pack_side, pack_word, pack_data, pack_lanes};
    end else begin
      push_entry = {1'b1, flush_side_last, flush_side, pack_word, pack_data, pack_valid ? pack_lanes : 4'd0};
    end
  end

  rlp_clock_gate u_cg_pack (
    .clk         (clk),
    .enable      (pack_load),
    .test_enable (test_mode),
    .gated_clk   (pack_clk)
  );

  always_ff @(posedge pack_clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
      pack_side <= 1'b0;
      pack_word <= 9'd0;
      pack_lanes <= 4'd0;
    end else if (sample_valid && sample_in_range) begin
      pack_valid <= 1'b1;
      pack_side <= sample_side;
      pack_word <= sample_r[10:2];
      if (word_change) begin
        pack_lanes <= 4'd1 << sample_r[1:0];
      end else begin
        pack_lanes <= pack_lanes | (4'd1 << sample_r[1:0]);
      end
    end else begin
      pack_valid <= 1'b0;
      pack_lanes <= 4'd0;
    end
  end

  // one gate a lane of the packed word
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    rlp_clock_gate u_cg_lane (
      .clk         (clk),
      .enable      (lane_load[lane]),
      .test_enable (test_mode),
      .gated_clk   (lane_clk[lane])
    );

    always_ff @(posedge lane_clk[lane] or negedge rst_n) begin
      if (!rst_n) begin
        pack_lane[lane] <= 16'd0;
      end else begin
        pack_lane[lane] <= line_value;
      end
    end
  end

  assign pack_data = {pack_lane[3], pack_lane[2], pack_lane[1], pack_lane[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      flush_side <= 1'b0;
      flush_side_last <= 1'b0;
    end else if (sample_valid && sample_last) begin
      flush_pending <= 1'b1;
      flush_side <= sample_side;
      flush_side_last <= sample_side_last;
    end else if (!word_change) begin
      flush_pending <= 1'b0;
    end
  end

  // write queue, drained in the write slot
  logic [79:0] queue_head;
  logic [79:0] queue_tail;
  logic [1:0]  queue_count;
  logic        pop;
  logic        head_load;
  logic        tail_load;
  logic        head_clk;
  logic        tail_clk;

  always_comb begin
    pop = (slot == 2'd3) & (queue_count != 2'd0);
    write_req = (queue_count != 2'd0);
    {write_side, write_word, write_data, write_lanes} = queue_head[77:0];
    head_load = pop | (push & (queue_count == 2'd0));
    tail_load = push & (pop ? (queue_count == 2'd2) : (queue_count != 2'd0));
  end

  rlp_clock_gate u_cg_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  rlp_clock_gate u_cg_tail (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (test_mode),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
    end else begin
      queue_head <= (pop && queue_count == 2'd2) ? queue_tail : push_entry;
    end
  end

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_tail <= '0;
    end else begin
      queue_tail <= push_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
    end
  end

  // block and side completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_written <= 2'b00;
      side_done <= 1'b0;
      side_done_side <= 1'b0;
    end else begin
      blk_written[0] <= pop & queue_head[79] & ~queue_head[77];
      blk_written[1] <= pop & queue_head[79] & queue_head[77];
      side_done <= pop & queue_head[79] & queue_head[78];
      side_done_side <= queue_head[77];
    end
  end

  // saturation of the ping, from its first block taken to the starboard
  // side's last output; the engine is idle when it takes a block, so no clip
  // of an earlier block is still to come
  logic saturated_since;
  logic ping_end_input;

  always_comb begin
    ping_end_input = out_valid & out_last & out_side_last & out_side;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated_since <= 1'b0;
      ping_saturated <= 1'b0;
      ping_first <= 1'b0;
    end else begin
      if (ping_end_input) begin
        ping_saturated <= saturated_since | sat;
        saturated_since <= 1'b0;
      end else if (ping_taken) begin
        saturated_since <= 1'b0;
      end else if (sat) begin
        saturated_since <= 1'b1;
      end
      // port block 0 too, for a ping whose starboard block 0 was dropped
      ping_first <= out_valid & (out_side ? (out_r == -12'sd129) : (out_r == 12'sd0));
    end
  end

  // clock requests
  logic [2:0] bist_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_hold <= 3'b000;
    end else begin
      bist_hold <= {bist_hold[1:0], bist_bus[14]};
    end
  end

  always_comb begin
    busy = (|stage_valid) | flush_pending | (queue_count != 2'd0);
    clk_en = busy | out_valid | sat | (|blk_written) | side_done | ping_first | hm_active | hm_req | host_pending | host_go | host_answer | hm_rvalid | bist_bus[14] | (|bist_hold);
  end

endmodule
