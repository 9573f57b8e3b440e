`timescale 1ns/1ps

module bist_netlist_tb;

  localparam logic [3:0]  IDCODE = 4'b0001;
  localparam logic [3:0]  MBIST = 4'b1000;
  localparam logic [31:0] IDCODE_VALUE = 32'h1C1AB001;
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [31:0] ID_VALUE = 32'h524C5001;
  localparam logic [31:0] HOLD_GRANTED = 32'h08;
  localparam int          MBIST_BOUND = 12000;

  real     period_ns = 8.474;
  int      reload_words = 2;
  string   fault_inst = "";
  string   expect_text = "";
  int      errors = 0;
  realtime deadline;

  logic        clk = 1'b0;
  logic        smp_clk = 1'b0;
  logic        rst_n = 1'b1;
  wire         tck;
  wire         tms;
  wire         tdi;
  wire         tdo;
  wire         trst_n;
  wire         tdo_probe;
  wire         spi_sclk;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire         miso_probe;
  wire         line_clk;
  wire  [7:0]  line_data;
  wire         line_valid;
  wire         line_start;
  wire         irq;
  wire  [3:0]  scan_out;

  // weak probes tell a driven tdo or spi_miso from high impedance
  assign (weak0, weak1) tdo = tdo_probe;
  assign (weak0, weak1) spi_miso = miso_probe;

  jtag_master jtag (
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .trst_n    (trst_n),
    .tdo       (tdo),
    .tdo_probe (tdo_probe)
  );

  spi_master spi (
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .miso_probe (miso_probe)
  );

  cinnabar dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_clk    (smp_clk),
    .smp_valid  (1'b0),
    .smp_word   (2'd0),
    .smp_data   (16'd0),
    .smp_ping   (1'b0),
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
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("reload_words=%d", reload_words));
    void'($value$plusargs("fault_inst=%s", fault_inst));
    void'($value$plusargs("expect_fail=%s", expect_text));
    deadline = 2.0 * MBIST_BOUND * period_ns + 1.0e6;
    fork
      begin
        #1.7;
        forever #(period_ns / 2.0) clk = ~clk;
      end
      forever #25.0 smp_clk = ~smp_clk;
    join_none
    run();
    finish();
  end

  initial begin
    forever begin
      #10000;
      if ($realtime > deadline) begin
        fail($sformatf("watchdog at %0.3f ns", $realtime));
        finish();
      end
    end
  end

  task automatic fail(input string message);
    $display("ERROR %0.3f ns: %s", $realtime, message);
    errors++;
  endtask

  task automatic finish();
    if (errors + jtag.errors + spi.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors + jtag.errors + spi.errors);
      $error("bist bench failed");
    end
    $finish;
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic [3:0] captured;
    jtag.shift_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("IR captured %b, expected 0001", captured));
  endtask

  task automatic run();
    realtime started;
    realtime last_low;
    realtime first_high;
    logic    first;
    logic [127:0] result;
    logic [127:0] again;
    logic [127:0] identification;
    logic [31:0]  seen;

    // rst_n stays high for 50 ns so that flops behind closed clock gates
    // see its falling edge
    #50;
    rst_n = 1'b0;
    jtag.pulse_trst(100.0);
    #150;
    rst_n = 1'b1;
    $display("RESET released at %0.3f ns", $realtime);
    repeat (8) @(posedge clk);
    jtag.to_idle();

    // start and wait for done, polling bit 0 of the BIST register
    load_instruction(MBIST);
    started = jtag.update_time;
    last_low = started;
    first_high = 0.0;
    while (first_high == 0.0 && $realtime < started + 2.0 * MBIST_BOUND * period_ns) begin
      jtag.poll_dr(first);
      if (first === 1'b1)
        first_high = $realtime;
      else
        last_low = $realtime;
    end
    jtag.to_idle();
    if (first_high == 0.0) begin
      fail($sformatf("done not seen within %0d clk cycles of Update-IR", 2 * MBIST_BOUND));
      return;
    end
    $display("MBIST done between %0d and %0d clk cycles after Update-IR",
             int'((last_low - started) / period_ns), int'((first_high - started) / period_ns));
    if (first_high - started > MBIST_BOUND * period_ns)
      fail($sformatf("done read 1 only %0d clk cycles after Update-IR, bound %0d",
                     int'((first_high - started) / period_ns), MBIST_BOUND));

    // result, read twice
    jtag.shift_dr('0, 12, result);
    jtag.shift_dr('0, 12, again);
    $display("MBIST result done %b fail %b (u_line_stbd down to u_stage_port)", result[0], result[11:1]);
    if (again[11:0] !== result[11:0])
      fail($sformatf("second read of the BIST register %b differs from the first %b", again[11:0], result[11:0]));
    if (result[0] !== 1'b1)
      fail("done is 0 in the result read");
    if (expect_text.len() > 0 && result[11:1] !== 11'(expect_text.atobin()))
      fail($sformatf("fail bits %b, expected %s", result[11:1], expect_text));

    // leave: another instruction, rst_n, reload
    load_instruction(IDCODE);
    jtag.shift_dr('0, 32, identification);
    if (identification[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE after MBIST reads 0x%08h", identification[31:0]));
    #100;
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    spi.read(ID, seen);
    if (seen !== ID_VALUE)
      fail($sformatf("ID after rst_n reads 0x%08h", seen));
    spi.read(STATUS, seen);
    if ((seen & HOLD_GRANTED) !== 32'd0)
      fail($sformatf("STATUS after rst_n reads 0x%08h, the hold is still granted", seen));
    check_background(16'h1000, 1, 32'hFFFF_FFFF, "u_twiddle");
    check_background(16'h2000, 2, 32'hFFFF_FFFF, "u_replica");
    check_background(16'h3000, 1, 32'h0000_FFFF, "u_tvg");
    reload(16'h1000, 256, 32'hFFFF_FFFF, "u_twiddle");
    reload(16'h2000, 1024, 32'hFFFF_FFFF, "u_replica");
    reload(16'h3000, 256, 32'h0000_FFFF, "u_tvg");
  endtask

  // The last March element leaves the checkerboard of background 0, which
  // sets the odd bits of even words and the even bits of odd words. Reading
  // it back shows that the collar wrote the background it compared against.
  task automatic check_background(input logic [15:0] base, input int stride, input logic [31:0] used,
                                  input string memory);
    logic [31:0] even;
    logic [31:0] odd;
    spi.read(base, even);
    spi.read(base + 16'(stride), odd);
    $display("background %s: 0x%08h 0x%08h", memory, even, odd);
    if (fault_inst.len() == 0 && (even !== (32'hAAAA_AAAA & used) || odd !== (32'h5555_5555 & used)))
      fail($sformatf("%s holds 0x%08h 0x%08h in its first two words after MBIST, expected 0x%08h 0x%08h",
                     memory, even, odd, 32'hAAAA_AAAA & used, 32'h5555_5555 & used));
  endtask

  // Reloads reload_words words of a window, the first and the last ones
  // unless it covers the window, and reads them back. With a fault injected
  // the read-back is reported but not judged.
  task automatic reload(input logic [15:0] base, input int size, input logic [31:0] used, input string memory);
    int          offsets [$];
    logic [31:0] word;
    logic [31:0] seen;
    int          mismatches;

    for (int i = 0; i < size; i++)
      if (reload_words >= size || i < reload_words / 2 || i >= size - (reload_words - reload_words / 2))
        offsets.push_back(i);
    foreach (offsets[i]) begin
      word = {base + 16'(offsets[i]), ~(base + 16'(offsets[i]))} & used;
      spi.write(base + 16'(offsets[i]), word);
    end
    mismatches = 0;
    foreach (offsets[i]) begin
      word = {base + 16'(offsets[i]), ~(base + 16'(offsets[i]))} & used;
      spi.read(base + 16'(offsets[i]), seen);
      if (seen !== word) begin
        mismatches++;
        if (fault_inst.len() == 0)
          fail($sformatf("%s word 0x%04h reads 0x%08h after the reload, written 0x%08h", memory,
                         base + 16'(offsets[i]), seen, word));
      end
    end
    $display("reload %s: %0d words, %0d read back wrong%s", memory, offsets.size(), mismatches,
             fault_inst.len() > 0 ? " (fault injected, not judged)" : "");
  endtask

endmodule
