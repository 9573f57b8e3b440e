module rlp_mbist (
  input  logic        clk,
  input  logic        bist_clk,
  input  logic        rst_n,
  output logic        clk_en,
  input  logic        mbist_start,
  output logic        hold_req,
  output logic        hold_wanted,
  input  logic        hold_grant,
  output logic [14:0] bist_bus,
  input  logic [10:0] bist_fail,
  output logic [11:0] mbist_result
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    ENTER,
    MARCH,
    DRAIN,
    FINISH,
    DONE,
    LEAVE
  } state_t;

  localparam logic [8:0] LAST_ADDRESS = 9'd511;

  logic        request;
  logic [1:0]  settle;
  logic        armed;
  logic        start;
  state_t      state;
  logic [3:0]  wait_count;
  logic [2:0]  element;
  logic        phase;
  logic        checkerboard;
  logic [8:0]  address;
  logic        descending;
  logic        element_write;
  logic        element_polarity;
  logic        single_operation;
  logic        address_end;
  logic        element_end;
  logic [10:0] fail_result;
  logic        done;

  // request from the tck domain
  rlp_sync u_sync_start (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_start),
    .q     (request)
  );

  // The synchronizer reads 0 for two edges after reset whatever the instruction
  // is, so a low request counts only once it has settled. A reset with MBIST still
  // loaded therefore does not arm the controller.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'b00;
      armed <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (start) begin
        armed <= 1'b0;
      end else if (settle[1] & ~request) begin
        armed <= 1'b1;
      end
    end
  end

  assign start = request & armed & (state == IDLE);

  // the hold is granted only while MBIST is still loaded, and not while a
  // withdrawn request waits in LEAVE
  assign hold_wanted = request & (state == HOLD);
  assign clk_en = start | (state != IDLE);

  // march c- elements: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0
  assign single_operation = (element == 3'd0) | (element == 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign element_write = (element == 3'd0) | (~single_operation & phase);
  assign element_polarity = (element == 3'd2) | (element == 3'd4);
  assign address_end = descending ? (address == 9'd0) : (address == LAST_ADDRESS);
  assign element_end = address_end & (single_operation | phase);

  // sequencer
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      element <= '0;
      phase <= 1'b0;
      checkerboard <= 1'b0;
      address <= '0;
      hold_req <= 1'b0;
      bist_bus <= '0;
      fail_result <= '0;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= HOLD;
            hold_req <= 1'b1;
            fail_result <= '0;
            done <= 1'b0;
          end
        end

        HOLD: begin
          if (~request) begin
            state <= LEAVE;
            wait_count <= '0;
          end else if (hold_grant) begin
            state <= ENTER;
            wait_count <= '0;
            bist_bus[14] <= 1'b1;
            bist_bus[13] <= 1'b1;
          end
        end

        // the collars need three edges before they pass an operation
        ENTER: begin
          bist_bus[13] <= 1'b0;
          wait_count <= wait_count + 4'd1;
          if (~request) begin
            state <= LEAVE;
            wait_count <= '0;
            bist_bus <= '0;
          end else if (wait_count == 4'd3) begin
            state <= MARCH;
            element <= '0;
            phase <= 1'b0;
            checkerboard <= 1'b0;
            address <= '0;
          end
        end

        MARCH: begin
          if (~request) begin
            state <= LEAVE;
            wait_count <= '0;
            bist_bus <= '0;
          end else begin
            bist_bus[12] <= 1'b1;
            bist_bus[11] <= element_write;
            bist_bus[10] <= element_polarity ^ (element_write & ~single_operation);
            bist_bus[9] <= checkerboard;
            bist_bus[8:0] <= address;

            if (~single_operation & ~phase) begin
              phase <= 1'b1;
            end else begin
              phase <= 1'b0;
            end

            if (element_end) begin
              if (element == 3'd5) begin
                element <= 3'd0;
                address <= '0;
                checkerboard <= 1'b1;
                if (checkerboard) begin
                  state <= DRAIN;
                  wait_count <= '0;
                end
              end else begin
                element <= element + 3'd1;
                address <= (element == 3'd2 | element == 3'd3) ? LAST_ADDRESS : 9'd0;
              end
            end else if (single_operation | phase) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end
          end
        end

        // last compare lands four edges after its operation leaves the bus
        DRAIN: begin
          bist_bus[12:0] <= '0;
          wait_count <= wait_count + 4'd1;
          if (~request) begin
            state <= LEAVE;
            wait_count <= '0;
            bist_bus <= '0;
          end else if (wait_count == 4'd7) begin
            state <= FINISH;
          end
        end

        // fail bits settle a cycle before done so that a capture seeing done sees them too
        FINISH: begin
          fail_result <= bist_fail;
          bist_bus[14] <= 1'b0;
          state <= DONE;
        end

        DONE: begin
          done <= 1'b1;
          if (~request) begin
            state <= LEAVE;
            wait_count <= '0;
          end
        end

        // collars leave bist mode before the hold is released
        LEAVE: begin
          bist_bus <= '0;
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd3) begin
            state <= IDLE;
            hold_req <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign mbist_result = {fail_result, done};

endmodule
