`timescale 1ns/1ps

module pin_rules_tb;

  // registers
  localparam logic [15:0] CTRL        = 16'h0001;
  localparam logic [15:0] STATUS      = 16'h0002;
  localparam logic [15:0] FLAGS       = 16'h0003;
  localparam logic [15:0] IRQ_ENABLE  = 16'h0004;
  localparam logic [15:0] FWD_SCALE   = 16'h0005;
  localparam logic [15:0] THRESHOLD   = 16'h0007;
  localparam logic [15:0] BLANK       = 16'h0009;
  localparam logic [15:0] ALTITUDE    = 16'h000D;
  localparam logic [15:0] PING_COUNT  = 16'h000E;
  localparam logic [15:0] BLOCK_CYCLES = 16'h000F;

  // windows
  localparam logic [15:0] TWIDDLE     = 16'h1000;
  localparam logic [15:0] REPLICA     = 16'h2000;
  localparam logic [15:0] GAIN        = 16'h3000;

  // FLAGS bits
  localparam logic [31:0] PING_DONE    = 32'h01;
  localparam logic [31:0] LINE_OVERRUN = 32'h04;
  localparam logic [31:0] SAT          = 32'h08;
  localparam logic [31:0] ACCESS_ERR   = 32'h10;
  localparam logic [31:0] ALL_FLAGS    = 32'h3F;

  // STATUS bits
  localparam logic [31:0] ENGINE_BUSY  = 32'h01;
  localparam logic [31:0] PING_ACTIVE  = 32'h02;
  localparam logic [31:0] FULL_SEARCH  = 32'h04;
  localparam logic [31:0] HOLD_GRANTED = 32'h08;
  localparam logic [31:0] LINE_ACTIVE  = 32'h10;

  // TAP instructions
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST  = 4'b1000;

  localparam int LINE_BYTES = 2052;
  localparam int PING_SAMPLES = 2439;
  localparam int SETUP_DEPTH = 2048;
  localparam int MBIST_BOUND = 12000;
  localparam int RATE_2M5 = 8;
  localparam int THRESHOLD_VALUE = 3000;

  // sample positions of the schedule
  localparam int PORT_BLOCK_7_END = 2310;
  localparam int STARBOARD_BLOCK_8_END = 2438;
  localparam int OVERRUN_STOP_AT = 2330;
  localparam int SATURATION_STOP_AT = 900;
  localparam int SETTLE_CYCLES = 30000;

  // A BLOCK_CYCLES write at x[2430] lands after port block 7 is written,
  // so the register then gives starboard block 8's own block time.
  localparam int CYCLES_CLEAR_AT = 2430;

  // A new instruction reaches the BIST controller within two clk periods
  // of Update-IR, through a two-flop synchronizer. The hold is granted at
  // the earliest in the cycle after a block's last line-memory write, so an
  // IDCODE loaded two periods or more ahead of that write withdraws MBIST
  // before any grant.
  localparam int CROSSING_CYCLES = 2;

  // An SPI write takes effect at edge 56, about 5.6 us after its frame
  // starts; a frame is started this much ahead of the sample it aims at.
  localparam realtime WRITE_LEAD = 5600.0;

  // Update-IR falls nine tck periods after a shift starts from
  // Run-Test/Idle, within half a period of the time asked for.
  localparam realtime SHIFT_IR_LEAD = 950.0;

  real     period_ns = 7.692;
  string   test_name = "";
  string   cases = "tests/cases/pin_rules";
  int      load_offset = 5517;
  bit      in_search = 1'b0;
  int      errors = 0;
  realtime deadline = 1.0e9;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  wire        smp_clk;
  wire        smp_valid;
  wire [1:0]  smp_word;
  wire [15:0] smp_data;
  wire        smp_ping;
  wire        spi_sclk;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  wire        host_tck;
  wire        host_tms;
  wire        host_tdi;
  wire        host_trst_n;
  wire        tdo;
  wire [3:0]  scan_out;
  wire        line_clk;
  wire [7:0]  line_data;
  wire        line_valid;
  wire        line_start;
  wire        irq;

  // weak drivers tell a released spi_miso or tdo from a driven one
  wire miso_probe;
  wire tdo_probe;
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
    .tck       (host_tck),
    .tms       (host_tms),
    .tdi       (host_tdi),
    .trst_n    (host_trst_n),
    .tdo       (tdo),
    .tdo_probe (tdo_probe)
  );

  // The TAP pins can lag the host by tap_delay, which moves an Update-IR
  // against clk in steps finer than a tck period. The delay only ever
  // grows, so no edge overtakes another. tdo is not delayed, so the host
  // reads it right only while tap_delay stays under half a tck period.
  realtime tap_delay = 0.0;
  logic    tck = 1'b0;
  logic    tms = 1'b1;
  logic    tdi = 1'b0;
  logic    trst_n = 1'b1;

  always @(host_tck)
    tck <= #(tap_delay) host_tck;
  always @(host_tms)
    tms <= #(tap_delay) host_tms;
  always @(host_tdi)
    tdi <= #(tap_delay) host_tdi;
  always @(host_trst_n)
    trst_n <= #(tap_delay) host_trst_n;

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
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("load_offset=%d", load_offset));
    void'($value$plusargs("in_search=%d", in_search));
    monitor.clk_period = period_ns;
    fork
      begin
        #1.7;
        forever #(period_ns / 2.0) clk = ~clk;
      end
    join_none

    case (test_name)
      "window_during_bist":    test_window_during_bist();
      "ended_ping_overrun":    test_ended_ping_overrun();
      "ended_ping_saturation": test_ended_ping_saturation();
      "bist_before_search":    test_bist_before_search();
      "mbist_withdrawn":       test_mbist_withdrawn();
      "ended_pings_saturation": test_ended_pings_saturation();
      default:                 fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish();
  end

  initial begin
    forever begin
      #20000;
      if ($realtime > deadline) begin
        fail("watchdog: the run did not finish in time");
        finish();
      end
    end
  end

  task automatic fail(input string message);
    $display("ERROR %0.3f ns: %s: %s", $realtime, test_name, message);
    errors++;
  endtask

  task automatic finish();
    int total;
    total = errors + source.errors + spi.errors + jtag.errors + monitor.errors;
    if (total == 0) begin
      $display("PIN RULES PASS %s", test_name);
    end else begin
      $display("PIN RULES FAIL %s: %0d errors", test_name, total);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  task automatic allow(input realtime length);
    deadline = $realtime + length;
  endtask

  task automatic delay_until(input realtime at);
    if (at > $realtime)
      #(at - $realtime);
  endtask

  task automatic clk_cycles(input int number);
    repeat (number) @(posedge clk);
  endtask

  function automatic real cycles_between(input realtime from, input realtime to);
    return (to - from) / period_ns;
  endfunction

  // host access

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    spi.write(address, data);
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    spi.read(address, data);
  endtask

  task automatic check_reg(input logic [15:0] address, input logic [31:0] want, input string what,
                           input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] seen;
    spi.read(address, seen);
    if ((seen & mask) !== (want & mask))
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, seen, want, mask));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] want, input int cycles, input string what);
    logic [31:0] seen;
    realtime limit;
    limit = $realtime + cycles * period_ns;
    spi.read(STATUS, seen);
    while ((seen & mask) !== want && $realtime < limit)
      spi.read(STATUS, seen);
    if ((seen & mask) !== want)
      fail($sformatf("%s: STATUS reads 0x%08h after %0d clk cycles", what, seen, cycles));
  endtask

  // resets: rst_n starts high so that the chip leaves its power-up state
  // on the falling edge, as flops behind closed gates need

  task automatic power_on();
    #50;
    rst_n = 1'b0;
    fork
      jtag.pulse_trst(100.0);
    join_none
    #500;
    rst_n = 1'b1;
    #1.0;
  endtask

  task automatic pulse_reset(input realtime length = 200.0);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic load_instruction(input logic [3:0] code, output realtime updated);
    logic [3:0] captured;
    jtag.shift_ir(code, captured);
    updated = jtag.update_time;
    if (captured !== 4'b0001)
      fail($sformatf("IR captured %b, expected 0001", captured));
  endtask

  // done alone, from one shift of the BIST register
  task automatic bist_done(output logic done);
    jtag.poll_dr(done);
    jtag.to_idle();
  endtask

  task automatic check_bist_result(input string when);
    logic [127:0] out;
    jtag.shift_dr('0, 12, out);
    if (out[0] !== 1'b1)
      fail($sformatf("MBIST %s: done reads %b", when, out[0]));
    if (out[11:1] !== 11'd0)
      fail($sformatf("MBIST %s: fail bits %b", when, out[11:1]));
  endtask

  // cases written by the model

  logic [47:0] setup_lines [0:SETUP_DEPTH-1];
  logic [31:0] case_info [0:3];
  int          case_setups = 0;
  int          case_bytes = 0;

  task automatic load_case(input string name, output bit ok);
    string folder;
    folder = {cases, "/", name, "/"};
    foreach (case_info[i])
      case_info[i] = 32'd0;
    $readmemh({folder, "info.hex"}, case_info);
    case_setups = case_info[0];
    case_bytes = case_info[2];
    ok = case_setups > 0 && case_setups <= SETUP_DEPTH && case_info[1] == PING_SAMPLES
         && case_bytes == 2 * LINE_BYTES && case_info[3] == 1;
    if (!ok) begin
      fail($sformatf("case %s: info.hex reads %0d setup writes, %0d samples, %0d bytes, %0d pings", name,
                     case_info[0], case_info[1], case_info[2], case_info[3]));
      return;
    end
    $readmemh({folder, "setup.hex"}, setup_lines);
    source.load({folder, "samples.hex"}, case_info[1]);
    monitor.load({folder, "expected.hex"}, case_bytes);
    if (source.pings != 1) begin
      fail($sformatf("case %s: samples.hex marks %0d pings", name, source.pings));
      ok = 1'b0;
    end
  endtask

  // the twiddle, replica and gain tables of the case, as a host loads them
  task automatic load_tables();
    for (int i = 0; i < case_setups; i++)
      if (setup_lines[i][47:32] >= TWIDDLE)
        write_reg(setup_lines[i][47:32], setup_lines[i][31:0]);
  endtask

  function automatic logic [31:0] table_word(input logic [15:0] address);
    for (int i = 0; i < case_setups; i++)
      if (setup_lines[i][47:32] == address)
        return setup_lines[i][31:0];
    return 32'hxxxx_xxxx;
  endfunction

  function automatic logic [7:0] expected_header(input int line, input int index);
    return monitor.expected[line * LINE_BYTES + index];
  endfunction

  function automatic string side_name(input int line);
    return (line % 2 != 0) ? "starboard" : "port";
  endfunction

  // block completion: the last word enters the FIFO at the next smp_clk
  // edge, and the block completes at the fourth clk edge after the first
  // one that follows
  task automatic wait_completion(input int index, output realtime completed);
    wait (source.busy && source.position >= 0);
    delay_until(source.capture_time(index, 3) + 50.0 + 0.1);
    repeat (5) @(posedge clk);
    completed = $realtime;
  endtask

  // a register write timed to take effect at a sample of the current play
  task automatic write_at_sample(input logic [15:0] address, input logic [31:0] data, input int index,
                                 output int reached);
    wait (source.busy && source.position >= 0);
    delay_until(source.capture_time(index, 0) - WRITE_LEAD);
    write_reg(address, data);
    reached = source.position;
  endtask

  // line starts as the pins show them
  localparam int MAX_STARTS = 16;
  realtime start_time [0:MAX_STARTS-1];
  int      starts = 0;
  bit      watch_starts = 1'b0;
  realtime starts_barred = 1.0e12;
  string   barred_reason = "";

  always @(posedge line_clk)
    if (rst_n === 1'b1 && line_valid === 1'b1 && line_start === 1'b1) begin
      if (starts < MAX_STARTS)
        start_time[starts] = $realtime;
      starts++;
      if (watch_starts && $realtime > starts_barred)
        fail($sformatf("line_start with header byte 0x%02h, %s", line_data, barred_reason));
    end

  // irq must stay low while its watch is on
  bit watch_irq = 1'b0;
  string irq_reason = "";

  always @(posedge irq)
    if (watch_irq)
      fail($sformatf("irq rose: %s", irq_reason));

  // window_during_bist

  task automatic check_window(input logic [15:0] address, input logic [31:0] want, input string when);
    logic [31:0] seen;
    read_reg(address, seen);
    if (seen !== want)
      fail($sformatf("read of 0x%04h %s returns 0x%08h, expected 0x%08h", address, when, seen, want));
  endtask

  task automatic test_window_during_bist();
    bit ok;
    logic done;
    logic [31:0] seen;
    realtime updated;
    realtime granted;
    realtime left;
    logic [15:0] running [3] = '{TWIDDLE + 16'd3, REPLICA + 16'd3, GAIN + 16'd3};

    allow(2.0e6);
    power_on();
    load_case("bottom", ok);
    if (!ok)
      return;
    allow(case_setups * 7000.0 + 2.0e6);
    load_tables();

    // served outside BIST, so that a read of 0 below means a dropped read
    foreach (running[i])
      check_window(running[i], table_word(running[i]), "before MBIST, engine idle and RUN clear");
    check_reg(FLAGS, 32'd0, "FLAGS before MBIST");

    load_instruction(MBIST, updated);
    wait_status(HOLD_GRANTED, HOLD_GRANTED, 2000, "hold for MBIST with the engine idle");
    granted = $realtime;
    $display("window_during_bist: hold seen granted %0.0f clk cycles after Update-IR", cycles_between(updated, granted));

    // BIST running
    foreach (running[i])
      check_window(running[i], 32'd0, "during BIST, done 0");
    bist_done(done);
    if (done !== 1'b0)
      fail($sformatf("BIST done reads %b after the window reads, so they were not made while it ran", done));
    check_reg(FLAGS, 32'd0, "FLAGS after window reads while BIST runs (no ACCESS_ERR)", ACCESS_ERR);

    // BIST done, MBIST still loaded, so the hold stays
    done = 1'b0;
    while (!done && $realtime < granted + (MBIST_BOUND + 2000) * period_ns)
      bist_done(done);
    if (!done) begin
      fail($sformatf("BIST not done %0d clk cycles after the hold", MBIST_BOUND + 2000));
      return;
    end
    check_bist_result("with the engine idle");
    check_reg(STATUS, HOLD_GRANTED | FULL_SEARCH, "STATUS with BIST done and MBIST loaded", 32'h1F);
    write_reg(GAIN + 16'd5, 32'h0000_1234);
    check_window(GAIN + 16'd5, 32'd0, "after a write of 0x00001234 to it in BIST, done 1");
    check_window(TWIDDLE + 16'd7, 32'd0, "in BIST, done 1");
    check_reg(FLAGS, 32'd0, "FLAGS after window accesses in BIST with RUN clear (no ACCESS_ERR)", ACCESS_ERR);

    // with RUN set the access is dropped and flagged
    write_reg(CTRL, 32'd1);
    write_reg(GAIN + 16'd6, 32'h0000_4321);
    check_window(REPLICA + 16'd9, 32'd0, "in BIST with RUN set");
    check_reg(FLAGS, ACCESS_ERR, "FLAGS after window accesses in BIST with RUN set", ACCESS_ERR);
    write_reg(CTRL, 32'd0);
    write_reg(FLAGS, ALL_FLAGS);
    check_reg(FLAGS, 32'd0, "FLAGS cleared in BIST");

    // leave: another instruction, rst_n, then the window again
    load_instruction(IDCODE, left);
    wait_status(HOLD_GRANTED, 32'd0, 2000, "hold after IDCODE was loaded");
    delay_until(left + 1000.0 * period_ns);
    pulse_reset();
    clk_cycles(4);
    read_reg(GAIN + 16'd5, seen);
    $display("window_during_bist: gain word 5 after leaving BIST reads 0x%08h", seen);
    if (seen === 32'h0000_1234)
      fail("gain word 5 holds 0x00001234 after leaving BIST, so the write made in BIST was not lost");
    read_reg(GAIN + 16'd6, seen);
    if (seen === 32'h0000_4321)
      fail("gain word 6 holds 0x00004321 after leaving BIST, so the write made in BIST with RUN set was not lost");
    write_reg(GAIN + 16'd5, table_word(GAIN + 16'd5));
    check_window(GAIN + 16'd5, table_word(GAIN + 16'd5), "after leaving BIST and reloading it");
    check_reg(FLAGS, 32'd0, "FLAGS after leaving BIST");
  endtask

  // ended_ping_overrun

  task automatic check_headers(input logic [7:0] number, input string cause);
    if (monitor.lines < 2)
      return;
    for (int line = 0; line < 2; line++) begin
      if (monitor.header[line][0] !== expected_header(line, 0))
        fail($sformatf("ping %0d %s header byte 0 reads 0x%02h, expected 0x%02h%s", number, side_name(line),
                       monitor.header[line][0], expected_header(line, 0), cause));
      if (monitor.header[line][1] !== number)
        fail($sformatf("ping %0d %s header byte 1 reads %0d, expected %0d", number, side_name(line),
                       monitor.header[line][1], number));
    end
  endtask

  task automatic wait_lines(input int number, input int cycles, input string what);
    realtime limit;
    limit = $realtime + cycles * period_ns;
    while (monitor.lines < number && $realtime < limit)
      #1000;
    if (monitor.lines < number)
      fail($sformatf("%s: %0d of %0d lines seen after %0d clk cycles", what, monitor.lines, number, cycles));
  endtask

  task automatic test_ended_ping_overrun();
    bit ok;
    int reached;
    realtime stopped;

    allow(2.0e6);
    power_on();
    load_case("bottom", ok);
    if (!ok)
      return;
    allow(case_setups * 7000.0 + 3 * PING_SAMPLES * 400.0 + 3.0e6);
    load_tables();
    write_reg(THRESHOLD, THRESHOLD_VALUE);
    write_reg(BLANK, 32'd0);
    write_reg(IRQ_ENABLE, LINE_OVERRUN);
    write_reg(FLAGS, ALL_FLAGS);
    write_reg(CTRL, 32'd1);

    // the monitor compares every byte of the new ping; the overrun bit and
    // the ping number are judged here
    monitor.enable = 1'b1;
    monitor.restart(0);
    monitor.header_unchecked[0] = 4'b0011;
    monitor.header_unchecked[1] = 4'b0011;
    irq_reason = "LINE_OVERRUN, the only enabled flag, set after a ping ended by clearing CTRL.RUN";
    watch_irq = 1'b1;
    if (irq !== 1'b0)
      fail($sformatf("irq is %b before the first ping", irq));

    fork
      source.play(0, PING_SAMPLES, RATE_2M5);
      begin
        write_at_sample(CTRL, 32'd0, OVERRUN_STOP_AT, reached);
        stopped = $realtime;
        $display("ended_ping_overrun: CTRL = 0 written with the port side at x[%0d]", reached);
        if (reached <= PORT_BLOCK_7_END || reached >= STARBOARD_BLOCK_8_END)
          fail($sformatf("CTRL = 0 landed at x[%0d], outside x[%0d] to x[%0d]", reached,
                         PORT_BLOCK_7_END + 1, STARBOARD_BLOCK_8_END - 1));
      end
    join
    delay_until(stopped + SETTLE_CYCLES * period_ns);

    // the ended ping: blocks written, nothing sent, tracker as reset left it
    if (monitor.lines != 0 || monitor.in_line)
      fail("a line was sent for the ping ended by clearing CTRL.RUN");
    check_reg(STATUS, FULL_SEARCH, "STATUS after the ended ping (tracker still in full search)",
              ENGINE_BUSY | PING_ACTIVE | FULL_SEARCH | LINE_ACTIVE);
    check_reg(ALTITUDE, 32'd0, "ALTITUDE after the ended ping (tracker not updated)");
    check_reg(PING_COUNT, 32'd1, "PING_COUNT after the ended ping");
    check_reg(FLAGS, 32'd0, "FLAGS after the ended ping", ALL_FLAGS);

    // a whole new ping
    write_reg(CTRL, 32'd1);
    source.play(0, PING_SAMPLES, RATE_2M5);
    wait_lines(2, 60000, "new ping after the ended one");
    check_headers(8'd1, " (bit 6 line overrun must be clear: the ended ping's lines are never read)");
    clk_cycles(2000);
    watch_irq = 1'b0;
    check_reg(FLAGS, PING_DONE, "FLAGS after the new ping (no LINE_OVERRUN)", ALL_FLAGS);
    check_reg(ALTITUDE, {16'd0, expected_header(1, 2), expected_header(1, 3)} & 32'h7FFF, "ALTITUDE after the new ping");
    check_reg(PING_COUNT, 32'd2, "PING_COUNT after the new ping");
    if (irq !== 1'b0)
      fail($sformatf("irq is %b after the new ping", irq));
  endtask

  // ended_ping_saturation

  task automatic test_ended_ping_saturation();
    bit ok;
    int reached;
    realtime stopped;

    allow(2.0e6);
    power_on();
    load_case("quiet", ok);
    if (!ok)
      return;
    allow(case_setups * 7000.0 + 3 * PING_SAMPLES * 400.0 + 3.0e6);
    load_tables();
    write_reg(FWD_SCALE, 32'd0);
    write_reg(THRESHOLD, THRESHOLD_VALUE);
    write_reg(FLAGS, ALL_FLAGS);
    write_reg(CTRL, 32'd1);

    monitor.enable = 1'b1;
    monitor.restart(0);
    monitor.header_unchecked[0] = 4'b0011;
    monitor.header_unchecked[1] = 4'b0011;

    // full-scale random samples clip in the first forward stage
    fork
      source.play(0, PING_SAMPLES, RATE_2M5, 1'b1);
      begin
        write_at_sample(CTRL, 32'd0, SATURATION_STOP_AT, reached);
        stopped = $realtime;
        $display("ended_ping_saturation: CTRL = 0 written with the port side at x[%0d]", reached);
        if (reached < SATURATION_STOP_AT - 20 || reached > SATURATION_STOP_AT + 20)
          fail($sformatf("CTRL = 0 landed at x[%0d], not near x[%0d]", reached, SATURATION_STOP_AT));
      end
    join
    delay_until(stopped + SETTLE_CYCLES * period_ns);
    if (monitor.lines != 0 || monitor.in_line)
      fail("a line was sent for the ping ended by clearing CTRL.RUN");
    check_reg(FLAGS, SAT, "FLAGS after the ended full-scale ping (SAT is sticky)", SAT);
    check_reg(STATUS, 32'd0, "STATUS after the ended ping", ENGINE_BUSY | PING_ACTIVE | LINE_ACTIVE);

    // a quiet ping that clips nowhere
    write_reg(FWD_SCALE, 32'h1FF);
    write_reg(FLAGS, ALL_FLAGS);
    check_reg(FLAGS, 32'd0, "FLAGS cleared before the new ping");
    write_reg(CTRL, 32'd1);
    source.play(0, PING_SAMPLES, RATE_2M5);
    wait_lines(2, 60000, "new ping after the ended one");
    check_headers(8'd1, " (bit 3 saturation must be clear: the clips belong to the ended ping)");
    clk_cycles(2000);
    check_reg(FLAGS, PING_DONE, "FLAGS after the new ping (no SAT)", ALL_FLAGS);
    check_reg(PING_COUNT, 32'd2, "PING_COUNT after the new ping");
  endtask

  // bist_before_search

  task automatic check_tracker(input logic [31:0] altitude, input logic full, input string when, input string rule);
    logic [31:0] seen;
    read_reg(ALTITUDE, seen);
    if (seen !== altitude)
      fail($sformatf("ALTITUDE reads 0x%08h %s, expected 0x%08h (%s)", seen, when, altitude, rule));
    read_reg(STATUS, seen);
    if (seen[2] !== full)
      fail($sformatf("STATUS bit 2 (full search) reads %b %s, expected %b (%s)", seen[2], when, full, rule));
  endtask

  task automatic test_bist_before_search();
    bit ok;
    logic [31:0] seen;
    logic [31:0] altitude_after;
    realtime completed;
    realtime updated;
    realtime left;
    realtime last_clear;
    realtime granted = 0.0;
    logic [31:0] at_grant;
    int reached;
    int block_time;
    real into_search;
    int lines_at_grant;
    bit tracker_updated;
    bit update_want;
    logic [31:0] altitude_want;
    string update_rule;

    allow(2.0e6);
    power_on();
    load_case("bottom", ok);
    if (!ok)
      return;
    allow(case_setups * 7000.0 + PING_SAMPLES * 400.0 + 200000 * period_ns + 2.0e6);
    load_tables();
    write_reg(THRESHOLD, THRESHOLD_VALUE);
    write_reg(BLANK, 32'd0);
    write_reg(FLAGS, ALL_FLAGS);
    write_reg(CTRL, 32'd1);

    monitor.enable = 1'b1;
    monitor.restart(0);
    altitude_after = {16'd0, expected_header(1, 2), expected_header(1, 3)} & 32'h7FFF;
    jtag.to_idle();

    // one ping and none after it; MBIST while the engine works on the
    // ping's last block, or later
    fork
      source.play(0, PING_SAMPLES, RATE_2M5);
      begin
        write_at_sample(BLOCK_CYCLES, 32'd0, CYCLES_CLEAR_AT, reached);
        wait_completion(STARBOARD_BLOCK_8_END, completed);
        delay_until(completed + load_offset * period_ns - SHIFT_IR_LEAD);
        load_instruction(MBIST, updated);
        $display("bist_before_search: MBIST Update-IR %0.0f clk cycles after starboard block 8 completed",
                 cycles_between(completed, updated));
      end
    join

    // the grant lies between the last STATUS read with bit 3 clear and the
    // first with it set, each taken at its edge 24
    seen = 32'd0;
    last_clear = updated;
    while (seen[3] !== 1'b1 && $realtime < updated + 60000 * period_ns) begin
      read_reg(STATUS, seen);
      if (seen[3] === 1'b1) begin
        granted = spi.edge_time[24];
        at_grant = seen;
      end else begin
        last_clear = spi.edge_time[24];
      end
    end
    if (seen[3] !== 1'b1) begin
      fail("hold for MBIST not granted within 60000 clk cycles of Update-IR");
      return;
    end
    monitor.check_bytes = 1'b0;
    barred_reason = $sformatf("after the hold was granted (STATUS bit 3 read 1 at %0.3f ns), so the line carries memories that BIST wrote", granted);
    starts_barred = granted;
    watch_starts = 1'b1;
    lines_at_grant = 0;
    for (int i = 0; i < starts && i < MAX_STARTS; i++)
      if (start_time[i] < granted)
        lines_at_grant++;
      else
        fail($sformatf("line_start at %0.3f ns, %s", start_time[i], barred_reason));
    tracker_updated = at_grant[2] === 1'b0;
    read_reg(BLOCK_CYCLES, seen);
    block_time = seen;
    into_search = cycles_between(completed, updated) - block_time;
    $display("bist_before_search: starboard block 8 written %0d clk cycles after it completed, MBIST %0.0f cycles later",
             block_time, into_search);
    $display("bist_before_search: hold granted %0.0f to %0.0f clk cycles after Update-IR, %0d lines sent before, tracker %s",
             cycles_between(updated, last_clear), cycles_between(updated, granted), lines_at_grant,
             tracker_updated ? "updated" : "not updated");

    // lines that started before the grant ended before it, port first
    for (int i = 0; i < lines_at_grant; i++)
      if (i >= monitor.lines || monitor.line_end[i] > granted)
        fail($sformatf("%s line still being sent when the hold was granted", side_name(i)));
    if (lines_at_grant > 2)
      fail($sformatf("%0d lines of one ping sent before the hold was granted", lines_at_grant));
    if (lines_at_grant > 0 && !tracker_updated)
      fail("lines sent before the hold was granted, but the tracker was not updated");

    // A load in the starboard search lets the search end and update the
    // tracker, and the grant then drops both lines, which have not started.
    if (in_search) begin
      if (into_search < CROSSING_CYCLES)
        fail($sformatf("MBIST loaded %0.0f clk cycles after starboard block 8 was written, before its search", into_search));
      else if (!tracker_updated)
        fail($sformatf("MBIST loaded %0.0f clk cycles into the starboard search, and the tracker was not updated", into_search));
      if (lines_at_grant != 0)
        fail($sformatf("MBIST loaded %0.0f clk cycles into the starboard search, and %0d lines were sent before the grant",
                       into_search, lines_at_grant));
    end

    // The tracker state at the grant, seen in the same STATUS read, holds
    // to the end: the ping's own update, or none.
    update_want = tracker_updated || in_search;
    if (update_want) begin
      altitude_want = altitude_after;
      update_rule = in_search ? "the update of the search that ran at the load" : "the ping's update, made before the grant";
    end else begin
      altitude_want = 32'd0;
      update_rule = "no update, since none was made before the grant";
    end
    for (int i = 0; i < 8; i++) begin
      check_tracker(altitude_want, !update_want, $sformatf("in BIST, %0d clk cycles after the grant", i * 2000), update_rule);
      delay_until(granted + (i + 1) * 2000 * period_ns);
    end
    delay_until(granted + 16000 * period_ns);
    check_bist_result("after a hold requested at the end of a ping");

    // leave: IDCODE, then rst_n within 3,000 clk cycles
    load_instruction(IDCODE, left);
    check_tracker(altitude_want, !update_want, "after IDCODE was loaded", update_rule);
    delay_until(left + 2500 * period_ns);
    pulse_reset();
    clk_cycles(SETTLE_CYCLES);
    if (monitor.lines != lines_at_grant || monitor.in_line)
      fail($sformatf("%0d lines seen in all, %0d of them after the hold was granted", monitor.lines + monitor.in_line,
                     monitor.lines + monitor.in_line - lines_at_grant));
    if (starts != lines_at_grant)
      fail($sformatf("%0d line starts seen in all, %0d before the grant", starts, lines_at_grant));
  endtask

  // mbist_withdrawn

  localparam int WITHDRAWN_MBIST = 2000;
  localparam int WITHDRAWN_IDCODE = 5400;
  localparam int WITHDRAWN_SETTLE = 25000;

  // sweep points, one clk period apart, from 12 clk periods ahead of
  // starboard block 8's last line-memory write
  localparam int SWEEP_POINTS = 20;
  localparam int SWEEP_FROM = -12;

  // One first ping after rst_n. The host loads code 2,000 clk cycles after
  // the ping's last block completes and IDCODE 3,400 cycles after that, and
  // the TAP sees both tap_delay later.
  task automatic withdrawn_ping(input logic [3:0] code, output realtime completed, output realtime withdrawn,
                                output int block_time);
    int reached;
    realtime nominal;
    logic [3:0] captured;
    logic [31:0] seen;

    pulse_reset();
    clk_cycles(4);
    write_reg(THRESHOLD, THRESHOLD_VALUE);
    write_reg(BLANK, 32'd0);
    write_reg(CTRL, 32'd1);
    monitor.restart(0);
    starts = 0;

    // every ping starts at the same phase of tck
    @(negedge host_tck);
    fork
      source.play(0, PING_SAMPLES, RATE_2M5);
      begin
        wait (source.busy && source.position >= 0);
        nominal = source.capture_time(STARBOARD_BLOCK_8_END, 3) + 50.0 + 4.5 * period_ns;
        write_at_sample(BLOCK_CYCLES, 32'd0, CYCLES_CLEAR_AT, reached);
        delay_until(nominal + WITHDRAWN_MBIST * period_ns - SHIFT_IR_LEAD);
        jtag.shift_ir(code, captured);
        delay_until(nominal + WITHDRAWN_IDCODE * period_ns - SHIFT_IR_LEAD);
        jtag.shift_ir(IDCODE, captured);
        withdrawn = jtag.update_time + tap_delay;
      end
      wait_completion(STARBOARD_BLOCK_8_END, completed);
    join
    delay_until(completed + WITHDRAWN_SETTLE * period_ns);
    read_reg(BLOCK_CYCLES, seen);
    block_time = seen;
  endtask

  task automatic test_mbist_withdrawn();
    bit ok;
    realtime completed;
    realtime withdrawn;
    realtime first_delay;
    int block_time;
    real offset;
    real ahead;
    logic [31:0] altitude_after;
    logic [31:0] altitude;
    logic [31:0] status;
    bit untouched;
    bit stopped;
    bit started = 1'b0;

    allow(2.0e6);
    power_on();
    load_case("bottom", ok);
    if (!ok)
      return;
    allow(case_setups * 7000.0 + (SWEEP_POINTS + 1) * (PING_SAMPLES * 400.0 + 30000 * period_ns) + 2.0e6);
    load_tables();
    monitor.enable = 1'b1;
    altitude_after = {16'd0, expected_header(1, 2), expected_header(1, 3)} & 32'h7FFF;
    jtag.to_idle();

    // A ping that loads IDCODE twice gives the block end and where the
    // second Update-IR falls without delay. tdo lags the host once the TAP
    // pins are delayed, so it is not read in the sweep.
    withdrawn_ping(IDCODE, completed, withdrawn, block_time);
    offset = cycles_between(completed, withdrawn);
    $display("mbist_withdrawn: without MBIST, block end %0d clk cycles after completion, Update-IR at %0.2f",
             block_time, offset);
    if (monitor.lines != 2 || monitor.mismatches != 0)
      fail($sformatf("ping without MBIST sent %0d lines, %0d bytes wrong", monitor.lines, monitor.mismatches));
    check_reg(ALTITUDE, altitude_after, "ALTITUDE after the ping without MBIST");
    first_delay = (block_time + SWEEP_FROM - offset) * period_ns;
    if (first_delay < 0.0) begin
      fail($sformatf("IDCODE lands %0.2f clk cycles after completion, after the sweep's start", offset));
      return;
    end
    jtag.check_tdo = 1'b0;

    for (int point = 0; point < SWEEP_POINTS && !started; point++) begin
      tap_delay = first_delay + point * period_ns;
      withdrawn_ping(MBIST, completed, withdrawn, block_time);
      offset = cycles_between(completed, withdrawn);
      ahead = block_time - offset;
      read_reg(ALTITUDE, altitude);
      read_reg(STATUS, status);
      untouched = monitor.lines == 2 && !monitor.in_line && monitor.mismatches == 0 && altitude === altitude_after
                  && (status & 32'h1F) === 32'd0;
      stopped = monitor.lines == 0 && !monitor.in_line && starts == 0 && altitude === 32'd0
                && (status & 32'h1F) === FULL_SEARCH;
      $display("mbist_withdrawn: point %0d, IDCODE %0.2f clk cycles after completion, %0.2f ahead of the block end: %s",
               point, offset, ahead, untouched ? "lines sent, tracker updated" : stopped ? "no line, no update" : "other");

      // BIST never starts: the ping goes on as if MBIST had never been loaded
      if (ahead >= CROSSING_CYCLES) begin
        if (!untouched)
          fail($sformatf("MBIST withdrawn %0.2f clk cycles ahead of the block end, but %0d of 2 lines sent, %0d bytes wrong, ALTITUDE 0x%08h (expected 0x%08h), STATUS 0x%08h",
                         ahead, monitor.lines, monitor.mismatches, altitude, altitude_after, status));
      end else if (stopped) begin
        started = 1'b1;
        $display("mbist_withdrawn: BIST started from %0.2f clk cycles ahead of the block end", ahead);
      end else if (!untouched) begin
        fail($sformatf("MBIST withdrawn %0.2f clk cycles ahead of the block end: %0d of 2 lines sent, %0d bytes wrong, ALTITUDE 0x%08h, STATUS 0x%08h, neither the whole ping nor none of it",
                       ahead, monitor.lines, monitor.mismatches, altitude, status));
      end
    end

    // the sweep must reach the grant, or the cycles ahead of it went untried
    if (!started)
      fail($sformatf("no withdrawal up to %0d clk cycles after the block end stopped the ping",
                     SWEEP_FROM + SWEEP_POINTS - 1));
  endtask

  // ended_pings_saturation

  localparam int SHORT_STOP_AT = 200;
  localparam int SHORT_PINGS = 3;
  localparam int STOP_TAIL = 20;

  task automatic test_ended_pings_saturation();
    bit ok;
    int reached;
    realtime stopped;
    logic [7:0] last_ping;

    allow(2.0e6);
    power_on();
    load_case("quiet", ok);
    if (!ok)
      return;
    allow(case_setups * 7000.0 + 2 * PING_SAMPLES * 400.0 + 3.0e6);
    load_tables();
    write_reg(FWD_SCALE, 32'd0);
    write_reg(THRESHOLD, THRESHOLD_VALUE);
    write_reg(FLAGS, ALL_FLAGS);
    write_reg(CTRL, 32'd1);

    monitor.enable = 1'b1;
    monitor.restart(0);
    monitor.header_unchecked[0] = 4'b0011;
    monitor.header_unchecked[1] = 4'b0011;

    // a full-scale ping that clips, ended once five blocks have completed;
    // samples after CTRL = 0 are discarded, so the play stops soon after
    fork
      source.play(0, SATURATION_STOP_AT + STOP_TAIL, RATE_2M5, 1'b1);
      begin
        write_at_sample(CTRL, 32'd0, SATURATION_STOP_AT, reached);
        stopped = $realtime;
        if (reached < SATURATION_STOP_AT - 20 || reached > SATURATION_STOP_AT + 20)
          fail($sformatf("CTRL = 0 landed at x[%0d], not near x[%0d]", reached, SATURATION_STOP_AT));
      end
    join
    delay_until(stopped + SETTLE_CYCLES * period_ns);
    check_reg(FLAGS, SAT, "FLAGS after the ended full-scale ping (SAT is sticky)", SAT);

    // quiet pings, each ended before its first block completes
    for (int ping = 0; ping < SHORT_PINGS; ping++) begin
      write_reg(CTRL, 32'd1);
      fork
        source.play(0, SHORT_STOP_AT + STOP_TAIL, RATE_2M5);
        begin
          write_at_sample(CTRL, 32'd0, SHORT_STOP_AT, reached);
          if (reached < SHORT_STOP_AT - 20 || reached > SHORT_STOP_AT + 20)
            fail($sformatf("CTRL = 0 landed at x[%0d], not near x[%0d]", reached, SHORT_STOP_AT));
        end
      join
    end
    clk_cycles(2000);
    if (monitor.lines != 0 || monitor.in_line)
      fail("a line was sent for a ping ended by clearing CTRL.RUN");
    check_reg(PING_COUNT, 32'd1 + SHORT_PINGS, "PING_COUNT after the ended pings");
    check_reg(STATUS, 32'd0, "STATUS after the ended pings", ENGINE_BUSY | PING_ACTIVE | LINE_ACTIVE);

    // a whole quiet ping that clips nowhere, numbered from 0
    last_ping = 8'd1 + SHORT_PINGS;
    write_reg(FWD_SCALE, 32'h1FF);
    write_reg(FLAGS, ALL_FLAGS);
    check_reg(FLAGS, 32'd0, "FLAGS cleared before the new ping");
    write_reg(CTRL, 32'd1);
    source.play(0, PING_SAMPLES, RATE_2M5);
    wait_lines(2, 60000, "whole ping after the ended ones");
    check_headers(last_ping, " (bit 3 saturation must be clear: the clips belong to the first ended ping)");
    clk_cycles(2000);
    check_reg(FLAGS, PING_DONE, "FLAGS after the whole ping (no SAT)", ALL_FLAGS);
    check_reg(PING_COUNT, 32'(last_ping) + 32'd1, "PING_COUNT after the whole ping");
  endtask

endmodule
