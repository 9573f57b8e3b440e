module rlp_bsr (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tdi,
  input  logic        capture,
  input  logic        shift,
  input  logic        update,
  input  logic        extest,
  output logic        boundary_out,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        smp_clk,
  input  logic        smp_valid,
  input  logic [15:0] smp_data,
  input  logic [1:0]  smp_word,
  input  logic        smp_ping,
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  scan_in,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        core_spi_miso,
  input  logic        core_spi_miso_enable,
  input  logic [3:0]  core_scan_out,
  input  logic        core_line_clk,
  input  logic [7:0]  core_line_data,
  input  logic        core_line_valid,
  input  logic        core_line_start,
  input  logic        core_irq,

  output logic        pad_spi_miso,
  output logic        pad_spi_miso_enable,
  output logic [3:0]  pad_scan_out,
  output logic        pad_line_clk,
  output logic [7:0]  pad_line_data,
  output logic        pad_line_valid,
  output logic        pad_line_start,
  output logic        pad_irq
);

  logic [49:0] parallel;
  logic [49:0] cells;
  logic [5:0]  update_north;
  logic [11:0] update_east;

  // cell order follows the pad ring, cell 0 is shifted out first
  assign parallel[0] = spi_sclk;
  assign parallel[1] = spi_cs_n;
  assign parallel[2] = spi_mosi;
  assign parallel[3] = core_spi_miso;
  assign parallel[4] = core_spi_miso_enable;
  assign parallel[8:5] = core_scan_out;
  assign parallel[9] = smp_clk;
  assign parallel[10] = smp_valid;
  assign parallel[26:11] = smp_data;
  assign parallel[28:27] = smp_word;
  assign parallel[29] = smp_ping;
  assign parallel[30] = clk;
  assign parallel[31] = rst_n;
  assign parallel[35:32] = scan_in;
  assign parallel[36] = core_line_clk;
  assign parallel[44:37] = core_line_data;
  assign parallel[45] = core_line_valid;
  assign parallel[46] = core_line_start;
  assign parallel[47] = core_irq;
  assign parallel[48] = scan_en;
  assign parallel[49] = test_mode;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      cells <= '0;
    end else if (capture) begin
      cells <= parallel;
    end else if (shift) begin
      cells <= {tdi, cells[49:1]};
    end
  end

  assign boundary_out = cells[0];

  // update stage of the output and control cells
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      update_north <= '0;
      update_east <= '0;
    end else if (update) begin
      update_north <= cells[8:3];
      update_east <= cells[47:36];
    end
  end

  assign pad_spi_miso = extest ? update_north[0] : core_spi_miso;
  assign pad_spi_miso_enable = extest ? update_north[1] : core_spi_miso_enable;
  assign pad_scan_out = extest ? update_north[5:2] : core_scan_out;
  assign pad_line_clk = extest ? update_east[0] : core_line_clk;
  assign pad_line_data = extest ? update_east[8:1] : core_line_data;
  assign pad_line_valid = extest ? update_east[9] : core_line_valid;
  assign pad_line_start = extest ? update_east[10] : core_line_start;
  assign pad_irq = extest ? update_east[11] : core_irq;

endmodule
