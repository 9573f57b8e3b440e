module cinnabar (
  input  wire        smp_clk,
  input  wire        smp_valid,
  input  wire [15:0] smp_data,
  input  wire [1:0]  smp_word,
  input  wire        smp_ping,
  input  wire        clk,
  input  wire        rst_n,
  input  wire [3:0]  scan_in,
  output wire        line_clk,
  output wire [7:0]  line_data,
  output wire        line_valid,
  output wire        line_start,
  output wire        irq,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        tck,
  input  wire        tms,
  input  wire        tdi,
  output wire        tdo,
  input  wire        trst_n,
  output wire [3:0]  scan_out
);

  logic        core_smp_clk;
  logic        core_smp_valid;
  logic [15:0] core_smp_data;
  logic [1:0]  core_smp_word;
  logic        core_smp_ping;
  logic        core_clk;
  logic        core_rst_n;
  logic [3:0]  core_scan_in;
  logic        core_scan_en;
  logic        core_test_mode;
  logic        core_spi_sclk;
  logic        core_spi_cs_n;
  logic        core_spi_mosi;
  logic        core_tck;
  logic        core_tms;
  logic        core_tdi;
  logic        core_trst_n;
  logic        core_line_clk;
  logic [7:0]  core_line_data;
  logic        core_line_valid;
  logic        core_line_start;
  logic        core_irq;
  logic        core_spi_miso;
  logic        core_spi_miso_enable;
  logic [3:0]  core_scan_out;
  logic        drive_line_clk;
  logic [7:0]  drive_line_data;
  logic        drive_line_valid;
  logic        drive_line_start;
  logic        drive_irq;
  logic        drive_spi_miso;
  logic        drive_spi_miso_enable;
  logic [3:0]  drive_scan_out;
  logic [3:0]  gated_scan_out;
  logic        tap_tdo;
  logic        tdo_enable;
  logic        boundary_capture;
  logic        boundary_shift;
  logic        boundary_update;
  logic        extest;
  logic        boundary_out;
  logic        mbist_start;
  logic [11:0] mbist_result;

  // west side
  rlp_pad_in u_pad_smp_clk (.pad(smp_clk), .core(core_smp_clk));
  rlp_pad_in u_pad_smp_valid (.pad(smp_valid), .core(core_smp_valid));
  rlp_pad_in u_pad_smp_data_0 (.pad(smp_data[0]), .core(core_smp_data[0]));
  rlp_pad_in u_pad_smp_data_1 (.pad(smp_data[1]), .core(core_smp_data[1]));
  rlp_pad_in u_pad_smp_data_2 (.pad(smp_data[2]), .core(core_smp_data[2]));
  rlp_pad_in u_pad_smp_data_3 (.pad(smp_data[3]), .core(core_smp_data[3]));
  rlp_pad_in u_pad_smp_data_4 (.pad(smp_data[4]), .core(core_smp_data[4]));
  rlp_pad_in u_pad_smp_data_5 (.pad(smp_data[5]), .core(core_smp_data[5]));
  rlp_pad_in u_pad_smp_data_6 (.pad(smp_data[6]), .core(core_smp_data[6]));
  rlp_pad_in u_pad_smp_data_7 (.pad(smp_data[7]), .core(core_smp_data[7]));
  rlp_pad_in u_pad_smp_data_8 (.pad(smp_data[8]), .core(core_smp_data[8]));
  rlp_pad_in u_pad_smp_data_9 (.pad(smp_data[9]), .core(core_smp_data[9]));
  rlp_pad_in u_pad_smp_data_10 (.pad(smp_data[10]), .core(core_smp_data[10]));
  rlp_pad_in u_pad_smp_data_11 (.pad(smp_data[11]), .core(core_smp_data[11]));
  rlp_pad_supply #(.KIND("VDD")) u_pad_vdd_w0 ();
  rlp_pad_supply #(.KIND("VSS")) u_pad_vss_w0 ();
  rlp_pad_supply #(.KIND("IOVDD")) u_pad_iovdd_w ();
  rlp_pad_supply #(.KIND("IOVSS")) u_pad_iovss_w ();

  // south side
  rlp_pad_in u_pad_smp_data_12 (.pad(smp_data[12]), .core(core_smp_data[12]));
  rlp_pad_in u_pad_smp_data_13 (.pad(smp_data[13]), .core(core_smp_data[13]));
  rlp_pad_in u_pad_smp_data_14 (.pad(smp_data[14]), .core(core_smp_data[14]));
  rlp_pad_in u_pad_smp_data_15 (.pad(smp_data[15]), .core(core_smp_data[15]));
  rlp_pad_in u_pad_smp_word_0 (.pad(smp_word[0]), .core(core_smp_word[0]));
  rlp_pad_in u_pad_smp_word_1 (.pad(smp_word[1]), .core(core_smp_word[1]));
  rlp_pad_in u_pad_smp_ping (.pad(smp_ping), .core(core_smp_ping));
  rlp_pad_in u_pad_clk (.pad(clk), .core(core_clk));
  rlp_pad_in u_pad_rst_n (.pad(rst_n), .core(core_rst_n));
  rlp_pad_in u_pad_scan_in_0 (.pad(scan_in[0]), .core(core_scan_in[0]));
  rlp_pad_in u_pad_scan_in_1 (.pad(scan_in[1]), .core(core_scan_in[1]));
  rlp_pad_in u_pad_scan_in_2 (.pad(scan_in[2]), .core(core_scan_in[2]));
  rlp_pad_in u_pad_scan_in_3 (.pad(scan_in[3]), .core(core_scan_in[3]));
  rlp_pad_supply #(.KIND("VDD")) u_pad_vdd_s0 ();
  rlp_pad_supply #(.KIND("VDD")) u_pad_vdd_s1 ();
  rlp_pad_supply #(.KIND("VSS")) u_pad_vss_s0 ();
  rlp_pad_supply #(.KIND("VSS")) u_pad_vss_s1 ();
  rlp_pad_supply #(.KIND("IOVDD")) u_pad_iovdd_s ();
  rlp_pad_supply #(.KIND("IOVSS")) u_pad_iovss_s ();

  // east side
  rlp_pad_out u_pad_line_clk (.core(drive_line_clk), .pad(line_clk));
  rlp_pad_out u_pad_line_data_0 (.core(drive_line_data[0]), .pad(line_data[0]));
  rlp_pad_out u_pad_line_data_1 (.core(drive_line_data[1]), .pad(line_data[1]));
  rlp_pad_out u_pad_line_data_2 (.core(drive_line_data[2]), .pad(line_data[2]));
  rlp_pad_out u_pad_line_data_3 (.core(drive_line_data[3]), .pad(line_data[3]));
  rlp_pad_out u_pad_line_data_4 (.core(drive_line_data[4]), .pad(line_data[4]));
  rlp_pad_out u_pad_line_data_5 (.core(drive_line_data[5]), .pad(line_data[5]));
  rlp_pad_out u_pad_line_data_6 (.core(drive_line_data[6]), .pad(line_data[6]));
  rlp_pad_out u_pad_line_data_7 (.core(drive_line_data[7]), .pad(line_data[7]));
  rlp_pad_out u_pad_line_valid (.core(drive_line_valid), .pad(line_valid));
  rlp_pad_out u_pad_line_start (.core(drive_line_start), .pad(line_start));
  rlp_pad_out u_pad_irq (.core(drive_irq), .pad(irq));
  rlp_pad_in u_pad_scan_en (.pad(scan_en), .core(core_scan_en));
  rlp_pad_in u_pad_test_mode (.pad(test_mode), .core(core_test_mode));
  rlp_pad_supply #(.KIND("VDD")) u_pad_vdd_e0 ();
  rlp_pad_supply #(.KIND("VSS")) u_pad_vss_e0 ();
  rlp_pad_supply #(.KIND("IOVDD")) u_pad_iovdd_e ();
  rlp_pad_supply #(.KIND("IOVSS")) u_pad_iovss_e ();

  // north side
  rlp_pad_in u_pad_spi_sclk (.pad(spi_sclk), .core(core_spi_sclk));
  rlp_pad_in u_pad_spi_cs_n (.pad(spi_cs_n), .core(core_spi_cs_n));
  rlp_pad_in u_pad_spi_mosi (.pad(spi_mosi), .core(core_spi_mosi));
  rlp_pad_tri u_pad_spi_miso (.core(drive_spi_miso), .enable(drive_spi_miso_enable), .pad(spi_miso));
  rlp_pad_in u_pad_tck (.pad(tck), .core(core_tck));
  rlp_pad_in u_pad_tms (.pad(tms), .core(core_tms));
  rlp_pad_in u_pad_tdi (.pad(tdi), .core(core_tdi));
  rlp_pad_tri u_pad_tdo (.core(tap_tdo), .enable(tdo_enable), .pad(tdo));
  rlp_pad_in u_pad_trst_n (.pad(trst_n), .core(core_trst_n));
  rlp_pad_out u_pad_scan_out_0 (.core(gated_scan_out[0]), .pad(scan_out[0]));
  rlp_pad_out u_pad_scan_out_1 (.core(gated_scan_out[1]), .pad(scan_out[1]));
  rlp_pad_out u_pad_scan_out_2 (.core(gated_scan_out[2]), .pad(scan_out[2]));
  rlp_pad_out u_pad_scan_out_3 (.core(gated_scan_out[3]), .pad(scan_out[3]));
  rlp_pad_supply #(.KIND("VDD")) u_pad_vdd_n0 ();
  rlp_pad_supply #(.KIND("VDD")) u_pad_vdd_n1 ();
  rlp_pad_supply #(.KIND("VSS")) u_pad_vss_n0 ();
  rlp_pad_supply #(.KIND("VSS")) u_pad_vss_n1 ();
  rlp_pad_supply #(.KIND("IOVDD")) u_pad_iovdd_n ();
  rlp_pad_supply #(.KIND("IOVSS")) u_pad_iovss_n ();

  // test access port
  rlp_tap u_tap (
    .tck              (core_tck),
    .trst_n           (core_trst_n),
    .tms              (core_tms),
    .tdi              (core_tdi),
    .tdo              (tap_tdo),
    .tdo_enable       (tdo_enable),
    .boundary_capture (boundary_capture),
    .boundary_shift   (boundary_shift),
    .boundary_update  (boundary_update),
    .extest           (extest),
    .boundary_out     (boundary_out),
    .mbist_start      (mbist_start),
    .mbist_result     (mbist_result)
  );

  rlp_bsr u_bsr (
    .tck                  (core_tck),
    .trst_n               (core_trst_n),
    .tdi                  (core_tdi),
    .capture              (boundary_capture),
    .shift                (boundary_shift),
    .update               (boundary_update),
    .extest               (extest),
    .boundary_out         (boundary_out),
    .spi_sclk             (core_spi_sclk),
    .spi_cs_n             (core_spi_cs_n),
    .spi_mosi             (core_spi_mosi),
    .smp_clk              (core_smp_clk),
    .smp_valid            (core_smp_valid),
    .smp_data             (core_smp_data),
    .smp_word             (core_smp_word),
    .smp_ping             (core_smp_ping),
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .scan_in              (core_scan_in),
    .scan_en              (core_scan_en),
    .test_mode            (core_test_mode),
    .core_spi_miso        (core_spi_miso),
    .core_spi_miso_enable (core_spi_miso_enable),
    .core_scan_out        (core_scan_out),
    .core_line_clk        (core_line_clk),
    .core_line_data       (core_line_data),
    .core_line_valid      (core_line_valid),
    .core_line_start      (core_line_start),
    .core_irq             (core_irq),
    .pad_spi_miso         (drive_spi_miso),
    .pad_spi_miso_enable  (drive_spi_miso_enable),
    .pad_scan_out         (drive_scan_out),
    .pad_line_clk         (drive_line_clk),
    .pad_line_data        (drive_line_data),
    .pad_line_valid       (drive_line_valid),
    .pad_line_start       (drive_line_start),
    .pad_irq              (drive_irq)
  );

  // scan chain ends, stitched in the layout, reach the scan_out pads only
  // in test mode; otherwise the pads show the boundary register's value
  rlp_scan_out_gate u_scan_out_gate_0 (.test_mode(core_test_mode), .boundary(drive_scan_out[0]), .scan_out(gated_scan_out[0]));
  rlp_scan_out_gate u_scan_out_gate_1 (.test_mode(core_test_mode), .boundary(drive_scan_out[1]), .scan_out(gated_scan_out[1]));
  rlp_scan_out_gate u_scan_out_gate_2 (.test_mode(core_test_mode), .boundary(drive_scan_out[2]), .scan_out(gated_scan_out[2]));
  rlp_scan_out_gate u_scan_out_gate_3 (.test_mode(core_test_mode), .boundary(drive_scan_out[3]), .scan_out(gated_scan_out[3]));

  // core
  rlp_core u_core (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_mode       (core_test_mode),
    .scan_en         (core_scan_en),
    .scan_in         (core_scan_in),
    .scan_out        (core_scan_out),
    .smp_clk         (core_smp_clk),
    .smp_valid       (core_smp_valid),
    .smp_word        (core_smp_word),
    .smp_data        (core_smp_data),
    .smp_ping        (core_smp_ping),
    .spi_sclk        (core_spi_sclk),
    .spi_cs_n        (core_spi_cs_n),
    .spi_mosi        (core_spi_mosi),
    .spi_miso        (core_spi_miso),
    .spi_miso_enable (core_spi_miso_enable),
    .line_clk        (core_line_clk),
    .line_data       (core_line_data),
    .line_valid      (core_line_valid),
    .line_start      (core_line_start),
    .irq             (core_irq),
    .mbist_start     (mbist_start),
    .mbist_result    (mbist_result)
  );

endmodule
