module rlp_spi (
  input  logic        spi_sclk,
  input  logic        rst_n,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_enable,
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic [31:0] reply_data
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ = 8'h03;

  logic [6:0]  edge_count;
  logic [31:0] shift;
  logic [31:0] shift_in;
  logic        armed;
  logic        frame_write;
  logic        frame_read;
  logic        frame_reset_n;
  logic [7:0]  command;

  assign frame_reset_n = rst_n & ~spi_cs_n;
  assign shift_in = {shift[30:0], spi_mosi};
  assign command = shift_in[7:0];

  // The bit count is cleared by spi_cs_n alone. It keeps counting through rst_n,
  // so that a frame already running at the release of rst_n is told apart from
  // one whose first edge comes after it.
  always_ff @(posedge spi_sclk or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      edge_count <= '0;
    end else if (edge_count != 7'd64) begin
      edge_count <= edge_count + 7'd1;
    end
  end

  // arms at the first edge of a frame after rst_n
  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (edge_count == 7'd0) begin
      armed <= 1'b1;
    end
  end

  // shift register, read data shifted out from edge 32 with zeros behind it
  always_ff @(posedge spi_sclk or negedge frame_reset_n) begin
    if (!frame_reset_n) begin
      shift <= '0;
      spi_miso_enable <= 1'b0;
    end else begin
      if (frame_read & (edge_count == 7'd31)) begin
        shift <= reply_data;
        spi_miso_enable <= 1'b1;
      end else if (frame_read & (edge_count > 7'd31)) begin
        shift <= {shift[30:0], 1'b0};
      end else begin
        shift <= shift_in;
      end
    end
  end

  assign spi_miso = shift[31];

  // command decode and holding registers
  always_ff @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      frame_write <= 1'b0;
      frame_read <= 1'b0;
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      if (edge_count == 7'd7) begin
        frame_write <= armed & (command == COMMAND_WRITE);
        frame_read <= armed & (command == COMMAND_READ);
      end

      if ((frame_write | frame_read) & (edge_count == 7'd23)) begin
        request_address <= shift_in[15:0];
        request_write <= frame_write;
      end

      if (frame_read & (edge_count == 7'd23)) begin
        request_toggle <= ~request_toggle;
      end

      if (frame_write & (edge_count == 7'd55)) begin
        request_data <= shift_in;
        request_toggle <= ~request_toggle;
      end
    end
  end

endmodule
