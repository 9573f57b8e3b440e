module rlp_engine_sequencer #(
  parameter int ENGINE_MULTIPLIERS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        clk_en,
  input  logic [8:0]  fwd_scale,
  input  logic [8:0]  inv_scale,
  input  logic        hold_req,
  input  logic        blk_req,
  input  logic        blk_side,
  input  logic [11:0] blk_base,
  input  logic        blk_last,
  output logic        blk_ack,
  output logic        stg_rd_req,
  output logic        stg_rd_side,
  output logic [8:0]  stg_rd_addr,
  input  logic        stg_rd_ack,
  output logic        out_valid,
  output logic        out_side,
  output logic [11:0] out_r,
  output logic        out_last,
  output logic        out_side_last,
  output logic        busy,
  output logic        idle,
  input  logic        hm_active,
  input  logic        hm_req,
  input  logic        host_pending,
  input  logic        bist_mode,
  output logic        inverse,
  output logic        fused,
  output logic        halve,
  output logic        read_pair,
  output logic        single,
  output logic [8:0]  low_mask,
  output logic [8:0]  span,
  output logic        read_enable,
  output logic        read_parity,
  output logic [8:0]  read_index,
  output logic        twiddle_read,
  output logic [7:0]  twiddle_index,
  output logic        replica_read,
  output logic [8:0]  replica_index,
  output logic        crossbar_parity,
  output logic        crossbar_load,
  output logic        valid_pre,
  output logic        second_pre,
  output logic        valid_product,
  output logic        valid_post,
  output logic        write_low_enable,
  output logic        write_high_enable,
  output logic        write_pair,
  output logic        write_parity,
  output logic [8:0]  write_index,
  output logic        load_select,
  output logic        load_zero
);

  localparam int LAST_STAGE = 17;

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_LOAD,
    MODE_TRANSFORM,
    MODE_UNLOAD
  } mode_t;

  mode_t       mode;
  logic        issuing;
  logic [4:0]  stage;
  logic [8:0]  count;
  logic [12:0] position;
  logic [8:0]  load_last;
  logic [11:0] base;
  logic [17:0] schedule;
  logic [3:0]  twiddle_shift;
  logic [12:0] position_next;
  logic        write_pair_stage;

  logic [8:1]  token_valid;
  logic [8:1]  token_phase;
  logic [8:1]  token_parity;
  logic [8:0]  token_index [1:8];
  logic [3:1]  unload_valid;
  logic [3:1]  load_valid;
  logic [3:1]  load_empty;
  logic [3:1]  load_parity;
  logic [8:0]  load_index [1:3];

  logic        take;
  logic        rotate;
  logic [8:0]  first_index;
  logic [12:0] first_position;
  logic        wrap;
  logic        load_active;
  logic        load_accept;
  logic        one_multiplier_fused;
  logic        transform_issue;
  logic        unload_issue;
  logic        issue_phase;
  logic [8:0]  last_count;
  logic        transform_drained;
  logic        load_drained;
  logic        finish;
  logic [4:0]  next_stage;
  logic [3:0]  next_position;
  logic        next_inverse;
  logic        next_fused;
  logic        next_read_pair;
  logic [3:0]  next_shift;
  logic [8:0]  next_span;

  // block hand-over
  // the block is latched in the cycle of the acknowledge, so a waiting block
  // that is replaced in the next cycle cannot be taken with the old base
  assign take = (mode == MODE_IDLE) & blk_req & !hold_req;
  assign blk_ack = take;
  assign idle = mode == MODE_IDLE;

  // staging reads, count is the operand n and position the sample b + n
  // the starboard's last block starts at address 0 and not at its oldest sample,
  // because the next ping's first samples are written there while it loads
  // samples before the ping entered as zero
  assign rotate = blk_side & blk_last;
  assign first_index = rotate ? 9'd0 - blk_base[8:0] : 9'd0;
  assign first_position = {blk_base[11], blk_base} + {4'd0, first_index};
  assign wrap = count == 9'd511;
  assign load_active = (mode == MODE_LOAD) & issuing;
  assign stg_rd_addr = position[8:0];
  assign position_next = wrap ? position - 13'd511 : position + 13'd1;
  assign load_accept = load_active & (position[12] | stg_rd_ack);

  // issue, one butterfly or output a cycle
  assign one_multiplier_fused = (ENGINE_MULTIPLIERS == 1) & fused;
  assign transform_issue = (mode == MODE_TRANSFORM) & issuing;
  assign unload_issue = (mode == MODE_UNLOAD) & issuing;
  assign issue_phase = one_multiplier_fused & count[0];
  assign read_index = one_multiplier_fused ? {1'b0, count[8:1]} : count;
  assign read_parity = ^read_index;
  assign read_enable = (transform_issue & !issue_phase) | unload_issue;
  assign twiddle_read = transform_issue & !fused;
  assign twiddle_index = 8'(read_index[7:0] << twiddle_shift);
  assign replica_read = transform_issue & fused & !issue_phase;

  always_comb begin
    replica_index[8] = stg_rd_side;
    for (int i = 0; i < 8; i++) begin
      replica_index[i] = read_index[7 - i];
    end
  end

  always_comb begin
    if (mode == MODE_UNLOAD) begin
      last_count = 9'd256;
    end else if (one_multiplier_fused) begin
      last_count = 9'd511;
    end else begin
      last_count = 9'd255;
    end
  end

  assign transform_drained = !issuing & !(|token_valid);
  assign load_drained = !issuing & !(|load_valid);
  assign finish = (mode == MODE_UNLOAD) & !issuing & out_valid & out_last;

  // stage parameters: forward s = 0..8 then inverse t = 0..8
  always_comb begin
    next_stage = (mode == MODE_TRANSFORM) ? stage + 5'd1 : 5'd0;
    if (next_stage < 5'd9) begin
      next_inverse = 1'b0;
      next_position = 4'd8 - next_stage[3:0];
      next_shift = next_stage[3:0];
      next_fused = next_stage == 5'd8;
      next_read_pair = next_stage[0];
    end else begin
      next_inverse = 1'b1;
      next_position = 4'(next_stage - 5'd9);
      next_shift = 4'd8 - next_position;
      next_fused = 1'b0;
      next_read_pair = !next_position[0];
    end
    next_span = 9'd1 << next_position;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
      issuing <= 1'b0;
      stage <= 5'd0;
      count <= 9'd0;
      position <= 13'd0;
      load_last <= 9'd0;
      busy <= 1'b0;
      stg_rd_req <= 1'b0;
      base <= 12'd0;
      stg_rd_side <= 1'b0;
      out_side_last <= 1'b0;
      schedule <= 18'd0;
      inverse <= 1'b0;
      fused <= 1'b0;
      halve <= 1'b0;
      read_pair <= 1'b0;
      write_pair_stage <= 1'b0;
      single <= 1'b1;
      low_mask <= 9'h1ff;
      span <= 9'd0;
      twiddle_shift <= 4'd0;
    end else begin
      case (mode)
        MODE_IDLE: begin
          if (take) begin
            mode <= MODE_LOAD;
            issuing <= 1'b1;
            count <= first_index;
            position <= first_position;
            load_last <= first_index - 9'd1;
            stg_rd_req <= !first_position[12];
            busy <= 1'b1;
            base <= blk_base;
            stg_rd_side <= blk_side;
            out_side_last <= blk_last;
            schedule <= {inv_scale, fwd_scale};
            single <= 1'b1;
            low_mask <= 9'h1ff;
            span <= 9'd0;
            write_pair_stage <= 1'b0;
            fused <= 1'b0;
            inverse <= 1'b0;
          end
        end
        MODE_LOAD: begin
          if (issuing) begin
            if (load_accept) begin
              issuing <= count != load_last;
              count <= count + 9'd1;
              position <= position_next;
              stg_rd_req <= (count != load_last) & !position_next[12];
            end
          end else if (load_drained) begin
            mode <= MODE_TRANSFORM;
            issuing <= 1'b1;
            count <= 9'd0;
            stage <= next_stage;
            inverse <= next_inverse;
            fused <= next_fused;
            halve <= schedule[0];
            schedule <= {1'b0, schedule[17:1]};
            read_pair <= next_read_pair;
            write_pair_stage <= !next_read_pair;
            single <= 1'b0;
            span <= next_span;
            low_mask <= next_span - 9'd1;
            twiddle_shift <= next_shift;
          end
        end
        MODE_TRANSFORM: begin
          if (issuing) begin
            issuing <= count != last_count;
            count <= count + 9'd1;
          end else if (transform_drained) begin
            issuing <= 1'b1;
            count <= 9'd0;
            if (stage == 5'(LAST_STAGE)) begin
              mode <= MODE_UNLOAD;
              inverse <= 1'b0;
              fused <= 1'b0;
              read_pair <= 1'b0;
              single <= 1'b1;
              low_mask <= 9'h1ff;
              span <= 9'd0;
            end else begin
              stage <= next_stage;
              inverse <= next_inverse;
              fused <= next_fused;
              halve <= schedule[0];
              schedule <= {1'b0, schedule[17:1]};
              read_pair <= next_read_pair;
              write_pair_stage <= !next_read_pair;
              span <= next_span;
              low_mask <= next_span - 9'd1;
              twiddle_shift <= next_shift;
            end
          end
        end
        MODE_UNLOAD: begin
          if (issuing) begin
            issuing <= count != last_count;
            count <= count + 9'd1;
          end else if (finish) begin
            mode <= MODE_IDLE;
            busy <= 1'b0;
          end
        end
        default: begin
          mode <= MODE_IDLE;
        end
      endcase
    end
  end

  // butterfly latency from the read at the bank to the write at the bank
  //   cycle 1  bank read
  //   cycle 2  read data registered in the wrapper
  //   cycle 3  read crossbar, twiddle or replica word
  //   cycle 4  pre-add and subtract with forward scaling
  //   cycle 5  partial products
  //   cycle 6  product sums, rounding and saturation
  //   cycle 7  post-add and subtract with inverse scaling
  //   cycle 8  write crossbar into the bank port registers
  //   cycle 9  bank write
  // token k is valid in cycle k, and cycle 0 forms the addresses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= '0;
      token_phase <= '0;
      token_parity <= '0;
      unload_valid <= '0;
      for (int i = 1; i <= 8; i++) begin
        token_index[i] <= 9'd0;
      end
    end else begin
      token_valid <= {token_valid[7:1], transform_issue};
      token_phase <= {token_phase[7:1], issue_phase};
      token_parity <= {token_parity[7:1], read_parity};
      unload_valid <= {unload_valid[2:1], unload_issue};
      token_index[1] <= read_index;
      for (int i = 2; i <= 8; i++) begin
        token_index[i] <= token_index[i-1];
      end
    end
  end

  // load tokens, written three cycles after the acknowledged request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= '0;
      load_empty <= '0;
      load_parity <= '0;
      for (int i = 1; i <= 3; i++) begin
        load_index[i] <= 9'd0;
      end
    end else begin
      load_valid <= {load_valid[2:1], load_accept};
      load_empty <= {load_empty[2:1], position[12]};
      load_parity <= {load_parity[2:1], ^count};
      load_index[1] <= count;
      load_index[2] <= load_index[1];
      load_index[3] <= load_index[2];
    end
  end

  assign crossbar_parity = token_parity[2];
  assign crossbar_load = (token_valid[3] & !token_phase[3]) | unload_valid[3];
  assign valid_pre = token_valid[4];
  assign second_pre = token_phase[4];
  assign valid_product = token_valid[6];
  assign valid_post = token_valid[7];

  // writes: with one multiplier the fused stage writes the high result first, then the low one
  assign load_select = mode == MODE_LOAD;
  assign load_zero = load_empty[3];
  assign write_pair = write_pair_stage;

  always_comb begin
    if (load_select) begin
      write_low_enable = load_valid[3];
      write_high_enable = 1'b0;
      write_parity = load_parity[3];
      write_index = load_index[3];
    end else begin
      write_low_enable = token_valid[8] & !(one_multiplier_fused & !token_phase[8]);
      write_high_enable = token_valid[8] & !(one_multiplier_fused & token_phase[8]);
      write_parity = token_parity[8];
      write_index = token_index[8];
    end
  end

  // outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_r <= 12'd0;
      out_last <= 1'b0;
    end else begin
      out_valid <= unload_valid[3];
      out_r <= base + {3'd0, token_index[3]};
      out_last <= unload_valid[3] & (token_index[3] == 9'd256);
    end
  end

  assign out_side = stg_rd_side;

  assign clk_en = busy | take | hm_active | hm_req | host_pending | bist_mode;

endmodule
