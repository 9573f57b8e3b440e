`timescale 1ns/1ps

module fourstate_tb;

  localparam real CLK_PERIOD = 8.474;
  localparam real SMP_PERIOD = 50.0;
  localparam real TCK_PERIOD = 100.0;
  localparam int CONTROLS = 10;

  logic        clk = 1'b0;
  logic        smp_clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b1;
  logic        trst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic [15:0] smp_data = '0;
  logic [1:0]  smp_word = '0;
  logic        smp_ping = 1'b0;
  logic [3:0]  scan_in = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b1;
  wire         line_clk;
  wire  [7:0]  line_data;
  wire         line_valid;
  wire         line_start;
  wire         irq;
  wire         spi_miso;
  wire         tdo;
  wire  [3:0]  scan_out;

  cinnabar dut (
    .smp_clk    (smp_clk),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_word   (smp_word),
    .smp_ping   (smp_ping),
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_in    (scan_in),
    .line_clk   (line_clk),
    .line_data  (line_data),
    .line_valid (line_valid),
    .line_start (line_start),
    .irq        (irq),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .scan_out   (scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(SMP_PERIOD / 2.0) smp_clk = ~smp_clk;
  always #(TCK_PERIOD / 2.0) tck = ~tck;

  // spi_miso and tdo may float while disabled, so only X counts against them
  wire [CONTROLS-1:0] controls = {line_clk, line_valid, line_start, irq, spi_miso, tdo, scan_out};
  string names [CONTROLS] = '{"line_clk", "line_valid", "line_start", "irq", "spi_miso", "tdo",
                              "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};

  int    rst_n_ns = 200;
  int    trst_n_ns = 100;
  int    settle_cycles = 100;
  int    run_cycles = 400;
  int    cycle = -1;
  int    last_unknown [CONTROLS];
  int    failures = 0;

  initial begin
    void'($value$plusargs("rst_n_ns=%d", rst_n_ns));
    void'($value$plusargs("trst_n_ns=%d", trst_n_ns));
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    foreach (last_unknown[i])
      last_unknown[i] = -1;

    // resets from time zero, then released
    fork
      if (rst_n_ns > 0) begin
        rst_n = 1'b0;
        #(rst_n_ns * 1ns) rst_n = 1'b1;
      end
      if (trst_n_ns > 0) begin
        trst_n = 1'b0;
        #(trst_n_ns * 1ns) trst_n = 1'b1;
      end
    join
    $display("fourstate: rst_n low for %0d ns, trst_n low for %0d ns", rst_n_ns, trst_n_ns);
    cycle = 0;
  end

  // clk cycles counted from the release of rst_n, sampled at both edges
  always @(posedge clk)
    if (cycle >= 0)
      cycle <= cycle + 1;

  always @(clk) begin
    if (cycle >= 0) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if (controls[CONTROLS-1-i] === 1'bx) begin
          last_unknown[i] = cycle;
          if (cycle >= settle_cycles) begin
            failures++;
            if (failures <= 20)
              $display("fourstate: %s is X at %0.1f ns, cycle %0d after reset", names[i], $realtime, cycle);
          end
        end
      end
    end
  end

  initial begin
    wait (cycle >= 0);
    wait (cycle >= settle_cycles + run_cycles);
    foreach (names[i])
      if (last_unknown[i] < 0)
        $display("fourstate: %s known from the release of rst_n", names[i]);
      else
        $display("fourstate: %s last X in cycle %0d", names[i], last_unknown[i]);
    if (failures > 0) begin
      $display("FOURSTATE FAIL %0d samples with X after cycle %0d", failures, settle_cycles);
      $error("control outputs unknown after reset");
    end else begin
      $display("FOURSTATE PASS no control output X from cycle %0d to %0d", settle_cycles, settle_cycles + run_cycles);
    end
    $finish;
  end

endmodule
