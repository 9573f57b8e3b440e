module rlp_engine_coefficient_ports (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        idle,
  input  logic        twiddle_read,
  input  logic [7:0]  twiddle_index,
  input  logic        replica_read,
  input  logic [8:0]  replica_index,
  input  logic        hm_req,
  input  logic        hm_we,
  input  logic [15:0] hm_addr,
  input  logic [31:0] hm_wdata,
  output logic [31:0] hm_rdata,
  output logic        hm_rvalid,
  output logic        host_pending,
  output logic        twiddle_req,
  output logic        twiddle_we,
  output logic [7:0]  twiddle_addr,
  output logic [31:0] twiddle_wdata,
  input  logic [31:0] twiddle_rdata,
  output logic        replica_req,
  output logic        replica_we,
  output logic [8:0]  replica_addr,
  output logic [63:0] replica_wdata,
  output logic [63:0] replica_wmask,
  input  logic [63:0] replica_rdata
);

  logic        twiddle_window;
  logic        replica_window;
  logic        host_twiddle;
  logic        host_replica;
  logic [31:0] host_data;
  logic        mask_high;
  logic [2:0]  host_valid;
  logic [2:0]  host_write;
  logic [2:0]  host_from_replica;
  logic [2:0]  host_half;
  logic [31:0] read_value;
  logic        host_access;
  logic        data_clk;
  logic        answer_clk;

  // windows 0x1000..0x10ff and 0x2000..0x23ff, served only while the engine is idle
  always_comb begin
    twiddle_window = hm_addr[15:8] == 8'h10;
    replica_window = hm_addr[15:10] == 6'b001000;
    host_twiddle = hm_req & idle & twiddle_window;
    host_replica = hm_req & idle & replica_window;
    host_access = host_twiddle | host_replica;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_req <= 1'b0;
      twiddle_we <= 1'b0;
      twiddle_addr <= 8'd0;
      replica_req <= 1'b0;
      replica_we <= 1'b0;
      replica_addr <= 9'd0;
    end else begin
      twiddle_req <= twiddle_read | host_twiddle;
      twiddle_we <= host_twiddle & hm_we;
      twiddle_addr <= host_twiddle ? hm_addr[7:0] : twiddle_index;
      replica_req <= replica_read | host_replica;
      replica_we <= host_replica & hm_we;
      replica_addr <= host_replica ? hm_addr[9:1] : replica_index;
    end
  end

  // one data register serves both memories and both replica halves
  rlp_clock_gate u_cg_data (
    .clk         (clk),
    .enable      (host_access),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_data <= '0;
      mask_high <= 1'b0;
    end else begin
      host_data <= hm_wdata;
      mask_high <= hm_addr[0];
    end
  end

  assign twiddle_wdata = host_data;
  assign replica_wdata = {host_data, host_data};
  assign replica_wmask = {{32{mask_high}}, {32{!mask_high}}};

  // answer three cycles after the request, when the read data are registered in the wrapper
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_valid <= 3'd0;
      host_write <= 3'd0;
      host_from_replica <= 3'd0;
      host_half <= 3'd0;
    end else begin
      host_valid <= {host_valid[1:0], host_twiddle | host_replica};
      host_write <= {host_write[1:0], hm_we};
      host_from_replica <= {host_from_replica[1:0], host_replica};
      host_half <= {host_half[1:0], hm_addr[0]};
    end
  end

  always_comb begin
    read_value = twiddle_rdata;
    if (host_from_replica[2]) begin
      read_value = host_half[2] ? replica_rdata[63:32] : replica_rdata[31:0];
    end
  end

  // the answer is cleared in the cycle after it, and held at zero in between
  rlp_clock_gate u_cg_answer (
    .clk         (clk),
    .enable      (host_valid[2] | hm_rvalid),
    .test_enable (test_mode),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hm_rvalid <= 1'b0;
    end else begin
      hm_rvalid <= host_valid[2];
    end
  end

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      hm_rdata <= '0;
    end else begin
      hm_rdata <= (host_valid[2] & !host_write[2]) ? read_value : 32'd0;
    end
  end

  assign host_pending = |host_valid | hm_rvalid;

endmodule
