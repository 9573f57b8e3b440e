module rlp_resampler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        clk_en,
  output logic        busy,
  output logic        line_active,
  input  logic        hold_req,
  input  logic [1:0]  slot,
  input  logic [3:0]  line_shift,
  input  logic        write_req,
  input  logic        write_side,
  input  logic [8:0]  write_word,
  input  logic [63:0] write_data,
  input  logic [3:0]  write_lanes,
  input  logic        side_done,
  input  logic        side_done_side,
  input  logic        track_req,
  input  logic        track_side,
  input  logic [8:0]  track_word,
  output logic [63:0] track_data,
  input  logic        line_request,
  input  logic [14:0] altitude,
  input  logic        line_detected,
  input  logic        line_full,
  input  logic        line_saturated,
  input  logic [7:0]  line_number,
  output logic [7:0]  byte_data,
  output logic        byte_valid,
  output logic        byte_start,
  output logic        ping_done,
  output logic        line_overrun,
  input  logic        bist_clk,
  input  logic [14:0] bist_bus,
  output logic [1:0]  bist_fail
);

  localparam logic [11:0] LAST_POSITION = 12'd2051;
  localparam logic [11:0] PROLOGUE = 12'hFFF;
  localparam logic [15:0] LAST_SLANT = 16'd32752;

  // line request waiting for the resampler; BIST overwrites the line
  // memories, so a request still waiting when it starts is dropped
  logic        request_pending;
  logic [14:0] pending_altitude;
  logic [2:0]  pending_flags;
  logic [7:0]  pending_number;
  logic        line_start_now;
  logic        pending_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
    end else if (bist_bus[14]) begin
      request_pending <= 1'b0;
    end else if (line_request) begin
      request_pending <= 1'b1;
    end else if (line_start_now) begin
      request_pending <= 1'b0;
    end
  end

  rlp_clock_gate u_cg_pending (
    .clk         (clk),
    .enable      (line_request),
    .test_enable (test_mode),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_altitude <= 15'd0;
      pending_flags <= 3'd0;
      pending_number <= 8'd0;
    end else begin
      pending_altitude <= altitude;
      pending_flags <= {line_detected, line_full, line_saturated};
      pending_number <= line_number;
    end
  end

  // line sequence, one byte a group of four cycles
  logic        line_on;
  logic        line_side;
  logic [11:0] position;
  logic [14:0] header_altitude;
  logic [2:0]  header_flags;
  logic [7:0]  header_number;
  logic [1:0]  overrun_flag;
  logic        group_end;
  logic        line_end;
  logic [7:0]  sample_byte;
  logic [7:0]  next_byte;
  logic [11:0] next_position;
  logic        ping_ending;
  logic        header_clk;

  always_comb begin
    group_end = (slot == 2'd3);
    line_start_now = group_end & ~line_on & request_pending & ~hold_req;
    line_end = group_end & line_on & (position == LAST_POSITION);
    next_position = position + 12'd1;
    case (next_position)
      12'd0: next_byte = {line_side, overrun_flag[line_side], header_flags, 3'd0};
      12'd1: next_byte = header_number;
      12'd2: next_byte = {1'b0, header_altitude[14:8]};
      12'd3: next_byte = header_altitude[7:0];
      default: next_byte = sample_byte;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_on <= 1'b0;
      line_side <= 1'b0;
      position <= PROLOGUE;
      byte_data <= 8'd0;
      byte_valid <= 1'b0;
      byte_start <= 1'b0;
      ping_ending <= 1'b0;
      ping_done <= 1'b0;
    end else begin
      // the last byte leaves the pins at the end of the next group
      if (line_end && line_side) begin
        ping_ending <= 1'b1;
      end else if (group_end) begin
        ping_ending <= 1'b0;
      end
      ping_done <= ping_ending & group_end;
      if (line_start_now) begin
        line_on <= 1'b1;
        line_side <= 1'b0;
        position <= PROLOGUE;
      end else if (line_end) begin
        line_on <= ~line_side;
        line_side <= 1'b1;
        position <= PROLOGUE;
        byte_data <= 8'd0;
        byte_valid <= 1'b0;
      end else if (group_end && line_on) begin
        position <= next_position;
        byte_data <= next_byte;
        byte_valid <= 1'b1;
        byte_start <= (next_position == 12'd0);
      end
    end
  end

  rlp_clock_gate u_cg_header (
    .clk         (clk),
    .enable      (line_start_now),
    .test_enable (test_mode),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_altitude <= 15'd0;
      header_flags <= 3'd0;
      header_number <= 8'd0;
    end else begin
      header_altitude <= pending_altitude;
      header_flags <= pending_flags;
      header_number <= pending_number;
    end
  end

  // slant index s = isqrt(256 (g*g + h*h)), kept with the residual 256 (g*g + h*h) - s*s
  // s starts at 16 h with no residual and rises by 16 at most a step, so trials of
  // 16 or 8, then 4, then 1 to 3 find the next s in the four cycles of a byte
  logic [15:0] slant;
  logic [21:0] residual;
  logic [10:0] ground;
  logic [15:0] trial_slant;
  logic [21:0] trial_residual;
  logic        iterate;
  logic [22:0] left_16;
  logic [22:0] left_8;
  logic [22:0] left_4;
  logic [22:0] left_3;
  logic [22:0] left_2;
  logic [22:0] left_1;

  // a trial of t fits when the residual minus (s + t)^2 - s^2 has no borrow
  always_comb begin
    iterate = line_on & (position != 12'd0) & (position != PROLOGUE);
    left_16 = {1'b0, trial_residual} - {2'b0, trial_slant, 5'd0} - 23'd256;
    left_8 = {1'b0, trial_residual} - {3'b0, trial_slant, 4'd0} - 23'd64;
    left_4 = {1'b0, trial_residual} - {4'b0, trial_slant, 3'd0} - 23'd16;
    left_3 = {1'b0, trial_residual} - {5'b0, trial_slant, 2'd0} - {6'b0, trial_slant, 1'b0} - 23'd9;
    left_2 = {1'b0, trial_residual} - {5'b0, trial_slant, 2'd0} - 23'd4;
    left_1 = {1'b0, trial_residual} - {6'b0, trial_slant, 1'b1};
  end

  // slant, residual and ground step once a group, the trials in the other three slots
  logic slant_clk;
  logic trial_clk;

  rlp_clock_gate u_cg_slant (
    .clk         (clk),
    .enable      (line_on & (slot == 2'd3) & (position != PROLOGUE)),
    .test_enable (test_mode),
    .gated_clk   (slant_clk)
  );

  rlp_clock_gate u_cg_trial (
    .clk         (clk),
    .enable      (iterate & (slot != 2'd3)),
    .test_enable (test_mode),
    .gated_clk   (trial_clk)
  );

  always_ff @(posedge slant_clk or negedge rst_n) begin
    if (!rst_n) begin
      slant <= 16'd0;
      residual <= 22'd0;
      ground <= 11'd0;
    end else if (position == 12'd0) begin
      slant <= {1'b0, header_altitude[14:4], 4'd0};
      residual <= 22'd0;
      ground <= 11'd0;
    end else begin
      ground <= ground + 11'd1;
      if (!left_3[22]) begin
        slant <= trial_slant + 16'd3;
        residual <= left_3[21:0];
      end else if (!left_2[22]) begin
        slant <= trial_slant + 16'd2;
        residual <= left_2[21:0];
      end else if (!left_1[22]) begin
        slant <= trial_slant + 16'd1;
        residual <= left_1[21:0];
      end else begin
        slant <= trial_slant;
        residual <= trial_residual;
      end
    end
  end

  always_ff @(posedge trial_clk or negedge rst_n) begin
    if (!rst_n) begin
      trial_slant <= 16'd0;
      trial_residual <= 22'd0;
    end else begin
      case (slot)
        2'd0: begin
          trial_slant <= slant;
          trial_residual <= residual + {2'b0, ground, 9'd0} + 22'd256;
        end
        2'd1: begin
          if (!left_16[22]) begin
            trial_slant <= trial_slant + 16'd16;
            trial_residual <= left_16[21:0];
          end else if (!left_8[22]) begin
            trial_slant <= trial_slant + 16'd8;
            trial_residual <= left_8[21:0];
          end
        end
        default: begin
          if (!left_4[22]) begin
            trial_slant <= trial_slant + 16'd4;
            trial_residual <= left_4[21:0];
          end
        end
      endcase
    end
  end

  // read addresses of the next output
  logic [11:0] slant_index;
  logic [11:0] upper_index;
  logic [8:0]  lower_word;
  logic [8:0]  upper_word;
  logic [1:0]  lower_lane;
  logic [1:0]  upper_lane;
  logic [3:0]  fraction;
  logic        beyond;
  logic        upper_valid;
  logic        reading;
  logic        address_clk;

  rlp_clock_gate u_cg_address (
    .clk         (clk),
    .enable      (iterate & (slot == 2'd3)),
    .test_enable (test_mode),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_word <= 9'd0;
      upper_word <= 9'd0;
      lower_lane <= 2'd0;
      upper_lane <= 2'd0;
      fraction <= 4'd0;
      beyond <= 1'b0;
      upper_valid <= 1'b0;
    end else begin
      lower_word <= slant_index[10:2];
      lower_lane <= slant_index[1:0];
      upper_word <= upper_index[10:2];
      upper_lane <= upper_index[1:0];
      upper_valid <= ~upper_index[11];
      fraction <= slant[3:0];
      beyond <= (slant > LAST_SLANT);
    end
  end

  always_comb begin
    slant_index = slant[15:4];
    upper_index = slant[15:4] + 12'd1;
    reading = line_on & (position >= 12'd2) & (position <= 12'd2049) & ~beyond;
  end

  // memory bist window
  logic [2:0] bist_hold;
  logic       bist_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_hold <= 3'b000;
    end else begin
      bist_hold <= {bist_hold[1:0], bist_bus[14]};
    end
  end

  always_comb begin
    bist_active = bist_bus[14] | (|bist_hold);
  end

  // memory requests: slot 0 write, 1 and 2 resampler reads, 3 tracker read
  logic [1:0]  memory_req;
  logic [1:0]  memory_req_delay;
  logic [1:0]  memory_we;
  logic [8:0]  memory_address [2];
  logic [63:0] memory_wdata [2];
  logic [3:0]  memory_lanes [2];
  logic [63:0] memory_rdata [2];
  logic        track_side_read;
  logic [8:0]  address_next;
  logic [1:0]  request_next;
  logic [1:0]  write_next;
  logic [1:0]  read_next;

  // word in each wrapper's read data register
  logic [8:0]  rdata_word [2];
  logic [1:0]  rdata_known;
  logic [1:0]  rdata_match;

  // a resampler read is skipped when the wrapper still holds its word, because
  // the data then stay in place until the read would have landed
  always_comb begin
    case (slot)
      2'd3: address_next = write_word;
      2'd0: address_next = lower_word;
      2'd1: address_next = upper_word;
      default: address_next = track_word;
    endcase
    for (int side = 0; side < 2; side++) begin
      rdata_match[side] = rdata_known[side] & (rdata_word[side] == address_next);
      write_next[side] = (slot == 2'd3) & write_req & (write_side == side[0]);
      case (slot)
        2'd3: request_next[side] = write_next[side];
        2'd0: request_next[side] = reading & (line_side == side[0]) & ~rdata_match[side];
        2'd1: request_next[side] = reading & upper_valid & (line_side == side[0]) & ~rdata_match[side];
        default: request_next[side] = track_req & (track_side == side[0]);
      endcase
      read_next[side] = request_next[side] & ~write_next[side];
    end
  end

  // a write to the held word or a bist run leaves the read data unknown
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_req <= 2'b00;
      memory_req_delay <= 2'b00;
      memory_we <= 2'b00;
      rdata_known <= 2'b00;
      track_side_read <= 1'b0;
    end else begin
      memory_req <= request_next;
      memory_req_delay <= memory_req;
      memory_we <= write_next;
      for (int side = 0; side < 2; side++) begin
        if (bist_active) begin
          rdata_known[side] <= 1'b0;
        end else if (read_next[side]) begin
          rdata_known[side] <= 1'b1;
        end else if (write_next[side] && rdata_match[side]) begin
          rdata_known[side] <= 1'b0;
        end
      end
      if (slot == 2'd2 && track_req) begin
        track_side_read <= track_side;
      end
    end
  end

  // address, write data and held word registers per side
  logic [1:0] request_clk;
  logic [1:0] write_clk;
  logic [1:0] word_clk;

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [8:0]  side_address;
    logic [63:0] side_wdata;
    logic [3:0]  side_lanes;
    logic [8:0]  side_word;

    rlp_clock_gate u_cg_request (
      .clk         (clk),
      .enable      (request_next[side]),
      .test_enable (test_mode),
      .gated_clk   (request_clk[side])
    );

    rlp_clock_gate u_cg_write (
      .clk         (clk),
      .enable      (write_next[side]),
      .test_enable (test_mode),
      .gated_clk   (write_clk[side])
    );

    rlp_clock_gate u_cg_word (
      .clk         (clk),
      .enable      (read_next[side]),
      .test_enable (test_mode),
      .gated_clk   (word_clk[side])
    );

    always_ff @(posedge request_clk[side] or negedge rst_n) begin
      if (!rst_n) begin
        side_address <= 9'd0;
      end else begin
        side_address <= address_next;
      end
    end

    always_ff @(posedge write_clk[side] or negedge rst_n) begin
      if (!rst_n) begin
        side_wdata <= 64'd0;
        side_lanes <= 4'd0;
      end else begin
        side_wdata <= write_data;
        side_lanes <= write_lanes;
      end
    end

    always_ff @(posedge word_clk[side] or negedge rst_n) begin
      if (!rst_n) begin
        side_word <= 9'd0;
      end else begin
        side_word <= address_next;
      end
    end

    assign memory_address[side] = side_address;
    assign memory_wdata[side] = side_wdata;
    assign memory_lanes[side] = side_lanes;
    assign rdata_word[side] = side_word;
  end

  always_comb begin
    track_data = memory_rdata[track_side_read];
  end

  // interpolation between line[i] and line[i+1]
  // read data are taken in the cycle they arrive, because the next read replaces them
  logic [63:0] side_rdata;
  logic [15:0] lower_value;
  logic [15:0] upper_value;
  logic [1:0]  held_upper_lane;
  logic        held_upper_valid;
  logic [3:0]  held_fraction;
  logic        held_beyond;
  logic [19:0] lower_product;
  logic [19:0] upper_product;
  logic [20:0] blend;
  logic [15:0] blend_shifted;
  logic [3:0]  shift;
  logic [4:0]  lower_weight;

  always_comb begin
    side_rdata = memory_rdata[line_side];
    blend = {1'b0, lower_product} + {1'b0, upper_product};
    shift = (line_shift > 4'd8) ? 4'd8 : line_shift;
    lower_weight = 5'd16 - {1'b0, held_fraction};
    blend_shifted = blend[19:4] >> shift;
  end

  // one register group a slot, each on its own clock gate
  logic lower_clk;
  logic upper_clk;
  logic product_clk;
  logic sample_clk;

  rlp_clock_gate u_cg_lower (
    .clk         (clk),
    .enable      (line_on & (slot == 2'd3)),
    .test_enable (test_mode),
    .gated_clk   (lower_clk)
  );

  rlp_clock_gate u_cg_upper (
    .clk         (clk),
    .enable      (line_on & (slot == 2'd0)),
    .test_enable (test_mode),
    .gated_clk   (upper_clk)
  );

  rlp_clock_gate u_cg_product (
    .clk         (clk),
    .enable      (line_on & (slot == 2'd1)),
    .test_enable (test_mode),
    .gated_clk   (product_clk)
  );

  rlp_clock_gate u_cg_sample (
    .clk         (clk),
    .enable      (line_on & (slot == 2'd2)),
    .test_enable (test_mode),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge lower_clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_value <= 16'd0;
      held_upper_lane <= 2'd0;
      held_upper_valid <= 1'b0;
      held_fraction <= 4'd0;
      held_beyond <= 1'b0;
    end else begin
      lower_value <= side_rdata[16*lower_lane +: 16];
      held_upper_lane <= upper_lane;
      held_upper_valid <= upper_valid;
      held_fraction <= fraction;
      held_beyond <= beyond;
    end
  end

  always_ff @(posedge upper_clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_value <= 16'd0;
    end else begin
      upper_value <= held_upper_valid ? side_rdata[16*held_upper_lane +: 16] : 16'd0;
    end
  end

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_product <= 20'd0;
      upper_product <= 20'd0;
    end else begin
      lower_product <= lower_value * lower_weight;
      upper_product <= upper_value * held_fraction;
    end
  end

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_byte <= 8'd0;
    end else if (held_beyond) begin
      sample_byte <= 8'd0;
    end else begin
      sample_byte <= (blend_shifted > 16'd255) ? 8'd255 : blend_shifted[7:0];
    end
  end

  // overrun: a block write to a line that is still owed and not yet passed.
  // The port line stays unconfirmed until the starboard side of its ping is
  // done. A port write while it is unconfirmed belongs to a later ping, so the
  // ping was ended by CTRL.RUN and its line is never sent.
  logic [1:0] owed;
  logic       port_unconfirmed;
  logic       port_released;
  logic       written_passed;
  logic       overrun;

  always_comb begin
    port_released = group_end & write_req & ~write_side & port_unconfirmed;
    written_passed = iterate & (line_side == write_side) & ({1'b0, write_word} < slant[15:6]);
    overrun = group_end & write_req & owed[write_side] & ~written_passed & ~(~write_side & port_unconfirmed);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_unconfirmed <= 1'b0;
    end else if (side_done) begin
      port_unconfirmed <= ~side_done_side;
    end else if (bist_bus[14] | port_released) begin
      port_unconfirmed <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= 2'b00;
      overrun_flag <= 2'b00;
      line_overrun <= 1'b0;
    end else begin
      line_overrun <= overrun;
      for (int side = 0; side < 2; side++) begin
        if (side_done && side_done_side == side[0]) begin
          owed[side] <= 1'b1;
        end else if (bist_bus[14] || (port_released && side == 0)) begin
          owed[side] <= 1'b0;
        end else if (line_end && line_side == side[0]) begin
          owed[side] <= 1'b0;
        end
        if (overrun && write_side == side[0]) begin
          overrun_flag[side] <= 1'b1;
        end else if (group_end && line_on && next_position == 12'd0 && line_side == side[0]) begin
          overrun_flag[side] <= 1'b0;
        end
      end
    end
  end

  // line memories, each on its own clock gate
  logic [1:0] memory_clk;

  rlp_clock_gate u_cg_line_port (
    .clk         (clk),
    .enable      (memory_req[0] | memory_req_delay[0] | bist_active),
    .test_enable (test_mode),
    .gated_clk   (memory_clk[0])
  );

  rlp_clock_gate u_cg_line_stbd (
    .clk         (clk),
    .enable      (memory_req[1] | memory_req_delay[1] | bist_active),
    .test_enable (test_mode),
    .gated_clk   (memory_clk[1])
  );

  rlp_sram_512x64 u_line_port (
    .clk       (memory_clk[0]),
    .bist_clk  (bist_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req       (memory_req[0]),
    .we        (memory_we[0]),
    .addr      (memory_address[0]),
    .wdata     (memory_wdata[0]),
    .wmask     ({{16{memory_lanes[0][3]}}, {16{memory_lanes[0][2]}}, {16{memory_lanes[0][1]}}, {16{memory_lanes[0][0]}}}),
    .rdata     (memory_rdata[0]),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[0])
  );

  rlp_sram_512x64 u_line_stbd (
    .clk       (memory_clk[1]),
    .bist_clk  (bist_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .req       (memory_req[1]),
    .we        (memory_we[1]),
    .addr      (memory_address[1]),
    .wdata     (memory_wdata[1]),
    .wmask     ({{16{memory_lanes[1][3]}}, {16{memory_lanes[1][2]}}, {16{memory_lanes[1][1]}}, {16{memory_lanes[1][0]}}}),
    .rdata     (memory_rdata[1]),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[1])
  );

  // clock requests
  always_comb begin
    busy = line_on;
    line_active = line_on;
    clk_en = line_on | request_pending | line_request | side_done | write_req | track_req | (|memory_req) | (|memory_req_delay) | ping_ending | ping_done | line_overrun | bist_active;
  end

endmodule
