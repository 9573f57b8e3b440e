`timescale 1ns/1ps

module overrun_tb;

  localparam logic [15:0] CTRL       = 16'h0001;
  localparam logic [15:0] FLAGS      = 16'h0003;
  localparam logic [15:0] PING_COUNT = 16'h000E;

  localparam logic [31:0] LINE_OVERRUN = 32'h04;
  localparam logic [31:0] BLOCK_DROP   = 32'h20;

  localparam logic [3:0] MBIST  = 4'b1000;
  localparam logic [3:0] BYPASS = 4'b1111;

  localparam int LINE_BYTES = 2052;
  localparam int PINGS = 3;
  localparam int LINES = 2 * PINGS;
  localparam int SETUP_DEPTH = 2048;
  localparam logic [47:0] UNUSED = '1;
  localparam int SAMPLES = 7317;
  localparam int PING_SAMPLES = 2439;
  localparam int RATE_2M5 = 8;
  localparam int RATE_5M = 4;
  localparam string FOLDER = "tests/cases/overrun/";

  real     period_ns = 8.474;
  string   record_path = "";
  int      errors = 0;
  realtime deadline = 2.0e7;

  // chip ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = 4'd0;
  wire         smp_clk;
  wire         smp_valid;
  wire  [1:0]  smp_word;
  wire  [15:0] smp_data;
  wire         smp_ping;
  wire         spi_sclk;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire         tck;
  wire         tms;
  wire         tdi;
  wire         tdo;
  wire         trst_n;
  wire  [3:0]  scan_out;
  wire         line_clk;
  wire  [7:0]  line_data;
  wire         line_valid;
  wire         line_start;
  wire         irq;

  // weak drivers tell a driven tri-state output from high impedance, and
  // must stand here because Verilator resolves strengths wrongly through a port
  wire         miso_probe;
  wire         tdo_probe;
  assign (weak0, weak1) spi_miso = miso_probe;
  assign (weak0, weak1) tdo = tdo_probe;

  sample_source source (
    .smp_clk   (smp_clk),
    .smp_valid (smp_valid),
    .smp_word  (smp_word),
    .smp_data  (smp_data),
    .smp_ping  (smp_ping)
  );

  spi_master spi (
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .miso_probe (miso_probe)
  );

  jtag_master jtag (
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .trst_n    (trst_n),
    .tdo       (tdo),
    .tdo_probe (tdo_probe)
  );

  line_monitor monitor (
    .rst_n      (rst_n),
    .line_clk   (line_clk),
    .line_data  (line_data),
    .line_valid (line_valid),
    .line_start (line_start)
  );

  cinnabar dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_clk    (smp_clk),
    .smp_valid  (smp_valid),
    .smp_word   (smp_word),
    .smp_data   (smp_data),
    .smp_ping   (smp_ping),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .line_clk   (line_clk),
    .line_data  (line_data),
    .line_valid (line_valid),
    .line_start (line_start),
    .irq        (irq),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // every byte of every line, as sent
  logic [7:0] seen [0:LINES*LINE_BYTES-1];
  int         seen_bytes = 0;

  always @(posedge line_clk)
    if (monitor.enable && rst_n === 1'b1 && line_valid === 1'b1 && seen_bytes < LINES * LINE_BYTES) begin
      seen[seen_bytes] = line_data;
      seen_bytes++;
    end

  logic [47:0] setup_lines [0:SETUP_DEPTH-1];
  int          setup_count = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("record=%s", record_path));
    monitor.clk_period = period_ns;
    fork
      begin
        #1.7;
        forever #(period_ns / 2.0) clk = ~clk;
      end
    join_none

    run();
    finish();
  end

  initial begin
    forever begin
      #20000;
      if ($realtime > deadline) begin
        fail($sformatf("watchdog: still running at %0.3f ns", $realtime));
        finish();
      end
    end
  end

  task automatic fail(input string message);
    $display("ERROR %0.3f ns: %s", $realtime, message);
    errors++;
  endtask

  task automatic finish();
    int total;
    total = errors + source.errors + spi.errors + jtag.errors + monitor.errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
      $error("overrun bench failed");
    end
    $finish;
  endtask

  task automatic delay_until(input realtime at);
    if (at > $realtime)
      #(at - $realtime);
  endtask

  task automatic load();
    for (int i = 0; i < SETUP_DEPTH; i++)
      setup_lines[i] = UNUSED;
    $readmemh({FOLDER, "setup.hex"}, setup_lines);
    while (setup_count < SETUP_DEPTH && setup_lines[setup_count] !== UNUSED)
      setup_count++;
    if (setup_count == 0 || setup_lines[setup_count-1] !== {CTRL, 32'd1})
      fail("setup.hex is missing or does not end with CTRL = 1");

    source.load({FOLDER, "samples.hex"}, SAMPLES);
    if (source.pings != PINGS)
      fail($sformatf("samples.hex holds %0d pings, %0d wanted", source.pings, PINGS));
    for (int p = 0; p < source.pings; p++)
      if (source.ping_length[p] != PING_SAMPLES)
        fail($sformatf("ping %0d in samples.hex has %0d samples, %0d wanted", p, source.ping_length[p], PING_SAMPLES));

    if (record_path == "")
      monitor.load({FOLDER, "expected.hex"}, LINES * LINE_BYTES);
  endtask

  task automatic record();
    int file;
    file = $fopen(record_path, "w");
    if (file == 0) begin
      fail($sformatf("cannot open %s", record_path));
      return;
    end
    for (int i = 0; i < seen_bytes; i++)
      $fdisplay(file, "%02h", seen[i]);
    $fclose(file);
    $display("recorded %0d bytes into %s", seen_bytes, record_path);
  endtask

  // MBIST loaded and withdrawn again before the hold can be granted
  task automatic hold(input realtime load_at, input realtime withdraw_at);
    logic [3:0] captured;
    delay_until(load_at);
    jtag.shift_ir(MBIST, captured);
    if (captured !== 4'b0001)
      fail($sformatf("IR captured %b, expected 0001", captured));
    delay_until(withdraw_at);
    jtag.shift_ir(BYPASS, captured);
    if (captured !== 4'b0001)
      fail($sformatf("IR captured %b, expected 0001", captured));
  endtask

  // Ping 0 at 2.5 MS/s writes every line memory word and locks the tracker
  // at 48, so no byte depends on the memories' start state. Pings 1 and 2
  // follow at 5 MS/s.
  //
  // Ping 1's port search finds the bottom at 41 and its last read leaves
  // word 11 in the port read data register. The filtered altitude is 46.25,
  // so the port line's first read is word 11 too. The first hold drops
  // ping 2's starboard block 0, so that the engine takes port block 0 as
  // soon as ping 1's last block is done. The second hold starts while ping
  // 1's starboard search is running, which takes the whole line because
  // GATE is 2047, and keeps ping 1's lines waiting until port block 0 has
  // written word 11. It is withdrawn before the block's last write, after
  // which the hold would be granted and BIST would overwrite the memories.
  //
  // The hold times are measured from ping 2's first sample and fit the RTL
  // within about 80 clk cycles. A change in block timing can make the
  // write miss word 11 without failing this bench, so the bench must be
  // recorded again and checked against the resampler mutant after such a
  // change.
  task automatic run();
    logic [31:0] flags;
    logic [31:0] count;
    realtime start;

    load();
    if (errors != 0)
      return;

    #50;
    rst_n = 1'b0;
    fork
      jtag.pulse_trst(100.0);
    join_none
    #500;
    rst_n = 1'b1;
    #1.0;

    for (int i = 0; i < setup_count; i++)
      spi.write(setup_lines[i][47:32], setup_lines[i][31:0]);

    monitor.enable = 1'b1;
    monitor.restart(0);
    monitor.check_bytes = (record_path == "");
    deadline = $realtime + 4.0e6;

    source.play(source.ping_first[0], PING_SAMPLES, RATE_2M5);
    fork
      begin
        source.play(source.ping_first[1], PING_SAMPLES, RATE_5M);
        source.play(source.ping_first[2], PING_SAMPLES, RATE_5M);
      end
      begin
        source.wait_position(source.ping_first[2]);
        start = $realtime;
        hold(start + 84000.0, start + 94000.0);
        hold(start + 111000.0, start + 153400.0);
      end
    join

    while (monitor.lines < LINES && $realtime < deadline - 1.0e5)
      #1000;
    #20000;
    if (monitor.lines != LINES || monitor.in_line)
      fail($sformatf("%0d lines sent, %0d wanted", monitor.lines, LINES));
    if (seen_bytes != LINES * LINE_BYTES)
      fail($sformatf("%0d bytes captured, %0d wanted", seen_bytes, LINES * LINE_BYTES));

    // ping 1's port line is written before it starts, so its header carries the overrun
    spi.read(FLAGS, flags);
    spi.read(PING_COUNT, count);
    $display("FLAGS 0x%08h, PING_COUNT %0d, overrun bits %b (line 5 down to 0)", flags, count,
             {monitor.header[5][0][6], monitor.header[4][0][6], monitor.header[3][0][6],
              monitor.header[2][0][6], monitor.header[1][0][6], monitor.header[0][0][6]});
    if (count !== PINGS)
      fail($sformatf("PING_COUNT is %0d, %0d wanted", count, PINGS));
    if ((flags & (LINE_OVERRUN | BLOCK_DROP)) !== (LINE_OVERRUN | BLOCK_DROP))
      fail($sformatf("FLAGS 0x%08h lacks LINE_OVERRUN or BLOCK_DROP", flags));
    if (monitor.header[2][0][6] !== 1'b1)
      fail("the port line of ping 1 does not carry the overrun bit");

    if (record_path != "")
      record();
  endtask

endmodule
