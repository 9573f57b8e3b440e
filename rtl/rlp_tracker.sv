module rlp_tracker (
  input  logic        clk,
  input  logic        rst_n,
  output logic        clk_en,
  output logic        busy,
  input  logic        bist_mode,
  input  logic        hold_req,
  input  logic [1:0]  slot,
  input  logic        ping_start,
  input  logic [15:0] ping_count,
  input  logic [15:0] threshold,
  input  logic [10:0] gate,
  input  logic [10:0] blank,
  input  logic [2:0]  track_shift,
  input  logic [7:0]  miss_limit,
  input  logic        side_done,
  input  logic        side_done_side,
  input  logic        ping_saturated,
  input  logic        ping_first,
  output logic        track_req,
  output logic        track_side,
  output logic [8:0]  track_word,
  input  logic [63:0] track_data,
  output logic [14:0] altitude,
  output logic        full_search,
  output logic        line_request,
  output logic        line_detected,
  output logic        line_full,
  output logic        line_saturated,
  output logic [7:0]  line_number
);

  typedef enum logic [2:0] {
    IDLE,
    WINDOW,
    CLAMP,
    START,
    SEARCH,
    COMBINE,
    DIFFERENCE,
    UPDATE
  } state_t;

  state_t state;

  // sides waiting for a search, port first. BIST overwrites the line
  // memories, so a side still waiting when it starts is dropped.
  logic [1:0] pending;
  logic       search_side;
  logic       take_side;
  logic       next_side;

  always_comb begin
    take_side = (state == IDLE) & (|pending) & ~hold_req;
    next_side = ~pending[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 2'b00;
      search_side <= 1'b0;
    end else if (bist_mode) begin
      pending <= 2'b00;
    end else begin
      if (side_done && !side_done_side) begin
        pending[0] <= 1'b1;
      end else if (take_side && !next_side) begin
        pending[0] <= 1'b0;
      end
      if (side_done && side_done_side) begin
        pending[1] <= 1'b1;
      end else if (take_side && next_side) begin
        pending[1] <= 1'b0;
      end
      if (take_side) begin
        search_side <= next_side;
      end
    end
  end

  // search window
  logic signed [12:0] window_low;
  logic [11:0]        window_high;
  logic [10:0]        low;
  logic [10:0]        high;
  logic               window_empty;
  logic [10:0]        altitude_whole;

  always_comb begin
    altitude_whole = altitude[14:4];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_low <= 13'sd0;
      window_high <= 12'd0;
      low <= 11'd0;
      high <= 11'd0;
      window_empty <= 1'b0;
    end else begin
      if (state == WINDOW) begin
        if (full_search) begin
          window_low <= $signed({2'b00, blank});
          window_high <= 12'd2047;
        end else begin
          window_low <= $signed({2'b00, altitude_whole}) - $signed({2'b00, gate});
          window_high <= {1'b0, altitude_whole} + {1'b0, gate};
        end
      end
      if (state == CLAMP) begin
        low <= (window_low > $signed({2'b00, blank})) ? window_low[10:0] : blank;
        high <= window_high[11] ? 11'd2047 : window_high[10:0];
      end
      if (state == START) begin
        window_empty <= (low > high);
      end
    end
  end

  // reads in the tracker slot, checked four samples at a time
  logic [8:0]  next_word;
  logic        issued;
  logic [8:0]  issued_word;
  logic        check_valid;
  logic [8:0]  check_word;
  logic [63:0] check_data;
  logic [3:0]  lane_hit;
  logic        found;
  logic [1:0]  found_lane;
  logic        search_end;

  always_comb begin
    track_req = (state == SEARCH) & ~window_empty & (next_word <= high[10:2]);
    track_side = search_side;
    track_word = next_word;
    for (int lane = 0; lane < 4; lane++) begin
      lane_hit[lane] = (check_data[16*lane +: 16] > threshold) & ((check_word != low[10:2]) | (lane[1:0] >= low[1:0])) & ((check_word != high[10:2]) | (lane[1:0] <= high[1:0]));
    end
    found = check_valid & (|lane_hit);
    found_lane = lane_hit[0] ? 2'd0 : lane_hit[1] ? 2'd1 : lane_hit[2] ? 2'd2 : 2'd3;
    search_end = (state == SEARCH) & (window_empty | ((slot == 2'd2) & check_valid & (found | (check_word == high[10:2]))));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word <= 9'd0;
      issued <= 1'b0;
      issued_word <= 9'd0;
      check_valid <= 1'b0;
      check_word <= 9'd0;
      check_data <= 64'd0;
    end else begin
      if (state == START) begin
        next_word <= low[10:2];
        issued <= 1'b0;
        check_valid <= 1'b0;
      end else if (slot == 2'd2) begin
        if (track_req) begin
          next_word <= next_word + 9'd1;
        end
        issued <= track_req;
        issued_word <= next_word;
      end else if (slot == 2'd1) begin
        check_valid <= issued;
        check_word <= issued_word;
        check_data <= track_data;
      end
    end
  end

  // results of the two sides
  logic [1:0]  detected;
  logic [10:0] detection [2];
  logic        port_searched;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detected <= 2'b00;
      detection[0] <= 11'd0;
      detection[1] <= 11'd0;
      port_searched <= 1'b0;
    end else begin
      if (search_end) begin
        detected[search_side] <= ~window_empty & found;
        detection[search_side] <= {check_word, found_lane};
        if (!search_side) begin
          port_searched <= 1'b1;
        end
      end
      if (state == UPDATE) begin
        port_searched <= 1'b0;
      end
    end
  end

  // ping end: combined detection and altitude update
  logic               ping_detected;
  logic [10:0]        ping_detection;
  logic signed [15:0] difference;
  logic signed [15:0] step;
  logic [15:0]        filtered;
  logic [7:0]         miss_count;
  logic [7:0]         miss_next;
  logic [7:0]         miss_bound;
  logic               port_valid;

  always_comb begin
    port_valid = port_searched & detected[0];
    step = difference >>> track_shift;
    filtered = {1'b0, altitude} + step;
    miss_next = (miss_count == 8'd255) ? 8'd255 : miss_count + 8'd1;
    miss_bound = (miss_limit == 8'd0) ? 8'd1 : miss_limit;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ping_detected <= 1'b0;
      ping_detection <= 11'd0;
      difference <= 16'sd0;
    end else begin
      if (state == COMBINE) begin
        ping_detected <= port_valid | detected[1];
        if (port_valid && (!detected[1] || detection[0] < detection[1])) begin
          ping_detection <= detection[0];
        end else begin
          ping_detection <= detection[1];
        end
      end
      if (state == DIFFERENCE) begin
        difference <= $signed({1'b0, ping_detection, 4'd0}) - $signed({1'b0, altitude});
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      altitude <= 15'd0;
      full_search <= 1'b1;
      miss_count <= 8'd0;
    end else if (state == UPDATE) begin
      if (ping_detected) begin
        altitude <= full_search ? {ping_detection, 4'd0} : filtered[14:0];
        full_search <= 1'b0;
        miss_count <= 8'd0;
      end else if (!full_search) begin
        miss_count <= miss_next;
        full_search <= (miss_next >= miss_bound);
      end
    end
  end

  // ping numbers: the newest accepted ping, and the ping whose blocks are in flight
  logic [7:0] number_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      number_next <= 8'd0;
      line_number <= 8'd0;
    end else begin
      if (ping_start) begin
        number_next <= ping_count[7:0] - 8'd1;
      end
      if (ping_first) begin
        line_number <= number_next;
      end
    end
  end

  // line request with the header flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_request <= 1'b0;
      line_detected <= 1'b0;
      line_full <= 1'b0;
      line_saturated <= 1'b0;
    end else begin
      line_request <= (state == UPDATE);
      if (state == UPDATE) begin
        line_detected <= ping_detected;
        line_full <= full_search;
        line_saturated <= ping_saturated;
      end
    end
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take_side) begin
            state <= WINDOW;
          end
        end
        WINDOW: state <= CLAMP;
        CLAMP: state <= START;
        START: state <= SEARCH;
        SEARCH: begin
          if (search_end) begin
            state <= search_side ? COMBINE : IDLE;
          end
        end
        COMBINE: state <= DIFFERENCE;
        DIFFERENCE: state <= UPDATE;
        UPDATE: state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  always_comb begin
    busy = (state != IDLE);
    clk_en = busy | (|pending) | side_done | ping_start | ping_first | line_request | bist_mode;
  end

endmodule
