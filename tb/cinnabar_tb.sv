`timescale 1ns/1ps

module cinnabar_tb;

  // registers
  localparam logic [15:0] ID           = 16'h0000;
  localparam logic [15:0] CTRL         = 16'h0001;
  localparam logic [15:0] STATUS       = 16'h0002;
  localparam logic [15:0] FLAGS        = 16'h0003;
  localparam logic [15:0] IRQ_ENABLE   = 16'h0004;
  localparam logic [15:0] FWD_SCALE    = 16'h0005;
  localparam logic [15:0] INV_SCALE    = 16'h0006;
  localparam logic [15:0] THRESHOLD    = 16'h0007;
  localparam logic [15:0] GATE         = 16'h0008;
  localparam logic [15:0] BLANK        = 16'h0009;
  localparam logic [15:0] TRACK_SHIFT  = 16'h000A;
  localparam logic [15:0] MISS_LIMIT   = 16'h000B;
  localparam logic [15:0] LINE_SHIFT   = 16'h000C;
  localparam logic [15:0] ALTITUDE     = 16'h000D;
  localparam logic [15:0] PING_COUNT   = 16'h000E;
  localparam logic [15:0] BLOCK_CYCLES = 16'h000F;

  localparam logic [31:0] ID_VALUE     = 32'h524C5001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1C1AB001;

  // FLAGS bits
  localparam logic [31:0] PING_DONE    = 32'h01;
  localparam logic [31:0] PING_EARLY   = 32'h02;
  localparam logic [31:0] LINE_OVERRUN = 32'h04;
  localparam logic [31:0] SAT          = 32'h08;
  localparam logic [31:0] ACCESS_ERR   = 32'h10;
  localparam logic [31:0] BLOCK_DROP   = 32'h20;

  // STATUS bits
  localparam logic [31:0] ENGINE_BUSY  = 32'h01;
  localparam logic [31:0] PING_ACTIVE  = 32'h02;
  localparam logic [31:0] FULL_SEARCH  = 32'h04;
  localparam logic [31:0] HOLD_GRANTED = 32'h08;
  localparam logic [31:0] LINE_ACTIVE  = 32'h10;

  // TAP instructions
  localparam logic [3:0] EXTEST = 4'b0000;
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] SAMPLE = 4'b0010;
  localparam logic [3:0] MBIST  = 4'b1000;
  localparam logic [3:0] BYPASS = 4'b1111;

  localparam int LINE_BYTES = 2052;
  localparam int SETUP_DEPTH = 4096;
  localparam int MBIST_BOUND = 12000;
  localparam int BLOCK_BOUND = 6000;

  // sample rates as smp_clk cycles per sample period
  localparam int RATE_2M5 = 8;
  localparam int RATE_500K = 40;
  localparam int RATE_5M = 4;

  real     period_ns = 8.474;
  string   test_name = "workload";
  int      errors = 0;
  realtime deadline = 1.0e9;

  // chip ports
  logic        clk_source = 1'b0;
  bit          clk_stopped = 1'b0;
  logic        core_reset_n = 1'b1;
  logic        test_mode_source = 1'b0;
  logic        scan_en_source = 1'b0;
  logic [3:0]  scan_in_source = 4'd0;
  wire         source_clk;
  wire         source_valid;
  wire  [1:0]  source_word;
  wire  [15:0] source_data;
  wire         source_ping;
  wire         master_sclk;
  wire         master_cs_n;
  wire         master_mosi;

  wire         clk;
  wire         rst_n;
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
  wire         test_mode;
  wire         scan_en;
  wire  [3:0]  scan_in;
  wire  [3:0]  scan_out;
  wire         line_clk;
  wire  [7:0]  line_data;
  wire         line_valid;
  wire         line_start;
  wire         irq;

  // Boundary-scan runs take every input pad from a pattern indexed by
  // boundary cell.
  bit          pads_forced = 1'b0;
  logic [49:0] pad_pattern = '0;

  // A weak driver on each tri-state output tells a driven level from high
  // impedance in a two-state simulator: the net follows the probe only
  // when the chip leaves it undriven. It must stand in this module,
  // because Verilator resolves strengths wrongly through a port.
  wire         miso_probe;
  wire         tdo_probe;
  assign (weak0, weak1) spi_miso = miso_probe;
  assign (weak0, weak1) tdo = tdo_probe;

  assign spi_sclk  = pads_forced ? pad_pattern[0] : master_sclk;
  assign spi_cs_n  = pads_forced ? pad_pattern[1] : master_cs_n;
  assign spi_mosi  = pads_forced ? pad_pattern[2] : master_mosi;
  assign smp_clk   = pads_forced ? pad_pattern[9] : source_clk;
  assign smp_valid = pads_forced ? pad_pattern[10] : source_valid;
  assign smp_data  = pads_forced ? pad_pattern[26:11] : source_data;
  assign smp_word  = pads_forced ? pad_pattern[28:27] : source_word;
  assign smp_ping  = pads_forced ? pad_pattern[29] : source_ping;
  assign clk       = pads_forced ? pad_pattern[30] : clk_source;
  assign rst_n     = pads_forced ? pad_pattern[31] : core_reset_n;
  assign scan_in   = pads_forced ? pad_pattern[35:32] : scan_in_source;
  assign scan_en   = pads_forced ? pad_pattern[48] : scan_en_source;
  assign test_mode = pads_forced ? pad_pattern[49] : test_mode_source;

  sample_source source (
    .smp_clk   (source_clk),
    .smp_valid (source_valid),
    .smp_word  (source_word),
    .smp_data  (source_data),
    .smp_ping  (source_ping)
  );

  spi_master spi (
    .spi_sclk (master_sclk),
    .spi_cs_n (master_cs_n),
    .spi_mosi (master_mosi),
    .spi_miso   (spi_miso),
    .miso_probe (miso_probe)
  );

  jtag_master jtag (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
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

  // run control

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    monitor.clk_period = period_ns;
    fork
      begin
        #1.7;
        forever #(period_ns / 2.0) clk_source = ~clk_source & ~clk_stopped;
      end
    join_none

    case (test_name)
      "workload":   test_workload();
      "track":      test_track();
      "cases":      test_cases();
      "resets":     test_resets();
      "spi":        test_spi();
      "collisions": test_collisions();
      "mbist":      test_mbist();
      "jtag":       test_jtag();
      "smp_reset":  test_smp_reset();
      "overrun":    test_overrun();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

  initial begin
    forever begin
      #20000;
      if ($realtime > deadline) begin
        fail($sformatf("watchdog: test %s still running at %0.3f ns", test_name, $realtime));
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
      $display("BENCH FAIL test %s: %0d errors", test_name, total);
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
    repeat (number) @(posedge clk_source);
  endtask

  // clk stops low and restarts with a rising edge
  task automatic stop_clk();
    clk_stopped = 1'b1;
    wait (clk_source === 1'b0);
  endtask

  task automatic start_clk();
    clk_stopped = 1'b0;
    @(posedge clk_source);
  endtask

  // registers over SPI

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    spi.write(address, data);
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    spi.read(address, data);
  endtask

  task automatic check_reg(input logic [15:0] address, input logic [31:0] want, input string what, input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] seen;
    spi.read(address, seen);
    if ((seen & mask) !== (want & mask))
      fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, seen, want, mask));
  endtask

  task automatic check_equal(input logic [31:0] seen, input logic [31:0] want, input string what);
    if (seen !== want)
      fail($sformatf("%s: seen 0x%08h, expected 0x%08h", what, seen, want));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] want, input realtime timeout, input string what);
    logic [31:0] seen;
    realtime limit;
    limit = $realtime + timeout;
    spi.read(STATUS, seen);
    while ((seen & mask) !== want && $realtime < limit)
      spi.read(STATUS, seen);
    if ((seen & mask) !== want)
      fail($sformatf("%s: STATUS 0x%08h after %0.0f ns", what, seen, timeout));
  endtask

  // resets

  // rst_n is high for the first 50 ns, so that the chip starts from any
  // state and the synchronized resets have settled high before rst_n
  // falls. Flops behind a closed clock gate see the reset only on that
  // falling edge in a simulator.
  task automatic power_on(input realtime reset_length, input realtime trst_length);
    #50;
    core_reset_n = 1'b0;
    fork
      jtag.pulse_trst(trst_length);
    join_none
    #(reset_length);
    core_reset_n = 1'b1;
    if (trst_length > reset_length)
      #(trst_length - reset_length);
    #1.0;
  endtask

  task automatic pulse_reset(input realtime length = 200.0);
    core_reset_n = 1'b0;
    #(length);
    core_reset_n = 1'b1;
  endtask

  // TAP

  task automatic load_instruction(input logic [3:0] code);
    logic [3:0] captured;
    jtag.shift_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("IR captured %b, expected 0001", captured));
  endtask

  task automatic check_idcode(input string when);
    logic [127:0] out;
    jtag.shift_dr('0, 32, out);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %s: 0x%08h, expected 0x%08h", when, out[31:0], IDCODE_VALUE));
  endtask

  task automatic check_bypass(input string when);
    logic [127:0] out;
    logic [127:0] pattern;
    pattern = 128'h9D;
    jtag.shift_dr(pattern, 9, out);
    if (out[8:0] !== {pattern[7:0], 1'b0})
      fail($sformatf("BYPASS %s: shifted out %b for %b", when, out[8:0], pattern[8:0]));
  endtask

  // cases

  logic [47:0] setup_lines [0:SETUP_DEPTH-1];
  logic [31:0] case_info [0:3];
  string       case_name = "";
  int          case_setups = 0;
  int          case_samples = 0;
  int          case_bytes = 0;
  int          case_pings = 0;
  logic [31:0] shadow [int];

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output bit ok);
    string folder;
    string files [4];
    folder = {"tests/cases/", name, "/"};
    files = '{"info.hex", "setup.hex", "samples.hex", "expected.hex"};
    ok = 1'b1;
    foreach (files[i])
      if (!file_exists({folder, files[i]})) begin
        fail($sformatf("case %s: %s%s is missing", name, folder, files[i]));
        ok = 1'b0;
      end
    if (!ok)
      return;

    foreach (case_info[i])
      case_info[i] = 32'd0;
    $readmemh({folder, "info.hex"}, case_info);
    case_setups = case_info[0];
    case_samples = case_info[1];
    case_bytes = case_info[2];
    case_pings = case_info[3];
    if (case_setups <= 0 || case_setups > SETUP_DEPTH || case_pings <= 0 || case_bytes != case_pings * 2 * LINE_BYTES) begin
      fail($sformatf("case %s: info.hex reads %0d setup writes, %0d samples, %0d bytes, %0d pings", name,
                     case_setups, case_samples, case_bytes, case_pings));
      ok = 1'b0;
      return;
    end

    for (int i = 0; i < SETUP_DEPTH; i++)
      setup_lines[i] = '0;
    $readmemh({folder, "setup.hex"}, setup_lines);
    source.load({folder, "samples.hex"}, case_samples);
    monitor.load({folder, "expected.hex"}, case_bytes);
    if (source.pings != case_pings) begin
      fail($sformatf("case %s: samples.hex marks %0d pings, info.hex %0d", name, source.pings, case_pings));
      ok = 1'b0;
    end
    if (setup_lines[case_setups-1] !== {CTRL, 32'd1}) begin
      fail($sformatf("case %s: setup.hex does not end with CTRL = 1", name));
      ok = 1'b0;
    end
    case_name = name;
    $display("case %s: %0d setup writes, %0d samples, %0d pings", name, case_setups, case_samples, case_pings);
  endtask

  // Memory words already written with the same value are skipped, because
  // rst_n leaves the memories alone and setup over SPI is the longest
  // part of most runs.
  task automatic setup_case();
    logic [15:0] address;
    logic [31:0] data;
    for (int i = 0; i < case_setups; i++) begin
      address = setup_lines[i][47:32];
      data = setup_lines[i][31:0];
      if (address >= 16'h1000 && shadow.exists(int'(address)) && shadow[int'(address)] === data)
        continue;
      spi.write(address, data);
      if (address >= 16'h1000)
        shadow[int'(address)] = data;
    end
  endtask

  task automatic setup_registers(input bit run = 1'b1);
    logic [15:0] address;
    for (int i = 0; i < case_setups; i++) begin
      address = setup_lines[i][47:32];
      if (address < 16'h1000 && (run || address != CTRL))
        spi.write(address, setup_lines[i][31:0]);
    end
  endtask

  function automatic logic [7:0] expected_header(input int line, input int index);
    return monitor.expected[line * LINE_BYTES + index];
  endfunction

  task automatic play_case(input int first_rate, input int rate, input int length = 0);
    for (int p = 0; p < case_pings; p++)
      source.play_ping(p, (p == 0) ? first_rate : rate, length);
  endtask

  task automatic wait_lines(input int number, input realtime timeout, input string what);
    realtime limit;
    limit = $realtime + timeout;
    while (monitor.lines < number && $realtime < limit)
      #1000;
    if (monitor.lines < number)
      fail($sformatf("%s: %0d of %0d lines seen after %0.0f ns", what, monitor.lines, number, timeout));
  endtask

  task automatic check_quiet(input realtime length, input string what);
    int lines_seen;
    lines_seen = monitor.lines;
    #(length);
    if (monitor.lines != lines_seen || monitor.in_line)
      fail($sformatf("%s: a line was sent", what));
  endtask

  // lines, FLAGS, PING_COUNT and ALTITUDE once every ping of the case is out
  task automatic check_case_end(input logic [31:0] more_flags = 32'd0, input logic [31:0] flag_mask = 32'h3F);
    bit saturated;
    int last;
    logic [31:0] seen;

    wait_lines(2 * case_pings, 2.0e6, $sformatf("case %s", case_name));
    check_quiet(20000.0, $sformatf("case %s after its last line", case_name));
    saturated = 1'b0;
    for (int line = 0; line < 2 * case_pings; line++)
      saturated |= expected_header(line, 0)[3];
    last = 2 * case_pings - 1;

    check_reg(FLAGS, PING_DONE | (saturated ? SAT : 32'd0) | more_flags, $sformatf("FLAGS after case %s", case_name), flag_mask);
    check_reg(PING_COUNT, 32'(case_pings) & 32'hFFFF, $sformatf("PING_COUNT after case %s", case_name));
    check_reg(ALTITUDE, {16'd0, expected_header(last, 2), expected_header(last, 3)} & 32'h7FFF, $sformatf("ALTITUDE after case %s", case_name));
    check_reg(STATUS, 32'd0, $sformatf("STATUS after case %s", case_name), ENGINE_BUSY | HOLD_GRANTED | LINE_ACTIVE);
    spi.read(IRQ_ENABLE, seen);
    if (seen === 32'd0 && irq !== 1'b0)
      fail($sformatf("irq is %b with IRQ_ENABLE clear after case %s", irq, case_name));

    // no event is left, so a clear must hold
    clear_flags($sformatf("after case %s", case_name));
  endtask

  task automatic clear_flags(input string when);
    write_reg(FLAGS, 32'h3F);
    check_reg(FLAGS, 32'd0, $sformatf("FLAGS cleared %s", when));
  endtask

  // workload: back-to-back pings at 2.5 MS/s per side

  task automatic test_workload();
    bit ok;
    logic [31:0] cycles;
    realtime idle_start;
    realtime idle_end;
    realtime full_start;
    realtime full_end;
    realtime block_time;

    allow(5.0e5);
    power_on(500.0, 100.0);
    load_case("workload", ok);
    if (!ok)
      return;
    allow(case_setups * 6000.0 + case_samples * 400.0 + 2.0e6);
    setup_case();

    monitor.enable = 1'b1;
    monitor.restart(0);

    // Early pings in the last ping, clear of both power windows, including
    // one on x[2438], the last sample before a ping is accepted again.
    // Every ping has 2,439 samples, so each next ping comes exactly when
    // it may.
    if (case_pings < 3) begin
      fail("case workload needs three pings");
      return;
    end
    add_trial_pings(case_pings - 1);
    source.add_extra_ping(source.ping_first[case_pings - 1] + 1400);
    source.add_extra_ping(source.ping_first[case_pings - 1] + 2438);
    fork
      play_case(RATE_2M5, RATE_2M5, 2439);
      begin
        source.wait_position(source.ping_first[1] + 400);
        if (monitor.lines >= 2)
          fail("ping 0 lines are out before ping 1 starboard block 0 is in the engine");
        check_reg(STATUS, ENGINE_BUSY | LINE_ACTIVE, "STATUS in the window of full load", ENGINE_BUSY | LINE_ACTIVE);
        source.wait_position(source.ping_first[case_pings - 1]);
        early_ping_trials(case_pings - 1);
      end
    join
    source.clear_extra_pings();
    check_case_end(PING_EARLY);

    spi.read(BLOCK_CYCLES, cycles);
    $display("FIGURE block_cycles %0d", cycles);
    if (cycles > BLOCK_BOUND)
      fail($sformatf("BLOCK_CYCLES %0d is above %0d", cycles, BLOCK_BOUND));
    if (cycles == 0)
      fail("BLOCK_CYCLES is 0 after the workload");
    write_reg(BLOCK_CYCLES, 32'd0);
    check_reg(BLOCK_CYCLES, 32'd0, "BLOCK_CYCLES after a write");

    // The engine waits from the first ping's start until starboard block 0
    // completes at x[382]. Blocks of the next ping run while the previous
    // ping's lines are sent, from its starboard block 0 to the last byte.
    block_time = RATE_2M5 * 50.0;
    idle_start = source.ping_time[0] + 1000.0;
    idle_end = source.ping_time[0] + 382 * block_time;
    $display("FIGURE idle_start_ns %0.0f", idle_start);
    $display("FIGURE idle_end_ns %0.0f", idle_end);
    if (case_pings < 2) begin
      fail("case workload has one ping, so no window of full load");
    end else begin
      full_start = source.ping_time[1] + 382 * block_time + 6 * 50.0;
      if (monitor.line_begin[0] > full_start)
        full_start = monitor.line_begin[0];
      full_end = monitor.line_end[1];
      $display("FIGURE full_start_ns %0.0f", full_start);
      $display("FIGURE full_end_ns %0.0f", full_end);
      if (full_end < full_start + 10000.0)
        fail($sformatf("ping 0 lines end at %0.0f ns, before blocks of ping 1 run from %0.0f ns", full_end, full_start));
    end
  endtask

  // track: tracker lock, loss, full search and reacquisition

  task automatic test_track();
    bit ok;
    allow(5.0e5);
    power_on(500.0, 100.0);
    load_case("track", ok);
    if (!ok)
      return;
    allow(case_setups * 6000.0 + case_samples * 400.0 + source.ping_length[0] * 1600.0 + 2.0e6);
    setup_case();
    monitor.enable = 1'b1;
    monitor.restart(0);
    play_case(RATE_500K, RATE_2M5);
    check_case_end();
  endtask

  // cases: saturation, resets in mid-traffic and the first ping after reset

  task automatic run_case(input string name, output bit ok);
    load_case(name, ok);
    if (!ok)
      return;
    allow(case_setups * 6000.0 + case_samples * 400.0 + 3.0e6);
    setup_case();
    monitor.enable = 1'b1;
    monitor.restart(0);
  endtask

  // MBIST loaded just after starboard block completes at sample index, and
  // BYPASS loaded before the engine can have finished it. The hold is
  // granted only between blocks, so BIST never starts and the memories
  // keep their contents.
  task automatic withdraw_mbist(input int index);
    logic [31:0] seen;
    source.wait_position(index);
    delay_until(source.capture_time(index, 3) + 500.0);
    load_instruction(MBIST);
    load_instruction(BYPASS);
    read_reg(STATUS, seen);
    if ((seen & (ENGINE_BUSY | HOLD_GRANTED)) !== ENGINE_BUSY)
      fail($sformatf("STATUS 0x%08h after MBIST was loaded and withdrawn in a block, expected the engine busy and no hold", seen));
  endtask

  task automatic test_cases();
    bit ok;
    int aborted_before;
    int line_changes;
    logic [7:0] line_previous;

    allow(5.0e5);
    power_on(500.0, 100.0);

    // saturation with and without forward scaling
    run_case("fullscale_scaled", ok);
    if (!ok)
      return;
    play_case(RATE_2M5, RATE_2M5);
    check_case_end();
    pulse_reset();
    run_case("fullscale_unscaled", ok);
    if (!ok)
      return;
    play_case(RATE_2M5, RATE_2M5);
    check_case_end();

    // rst_n during samples, then during a line; TAP left in BYPASS
    pulse_reset();
    run_case("short", ok);
    if (!ok)
      return;
    fork
      source.play_ping(0, RATE_2M5);
      begin
        withdraw_mbist(source.ping_first[0] + 1153);
        source.wait_position(source.ping_first[0] + 1200);
        pulse_reset();
        source.abort = 1'b1;
      end
    join
    check_reg(PING_COUNT, 32'd0, "PING_COUNT after rst_n during samples");
    check_quiet(60000.0, "rst_n during samples");
    check_bypass("after rst_n during samples");

    setup_registers();
    fork
      source.play_ping(0, RATE_2M5);
    join_none
    wait (monitor.in_line && monitor.byte_index >= 1000);
    #3.0;

    // test_mode selects clk for the line port's output registers, so the
    // line's bytes move on at every clk edge instead of freezing. The
    // monitor rests, since the bytes leave the line_clk slots.
    monitor.enable = 1'b0;
    test_mode_source = 1'b1;
    line_changes = 0;
    line_previous = line_data;
    repeat (16) begin
      @(posedge clk);
      #1.0;
      if (line_data !== line_previous)
        line_changes++;
      line_previous = line_data;
    end
    test_mode_source = 1'b0;
    $display("test_mode in a line: line_data changed %0d times in 16 clk cycles", line_changes);
    if (line_changes < 2)
      fail($sformatf("line_data changed %0d times in 16 clk cycles with test_mode high in a line", line_changes));

    aborted_before = monitor.aborted;
    pulse_reset();
    monitor.enable = 1'b1;
    if (monitor.aborted != aborted_before + 1)
      fail("rst_n during a line did not end it");

    // first accesses after the release: ping words at every smp_clk edge
    // (ignored, RUN is 0) and a frame whose first edge is 50 ns later
    fork
      begin
        for (int n = 0; n < 8; n++)
          source.add_extra_ping(n);
        source.play(0, 8, RATE_5M, 1'b1);
        source.clear_extra_pings();
      end
      write_reg(GATE, 32'h055);
    join
    check_reg(GATE, 32'h055, "GATE written right after rst_n");
    check_reg(FLAGS, 32'd0, "FLAGS after pings while RUN is 0");
    check_reg(PING_COUNT, 32'd0, "PING_COUNT after pings while RUN is 0");
    check_quiet(200000.0, "rst_n during a line");
    check_bypass("after rst_n during a line");

    // a whole ping with trst_n pulses in its samples and lines
    monitor.restart(0);
    setup_registers();
    fork
      source.play_ping(0, RATE_2M5);
      begin
        source.wait_position(source.ping_first[0] + 500);
        jtag.pulse_trst(100.0);
        wait (monitor.in_line && monitor.byte_index >= 700);
        jtag.pulse_trst(100.0);
      end
    join
    check_case_end();
    check_idcode("after trst_n during a line");

    // the first ping after reset, with noise left in both staging memories
    // by a ping that rst_n ended
    pulse_reset();
    run_case("edges", ok);
    if (!ok)
      return;
    source.play(0, 700, RATE_2M5, 1'b1);
    pulse_reset();
    check_reg(PING_COUNT, 32'd0, "PING_COUNT after rst_n in a ping");
    check_quiet(1000.0, "rst_n in a ping");
    setup_registers();
    play_case(RATE_2M5, RATE_2M5);
    check_case_end();
  endtask

  // resets

  task automatic test_resets();

    allow(3.0e6);

    // rst_n and trst_n at their minimum lengths from the start state
    power_on(200.0, 100.0);
    monitor.enable = 1'b1;
    check_idcode("after trst_n of 100 ns");
    check_reg(ID, ID_VALUE, "ID after rst_n of 200 ns");
    check_reg(GATE, 32'd64, "GATE after rst_n of 200 ns");
    check_reg(STATUS, FULL_SEARCH, "STATUS after rst_n of 200 ns", 32'h1F);

    // rst_n released after each edge of a write frame: the frame is ignored
    for (int k = 1; k <= 56; k++) begin
      core_reset_n = 1'b0;
      #200;
      fork
        spi.write(GATE, 32'h100 + k);
        begin
          spi.wait_edge(k);
          #(10.0 + 10.0 * (k % 8));
          core_reset_n = 1'b1;
        end
      join
      check_reg(GATE, 32'd64, $sformatf("GATE after a write frame with rst_n released after edge %0d", k));
    end

    // and in read frames, which must not drive MISO
    for (int j = 0; j < 10; j++) begin
      int k;
      k = (j == 0) ? 1 : (j == 1) ? 8 : (j == 2) ? 24 : (j == 3) ? 25 : (j == 4) ? 31 : (j == 5) ? 32 : (j == 6) ? 33 : (j == 7) ? 47 : (j == 8) ? 63 : 64;
      write_reg(GATE, 32'h2A0 + k);
      core_reset_n = 1'b0;
      #200;
      fork
        spi.frame(spi.pack(8'h03, GATE, 32'd0), 64);
        begin
          spi.wait_edge(k);
          #(15.0 + 10.0 * (k % 8));
          core_reset_n = 1'b1;
        end
      join
      for (int e = 1; e <= 65; e++)
        if (spi.miso_driven[e]) begin
          fail($sformatf("spi_miso driven before edge %0d of a read frame begun in reset (released after edge %0d)", e, k));
          break;
        end
      check_reg(ID, ID_VALUE, $sformatf("ID after a read frame with rst_n released after edge %0d", k));
    end

    // a frame whose first edge follows the release by 51 ns is served
    pulse_reset();
    #1.0;
    write_reg(GATE, 32'h2A5);
    check_reg(GATE, 32'h2A5, "GATE written by the first frame after rst_n");
    pulse_reset();
    #1.0;
    check_reg(ID, ID_VALUE, "ID read by the first frame after rst_n");

    // rst_n inside a write frame and inside read data
    write_reg(GATE, 32'h111);
    fork
      spi.write(GATE, 32'h222);
      begin
        spi.wait_edge(30);
        #20;
        pulse_reset();
      end
    join
    check_reg(GATE, 32'd64, "GATE after rst_n inside a write frame");
    write_reg(GATE, 32'h123);
    fork
      spi.frame(spi.pack(8'h03, GATE, 32'd0), 64);
      begin
        spi.wait_edge(40);
        #20;
        pulse_reset();
      end
    join
    for (int e = 41; e <= 65; e++)
      if (spi.miso_driven[e]) begin
        fail($sformatf("spi_miso driven before edge %0d of a read frame after rst_n at edge 40", e));
        break;
      end
    check_reg(GATE, 32'd64, "GATE after rst_n inside a read frame");

    // minimum lengths alone: trst_n leaves the core, rst_n leaves the TAP
    write_reg(GATE, 32'h333);
    load_instruction(BYPASS);
    jtag.pulse_trst(100.0);
    check_idcode("after trst_n of 100 ns alone");
    check_reg(GATE, 32'h333, "GATE after trst_n");
    load_instruction(BYPASS);
    pulse_reset(200.0);
    check_bypass("after rst_n of 200 ns alone");
    check_reg(GATE, 32'd64, "GATE after rst_n of 200 ns alone");

    // together, in the 100 ns that spi_cs_n is high between frames; the
    // frame that starts in reset is ignored, the next one is served
    write_reg(GATE, 32'h0AA);
    fork
      begin
        spi.write(GATE, 32'h0BB);
        spi.write(GATE, 32'h0CC);
      end
      begin
        wait (spi.in_frame);
        while (spi.in_frame)
          #1;
        fork
          jtag.pulse_trst(100.0);
        join_none
        pulse_reset(200.0);
      end
    join
    check_reg(GATE, 32'd64, "GATE after a frame begun in rst_n");
    check_idcode("after trst_n together with rst_n");
    write_reg(GATE, 32'h0DD);
    check_reg(GATE, 32'h0DD, "GATE after resets together");

    // rst_n in each clk cycle after a write is handed to clk
    for (int j = 0; j < 16; j++) begin
      fork
        spi.write(GATE, 32'h300 + j);
        begin
          spi.wait_edge(56);
          #(1.0 + j * period_ns);
          pulse_reset();
        end
      join
      check_reg(GATE, 32'd64, $sformatf("GATE after rst_n %0d clk cycles after a write", j));
      check_reg(FLAGS, 32'd0, $sformatf("FLAGS after rst_n %0d clk cycles after a write", j));
    end
    write_reg(THRESHOLD, 32'h1234);
    check_reg(THRESHOLD, 32'h1234, "THRESHOLD after the write hand-over resets");

    // rst_n in each clk cycle after a read is handed to clk
    for (int j = 0; j < 16; j++) begin
      fork
        spi.frame(spi.pack(8'h03, THRESHOLD, 32'd0), 64);
        begin
          spi.wait_edge(24);
          #(1.0 + j * period_ns);
          pulse_reset();
        end
      join
      check_reg(ID, ID_VALUE, $sformatf("ID after rst_n %0d clk cycles after a read request", j));
    end

    // rst_n in each clk cycle after a sample crosses to clk
    for (int j = 0; j < 10; j++) begin
      write_reg(CTRL, 32'd1);
      fork
        source.play(0, 24, RATE_2M5, 1'b1);
        begin
          source.wait_position(12);
          delay_until(source.capture_time(12, 3) + 1.0 + j * period_ns);
          pulse_reset();
        end
      join
      check_reg(STATUS, 32'd0, $sformatf("STATUS after rst_n %0d clk cycles after a sample", j), ENGINE_BUSY | PING_ACTIVE | HOLD_GRANTED | LINE_ACTIVE);
      check_reg(PING_COUNT, 32'd0, $sformatf("PING_COUNT after rst_n %0d clk cycles after a sample", j));
      check_reg(FLAGS, 32'd0, $sformatf("FLAGS after rst_n %0d clk cycles after a sample", j));
    end

  endtask

  // smp_reset: rst_n against the phase of smp_clk, and with the clocks stopped

  task automatic check_no_ping(input string when);
    check_reg(STATUS, 32'd0, $sformatf("STATUS %s", when), ENGINE_BUSY | PING_ACTIVE | LINE_ACTIVE);
    check_reg(PING_COUNT, 32'd0, $sformatf("PING_COUNT %s", when));
    check_reg(FLAGS, 32'd0, $sformatf("FLAGS %s", when));
  endtask

  task automatic check_ping_taken(input string when);
    write_reg(CTRL, 32'd1);
    source.play(0, 2, RATE_5M, 1'b1);
    check_reg(PING_COUNT, 32'd1, $sformatf("PING_COUNT after a ping %s", when));
    check_reg(STATUS, PING_ACTIVE, $sformatf("STATUS after a ping %s", when), PING_ACTIVE);
    check_reg(FLAGS, 32'd0, $sformatf("FLAGS after a ping %s", when));
  endtask

  task automatic test_smp_reset();
    string when;

    allow(3.0e6);
    power_on(200.0, 100.0);
    monitor.enable = 1'b1;

    // rst_n of 200 ns at 16 phases of a sample period, with RUN set, a word
    // at every smp_clk edge and a ping word at every fourth
    for (int k = 0; k < 16; k++) begin
      when = $sformatf("after rst_n %0.1f ns after a ping word", 0.5 + 12.5 * k);
      write_reg(CTRL, 32'd1);
      fork
        begin
          for (int n = 0; n < 16; n++)
            source.add_extra_ping(n);
          source.play(0, 16, RATE_5M, 1'b1);
          source.clear_extra_pings();
        end
        begin
          source.wait_position(6);
          delay_until(source.capture_time(6, 0) + 0.5 + 12.5 * k);
          pulse_reset();
        end
      join
      check_no_ping(when);
      check_ping_taken(when);
    end

    // smp_clk stopped across rst_n just after words with pings were taken
    // while RUN was 0, and RUN written before smp_clk restarts; the second
    // time clk is stopped as well until the write has been made
    for (int held = 0; held < 2; held++) begin
      when = held ? "with clk and smp_clk stopped across rst_n" : "with smp_clk stopped across rst_n";
      pulse_reset();
      for (int n = 0; n < 3; n++)
        source.add_extra_ping(n);
      source.play(0, 3, RATE_5M, 1'b1);
      source.clear_extra_pings();
      repeat (2) @(posedge smp_clk);
      source.stop_clock();
      #1000;
      if (held)
        stop_clk();
      pulse_reset();
      #100;
      write_reg(CTRL, 32'd1);
      #500;
      if (held)
        start_clk();
      #2000;
      check_reg(CTRL, 32'd1, $sformatf("CTRL written %s", when));
      check_no_ping({"before smp_clk restarts ", when});

      // ping words at the first two edges after the restart are ignored,
      // the one at the fourth is taken
      source.play_word(2'd0, 16'h1234, 1'b1);
      source.start_clock();
      @(negedge smp_clk);
      @(negedge smp_clk);
      source.idle_cycle();
      @(negedge smp_clk);
      source.play_word(2'd0, 16'h4321, 1'b1);
      @(negedge smp_clk);
      source.idle_cycle();
      #2000;
      check_reg(PING_COUNT, 32'd1, {"PING_COUNT after ping words at the first, second and fourth smp_clk edges ", when});
      check_reg(STATUS, PING_ACTIVE, {"STATUS after ping words at the first, second and fourth smp_clk edges ", when}, PING_ACTIVE);
      check_reg(FLAGS, 32'd0, {"FLAGS after ping words at the first, second and fourth smp_clk edges ", when});
    end
  endtask

  // spi

  task automatic check_rw(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] reset_value, input string name);
    logic [31:0] patterns [4];
    patterns = '{32'hFFFFFFFF, 32'h00000000, 32'hA5A5A5A5, 32'h5A5A5A5A};
    foreach (patterns[i]) begin
      write_reg(address, patterns[i]);
      check_reg(address, patterns[i] & mask, $sformatf("%s after writing 0x%08h", name, patterns[i]));
    end
    write_reg(address, reset_value);
  endtask

  task automatic test_spi();
    logic [31:0] value;
    logic [15:0] window [13];
    logic [15:0] unlisted [10];
    logic [7:0]  unknown [5];
    logic [31:0] reset_values [16];
    string       names [16];

    allow(3.0e6);
    power_on(500.0, 100.0);
    monitor.enable = 1'b1;

    // reset values
    names = '{"ID", "CTRL", "STATUS", "FLAGS", "IRQ_ENABLE", "FWD_SCALE", "INV_SCALE", "THRESHOLD",
              "GATE", "BLANK", "TRACK_SHIFT", "MISS_LIMIT", "LINE_SHIFT", "ALTITUDE", "PING_COUNT", "BLOCK_CYCLES"};
    reset_values = '{ID_VALUE, 0, FULL_SEARCH, 0, 0, 32'h1FF, 0, 32'h1000, 64, 0, 2, 4, 8, 0, 0, 0};
    for (int a = 0; a < 16; a++)
      check_reg(16'(a), reset_values[a], $sformatf("%s after reset", names[a]));

    // read and write behaviour
    check_rw(CTRL, 32'h1, 32'd0, "CTRL");
    check_rw(IRQ_ENABLE, 32'h3F, 32'd0, "IRQ_ENABLE");
    check_rw(FWD_SCALE, 32'h1FF, 32'h1FF, "FWD_SCALE");
    check_rw(INV_SCALE, 32'h1FF, 32'd0, "INV_SCALE");
    check_rw(THRESHOLD, 32'hFFFF, 32'h1000, "THRESHOLD");
    check_rw(GATE, 32'h7FF, 32'd64, "GATE");
    check_rw(BLANK, 32'h7FF, 32'd0, "BLANK");
    check_rw(TRACK_SHIFT, 32'h7, 32'd2, "TRACK_SHIFT");
    check_rw(MISS_LIMIT, 32'hFF, 32'd4, "MISS_LIMIT");
    // LINE_SHIFT may hold any 4-bit value or stop at 8; both read as the
    // shift that the arithmetic applies
    for (int i = 0; i < 9; i++) begin
      write_reg(LINE_SHIFT, 32'(i) | 32'hFFFF_FFF0);
      check_reg(LINE_SHIFT, 32'(i), $sformatf("LINE_SHIFT after writing %0d", i));
    end
    for (int i = 9; i < 16; i++) begin
      write_reg(LINE_SHIFT, 32'(i));
      spi.read(LINE_SHIFT, value);
      if (value !== 32'(i) && value !== 32'd8)
        fail($sformatf("LINE_SHIFT after writing %0d reads 0x%08h", i, value));
    end
    write_reg(LINE_SHIFT, 32'd8);
    for (int i = 0; i < 4; i++) begin
      logic [15:0] address;
      address = (i == 0) ? ID : (i == 1) ? STATUS : (i == 2) ? ALTITUDE : PING_COUNT;
      write_reg(address, 32'hFFFFFFFF);
      check_reg(address, reset_values[address[3:0]], $sformatf("%s after a write", names[address[3:0]]));
    end
    write_reg(FLAGS, 32'hFFFFFFFF);
    check_reg(FLAGS, 32'd0, "FLAGS after writing ones with no flag set");
    write_reg(BLOCK_CYCLES, 32'hFFFFFFFF);
    check_reg(BLOCK_CYCLES, 32'd0, "BLOCK_CYCLES after a write");
    for (int a = 0; a < 16; a++)
      check_reg(16'(a), reset_values[a], $sformatf("%s after the write tests", names[a]));

    // memory windows
    window = '{16'h1000, 16'h1001, 16'h107F, 16'h10FF, 16'h2000, 16'h2001, 16'h21FF, 16'h2200, 16'h23FE,
               16'h23FF, 16'h3000, 16'h3055, 16'h30FF};
    foreach (window[i])
      write_reg(window[i], {window[i], 16'h0000} ^ 32'h5A3C_96E1 ^ (i * 32'h0101_0101));
    foreach (window[i])
      check_reg(window[i], ({window[i], 16'h0000} ^ 32'h5A3C_96E1 ^ (i * 32'h0101_0101)) & ((window[i] >= 16'h3000) ? 32'h0000FFFF : 32'hFFFFFFFF),
                $sformatf("window word 0x%04h", window[i]));

    // unlisted addresses read 0 and ignore writes
    unlisted = '{16'h0010, 16'h0011, 16'h007F, 16'h0FFF, 16'h1100, 16'h1FFF, 16'h2400, 16'h3100, 16'h8000, 16'hFFFF};
    foreach (unlisted[i]) begin
      write_reg(unlisted[i], 32'hFFFFFFFF);
      check_reg(unlisted[i], 32'd0, $sformatf("unlisted address 0x%04h", unlisted[i]));
    end
    foreach (window[i])
      check_reg(window[i], ({window[i], 16'h0000} ^ 32'h5A3C_96E1 ^ (i * 32'h0101_0101)) & ((window[i] >= 16'h3000) ? 32'h0000FFFF : 32'hFFFFFFFF),
                $sformatf("window word 0x%04h after writes to unlisted addresses", window[i]));
    for (int a = 0; a < 16; a++)
      check_reg(16'(a), reset_values[a], $sformatf("%s after writes to unlisted addresses", names[a]));

    // back-to-back frames with spi_cs_n high for exactly 100 ns
    for (int i = 0; i < 6; i++) begin
      write_reg(THRESHOLD, 32'h0100 * (i + 1));
      check_reg(ID, ID_VALUE, $sformatf("ID read right after write %0d", i));
      check_reg(THRESHOLD, 32'h0100 * (i + 1), $sformatf("THRESHOLD read right after a read of ID, pass %0d", i));
      check_reg(ID, ID_VALUE, $sformatf("ID read right after read %0d", i));
    end
    write_reg(THRESHOLD, 32'h1000);

    // spi_cs_n high inside a frame: no write, and the next frame works
    write_reg(GATE, 32'h015);
    for (int i = 0; i < 8; i++) begin
      int stop;
      stop = (i == 0) ? 1 : (i == 1) ? 8 : (i == 2) ? 9 : (i == 3) ? 24 : (i == 4) ? 25 : (i == 5) ? 40 : (i == 6) ? 54 : 55;
      spi.write(GATE, 32'h7EE, stop);
      check_reg(GATE, 32'h015, $sformatf("GATE after a write frame ended at edge %0d", stop));
    end
    for (int i = 0; i < 4; i++) begin
      int stop;
      stop = (i == 0) ? 8 : (i == 1) ? 24 : (i == 2) ? 33 : 50;
      spi.frame(spi.pack(8'h03, GATE, 32'd0), 64, stop);
      check_reg(GATE, 32'h015, $sformatf("GATE after a read frame ended at edge %0d", stop));
    end

    // unknown commands
    unknown = '{8'h00, 8'h01, 8'h04, 8'h83, 8'hFF};
    foreach (unknown[i]) begin
      spi.frame(spi.pack(unknown[i], GATE, 32'h0000_0700), 64);
      for (int e = 1; e <= 65; e++)
        if (spi.miso_driven[e]) begin
          fail($sformatf("spi_miso driven before edge %0d of a frame with command 0x%02h", e, unknown[i]));
          break;
        end
      check_reg(GATE, 32'h015, $sformatf("GATE after a frame with command 0x%02h", unknown[i]));
    end

    // edges beyond the frame's length
    spi.read(ID, value, 72);
    check_equal(value, ID_VALUE, "ID read with 72 edges");
    for (int e = 66; e <= 73; e++)
      if (!spi.miso_driven[e] || spi.miso_value[e] !== 1'b0) begin
        fail($sformatf("spi_miso %s before edge %0d of a read frame of 72 edges, expected 0",
                       spi.miso_driven[e] ? "is 1" : "not driven", e));
        break;
      end
    spi.frame(spi.pack(8'h02, GATE, 32'h0000_0321), 64);
    check_reg(GATE, 32'h321, "GATE written by a frame of 64 edges");

    // memory access while RUN is 1: dropped, read as 0, ACCESS_ERR
    write_reg(CTRL, 32'd1);
    write_reg(16'h1001, 32'hDEAD_BEEF);
    check_reg(FLAGS, ACCESS_ERR, "FLAGS after a window write with RUN set");
    if (irq !== 1'b0)
      fail("irq set with IRQ_ENABLE clear");
    write_reg(IRQ_ENABLE, PING_DONE | PING_EARLY | LINE_OVERRUN | SAT | BLOCK_DROP);
    clk_cycles(4);
    if (irq !== 1'b0)
      fail("irq set with only ACCESS_ERR set and its enable clear");
    write_reg(IRQ_ENABLE, ACCESS_ERR);
    clk_cycles(4);
    if (irq !== 1'b1)
      fail("irq clear with ACCESS_ERR and its enable set");
    write_reg(FLAGS, 32'h2F);
    check_reg(FLAGS, ACCESS_ERR, "FLAGS after writing ones to the other bits");
    write_reg(FLAGS, ACCESS_ERR);
    check_reg(FLAGS, 32'd0, "FLAGS after clearing ACCESS_ERR");
    if (irq !== 1'b0)
      fail("irq set after ACCESS_ERR was cleared");
    check_reg(16'h3055, 32'd0, "gain word read with RUN set");
    check_reg(FLAGS, ACCESS_ERR, "FLAGS after a window read with RUN set");
    if (irq !== 1'b1)
      fail("irq clear after a window read with RUN set");
    write_reg(FLAGS, ACCESS_ERR);
    write_reg(IRQ_ENABLE, 32'd0);
    write_reg(CTRL, 32'd0);
    check_reg(16'h1001, ({16'h1001, 16'h0000} ^ 32'h5A3C_96E1 ^ 32'h0101_0101), "twiddle word after a dropped write");
    check_reg(FLAGS, 32'd0, "FLAGS after window accesses with RUN clear");
    if (irq !== 1'b0)
      fail("irq set at the end of the SPI run");
    check_quiet(1000.0, "SPI run");
  endtask

  // collisions

  realtime irq_rise = 0.0;
  realtime irq_fall = 0.0;
  always @(posedge irq) irq_rise = $realtime;
  always @(negedge irq) irq_fall = $realtime;

  // Early pings go to samples 100 and 200 + 70 i of the ping and are used
  // as ordinary words. PING_EARLY is clear before each trial, so that irq
  // shows when each event lands.
  task automatic early_ping_trials(input int ping);
    int sample;
    int trials_after;
    int trials_before;
    realtime event_time;
    realtime event_latency;
    realtime clear_latency;
    realtime target;
    realtime start;
    logic [31:0] seen;

    write_reg(IRQ_ENABLE, PING_EARLY);
    // latency of the event: PING_EARLY clear before the early ping
    sample = source.ping_first[ping] + 100;
    source.wait_position(sample);
    event_time = source.capture_time(sample, 0);
    delay_until(event_time + 4000.0);
    event_latency = irq_rise - event_time;
    if (irq !== 1'b1 || irq_rise < event_time)
      fail("irq did not rise for an early ping");

    // latency of the clear
    write_reg(FLAGS, PING_EARLY);
    clear_latency = irq_fall - spi.edge_time[56];
    if (irq !== 1'b0 || irq_fall < spi.edge_time[56])
      fail("irq did not fall when PING_EARLY was cleared");

    // Each trial clears PING_EARLY near an early ping, half a clk period
    // later than the trial before. The event must never be lost: irq
    // rises, and falls again only when the clear came later.
    trials_after = 0;
    trials_before = 0;
    for (int i = 0; i < 17; i++) begin
      sample = source.ping_first[ping] + 200 + 70 * i;
      source.wait_position(sample - 40);
      #1000;
      write_reg(FLAGS, PING_EARLY);
      event_time = source.capture_time(sample, 0);
      target = event_time + event_latency - clear_latency + (i - 8) * period_ns / 2.0;
      start = target - spi.edge_time[56] + spi.edge_time[1] - 50.0;
      if (start < $realtime + 100.0) begin
        fail("early ping trial cannot be placed");
        break;
      end
      delay_until(start);
      spi.write(FLAGS, PING_EARLY);
      delay_until(event_time + 4000.0);
      spi.read(FLAGS, seen);
      if (irq_rise < event_time) begin
        fail($sformatf("PING_EARLY event at %0.3f ns lost against a clear at %0.3f ns", event_time, spi.edge_time[56]));
      end else if (irq_fall > irq_rise) begin
        trials_after++;
        if (seen[1] !== 1'b0)
          fail($sformatf("PING_EARLY set after irq fell, trial %0d", i));
      end else begin
        trials_before++;
        if (seen[1] !== 1'b1)
          fail($sformatf("PING_EARLY clear while irq stayed high, trial %0d", i));
      end
    end
    $display("early ping against FLAGS clear: %0d trials cleared before or with the event, %0d after", trials_before, trials_after);
    if (trials_after == 0 || trials_before == 0)
      fail("the early ping trials do not bracket the clear");
    write_reg(IRQ_ENABLE, 32'd0);
  endtask

  task automatic add_trial_pings(input int ping);
    source.add_extra_ping(source.ping_first[ping] + 100);
    for (int i = 0; i < 17; i++)
      source.add_extra_ping(source.ping_first[ping] + 200 + 70 * i);
  endtask

  task automatic test_collisions();
    logic [31:0] seen;
    logic [31:0] status;
    logic [3:0]  overrun_bits;

    // memories other than one twiddle word keep their start state, because
    // no byte is compared here
    allow(5.0e6);
    power_on(500.0, 100.0);
    monitor.enable = 1'b1;
    monitor.restart(0);
    monitor.check_bytes = 1'b0;
    write_reg(16'h1000, 32'h7FFF_0000);
    write_reg(THRESHOLD, 32'h4000);
    write_reg(CTRL, 32'd1);

    // RUN cleared in a ping, just after port block 1 went to the engine:
    // the block is finished, the windows stay closed until the engine is
    // idle and are then served
    fork
      source.play(0, 1500, RATE_2M5, 1'b1);
      begin
        source.wait_position(770);
        write_reg(CTRL, 32'd0);
        write_reg(16'h1000, 32'h1234_5678);
        read_reg(16'h1000, seen);
        read_reg(STATUS, status);
        if (status[0] !== 1'b1) begin
          fail("engine idle too soon after RUN was cleared in a ping, so the window accesses were not made in a block");
        end else begin
          check_equal(seen, 32'd0, "twiddle word 0 read with RUN clear and the engine busy");
          check_reg(FLAGS, ACCESS_ERR, "FLAGS after window accesses with RUN clear and the engine busy", ACCESS_ERR);
        end
        write_reg(FLAGS, ACCESS_ERR);
        wait_status(ENGINE_BUSY, 32'd0, 100000.0, "engine after RUN was cleared in a ping");
        check_reg(16'h1000, 32'h7FFF_0000, "twiddle word 0 with RUN cleared in a ping");
      end
    join
    check_reg(FLAGS, 32'd0, "FLAGS after RUN was cleared in a ping", ~(PING_DONE | SAT));
    check_quiet(100000.0, "RUN cleared in a ping");

    // Above 2.5 MS/s blocks are dropped and the second ping's blocks
    // overtake the first ping's lines, so only the framing and the overrun
    // bits are checked.
    pulse_reset();
    write_reg(THRESHOLD, 32'h4000);
    write_reg(CTRL, 32'd1);
    monitor.restart(0);
    source.add_extra_ping(2439);
    source.play(0, 2 * 2439, RATE_5M, 1'b1);
    source.clear_extra_pings();
    wait_lines(4, 1.0e6, "two pings at 5 MS/s");
    check_quiet(20000.0, "two pings at 5 MS/s");
    spi.read(FLAGS, seen);
    if (seen[5] !== 1'b1)
      fail($sformatf("BLOCK_DROP not set by pings at 5 MS/s, FLAGS 0x%08h", seen));
    check_reg(PING_COUNT, 32'd2, "PING_COUNT after two pings at 5 MS/s");
    overrun_bits = {monitor.header[3][0][6], monitor.header[2][0][6], monitor.header[1][0][6], monitor.header[0][0][6]};
    $display("line overrun at 5 MS/s: flag %b, header bits %b (starboard 1, port 1, starboard 0, port 0)", seen[2], overrun_bits);
    if (seen[2] !== (|overrun_bits))
      fail($sformatf("LINE_OVERRUN is %b, but the headers carry %b", seen[2], overrun_bits));

    // back at 2.5 MS/s after rst_n: two lines and no drop
    pulse_reset();
    write_reg(THRESHOLD, 32'h4000);
    write_reg(CTRL, 32'd1);
    monitor.restart(0);
    source.play(0, 2439, RATE_2M5, 1'b1);
    wait_lines(2, 1.0e6, "ping at 2.5 MS/s after an overload");
    check_quiet(20000.0, "ping at 2.5 MS/s after an overload");
    check_reg(FLAGS, PING_DONE, "FLAGS after a ping at 2.5 MS/s", PING_DONE | PING_EARLY | LINE_OVERRUN | ACCESS_ERR | BLOCK_DROP);
    check_reg(PING_COUNT, 32'd1, "PING_COUNT after a ping at 2.5 MS/s");
  endtask

  // overrun

  // Sample indices and block times shared with the case generator. Ping 1
  // ends at 5 MS/s from PING_1_FAST, and ping 2 runs at 5 MS/s up to
  // PING_2_SLOW and again from PING_2_FAST.
  localparam int PING_1_FAST = 2130;
  localparam int PING_2_SLOW = 769;
  localparam int PING_2_FAST = 1797;
  localparam int CYCLES_READ_BEFORE = 2000;
  localparam int GATE_AT = 285;
  localparam int HOLD_A_START = 380;
  localparam int SEARCH_WAIT_AT = 390;
  localparam int HOLD_A_END = 430;
  localparam int BLOCK_0_LAST = 511;
  localparam int HOLD_B_START = 527;
  localparam int CYCLES_CLEAR_AT = 540;
  localparam int BLOCK_0_BUSY_AT = 600;
  localparam int CYCLES_READ_AT = 800;
  localparam int HOLD_B_LEAD = 128;
  localparam int BLOCK_LOW = 5400;
  localparam int BLOCK_HIGH = 5720;

  // Update-IR comes on a falling tck edge about nine periods after the
  // shift starts, within half a period of the time asked for.
  localparam realtime SHIFT_IR_LEAD = 950.0;

  // clk cycles from the capture of a block's last word to its staging
  // write, and from Update-IR to the hold request
  localparam int CROSSING = 16;
  localparam int HOLD_SYNC = 10;

  task automatic instruction_at(input logic [3:0] code, input realtime at, output realtime updated);
    delay_until(at - SHIFT_IR_LEAD);
    load_instruction(code);
    updated = jtag.update_time;
  endtask

  // Ping 1's port search reads word 0 last, and ping 1's port line reads
  // word 0 first. Ping 2's port block 0 must write word 0 in between. Two
  // MBIST holds do it, each withdrawn before it can be granted. The first
  // comes while ping 1's last block is in the engine and drops ping 2's
  // starboard block 0, so the engine takes port block 0 as soon as it
  // completes, while ping 1's starboard search runs over the whole line
  // (GATE 2047). The second keeps ping 1's lines waiting and ends
  // HOLD_B_LEAD cycles before block 0's last write, which is predicted from
  // BLOCK_CYCLES of earlier blocks. Word 0 is written at least 64 slots
  // before the last write, and the hold must be gone before the last one,
  // or it would be granted with the engine idle and BIST would run.
  task automatic test_overrun();
    bit ok;
    int first;
    int second;
    logic [31:0] reference_cycles;
    logic [31:0] block_cycles;
    realtime updated;
    realtime completed;
    realtime withdrawn;
    realtime word_0_latest;
    realtime last_write_earliest;

    allow(5.0e5);
    power_on(500.0, 100.0);
    load_case("overrun", ok);
    if (!ok)
      return;
    if (case_pings != 3) begin
      fail($sformatf("case overrun has %0d pings, 3 wanted", case_pings));
      return;
    end
    allow(case_setups * 6000.0 + case_samples * 400.0 + 2.0e6);
    setup_case();
    load_instruction(BYPASS);
    monitor.enable = 1'b1;
    monitor.restart(0);

    first = source.ping_first[1];
    second = source.ping_first[2];
    fork
      begin
        source.play_ping(0, RATE_2M5);
        source.play(first, PING_1_FAST, RATE_2M5);
        source.play(first + PING_1_FAST, source.ping_length[1] - PING_1_FAST, RATE_5M);
        source.play(second, PING_2_SLOW, RATE_5M);
        source.play(second + PING_2_SLOW, PING_2_FAST - PING_2_SLOW, RATE_2M5);
        source.play(second + PING_2_FAST, source.ping_length[2] - PING_2_FAST, RATE_5M);
      end

      // registers
      begin
        wait (source.busy);
        source.wait_position(first + CYCLES_READ_BEFORE);
        read_reg(BLOCK_CYCLES, reference_cycles);
        $display("overrun: BLOCK_CYCLES %0d before ping 1 ends", reference_cycles);
        if (reference_cycles < BLOCK_LOW || reference_cycles > BLOCK_HIGH)
          fail($sformatf("BLOCK_CYCLES %0d lies outside %0d to %0d, the block times that the overrun case was made for",
                         reference_cycles, BLOCK_LOW, BLOCK_HIGH));
        source.wait_position(second + GATE_AT);
        write_reg(GATE, 32'd2047);
        source.wait_position(second + SEARCH_WAIT_AT);
        check_reg(STATUS, ENGINE_BUSY, "STATUS in the first hold: ping 1's last block still in the engine", ENGINE_BUSY);
        source.wait_position(second + CYCLES_CLEAR_AT);
        write_reg(BLOCK_CYCLES, 32'd0);
        source.wait_position(second + BLOCK_0_BUSY_AT);
        check_reg(STATUS, ENGINE_BUSY, "STATUS in the second hold: ping 2's port block 0 in the engine", ENGINE_BUSY);
        source.wait_position(second + CYCLES_READ_AT);
        read_reg(BLOCK_CYCLES, block_cycles);
      end

      // holds
      begin
        wait (source.busy);
        source.wait_position(second);
        instruction_at(MBIST, source.capture_time(second + HOLD_A_START, 0), updated);
        instruction_at(BYPASS, source.capture_time(second + HOLD_A_END, 0), updated);
        instruction_at(MBIST, source.capture_time(second + HOLD_B_START, 0), updated);
        completed = source.capture_time(second + BLOCK_0_LAST, 3);
        instruction_at(BYPASS, completed + (real'(reference_cycles) - HOLD_B_LEAD) * period_ns, withdrawn);
      end
    join

    // the withdrawal against port block 0's own block time
    word_0_latest = completed + (real'(block_cycles) + CROSSING - 4 * 64) * period_ns;
    last_write_earliest = completed + real'(block_cycles) * period_ns;
    $display("overrun: port block 0 took %0d cycles; second hold withdrawn %0.0f cycles after word 0 at the latest and %0.0f cycles before the last write",
             block_cycles, (withdrawn - word_0_latest) / period_ns, (last_write_earliest - withdrawn) / period_ns - HOLD_SYNC);
    if (block_cycles == 0 || block_cycles > BLOCK_BOUND)
      fail($sformatf("BLOCK_CYCLES %0d for port block 0 of ping 2", block_cycles));
    if (withdrawn <= word_0_latest)
      fail("second hold withdrawn before port block 0 can have written word 0");
    if (withdrawn + HOLD_SYNC * period_ns >= last_write_earliest)
      fail("second hold withdrawn after port block 0's last write, when it could be granted");

    check_case_end(LINE_OVERRUN | BLOCK_DROP);
    if (monitor.header[2][0][6] !== 1'b1)
      fail("ping 1's port line does not carry the overrun bit, so block 0 did not write before the line started");
    if (monitor.line_begin[2] <= withdrawn)
      fail($sformatf("ping 1's port line began at %0.0f ns, before the second hold was withdrawn at %0.0f ns",
                     monitor.line_begin[2], withdrawn));
    if (last_write_earliest <= monitor.line_begin[2])
      fail("port block 0 ended before ping 1's port line began, so ping 2's port header should not carry the overrun");

    $display("overrun: ping 2's lines carry ping number %0d and %0d", monitor.header[4][1], monitor.header[5][1]);
    if (monitor.header[4][1] !== monitor.header[5][1])
      fail("ping 2's port and starboard lines carry different ping numbers");

    test_block_time();
  endtask

  // block time above 2.5 MS/s

  // In the block_time case every block completes while the engine works on
  // the one before, so each waits one block time. Blocks are counted in
  // completion order from starboard block 0. Block m + 2 completes close to
  // the last line-memory write of block m, the block before it of the same
  // side, and BLOCK_CYCLES is cleared after the write of block m - 1 and
  // read before that of block m + 1. No sample of a side is written while a
  // block of that side loads, so the engine's cycles from starboard block 0
  // to each write are the same in every ping. Ping 0 is planned from
  // SWEEP_FIRST and SWEEP_PERIOD, and its counts give the writes of the
  // later pings.
  localparam int SWEEP_PAIRS = 14;
  localparam int SWEEP_FIRST = 5557;
  localparam int SWEEP_PERIOD = 5548;
  localparam int SWEEP_LOAD = 700;
  localparam int SWEEP_LEAD = 40;
  localparam int SWEEP_ANCHOR = 30;
  localparam int SWEEP_START = 8;
  localparam int SWEEP_EARLY = 300;
  localparam int SWEEP_SLOT = 4;

  realtime sweep_time;
  realtime sweep_cursor;
  int      sweep_e0;
  int      sweep_write [0:16];
  int      sweep_last [0:16];
  logic [31:0] sweep_read [1:SWEEP_PAIRS];

  // clk edges counted from the one at sweep_time; clk runs throughout
  function automatic int edge_after(input realtime at);
    return $rtoi($floor((at - sweep_time) / period_ns)) + 1;
  endfunction

  // A block completes four clk edges after the first one that follows the
  // rising smp_clk edge after the capture of its last word. Counts are
  // taken from that first edge.
  function automatic int word_edge(input realtime capture);
    return edge_after(capture + 50.0);
  endfunction

  function automatic realtime edge_time(input int count);
    return sweep_time + real'(count) * period_ns;
  endfunction

  // last rising smp_clk edge before a time, and before a clk edge
  function automatic realtime rise_below(input realtime at);
    return 28.1 + 50.0 * ($ceil((at - 28.1) / 50.0) - 1.0);
  endfunction

  function automatic realtime rise_before(input int count);
    return rise_below(edge_time(count));
  endfunction

  // sample index that completes block k, in completion order
  function automatic int block_end(input int k);
    return (k % 2 == 0) ? 257 * (k / 2) + 382 : 257 * (k / 2) + 511;
  endfunction

  // a streamed sample is written within 400 ns of its first word
  function automatic bit in_load(input realtime start);
    if (start > edge_time(sweep_e0) && start < edge_time(sweep_e0 + SWEEP_LOAD))
      return 1'b1;
    for (int m = 0; m <= 16; m++)
      if (start + 400.0 > edge_time(sweep_write[m] - SWEEP_LEAD) && start < edge_time(sweep_write[m] + SWEEP_LOAD))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic stream(input int first, input int from, input int to);
    realtime start;
    for (int n = from; n <= to; n++) begin
      start = sweep_cursor;
      while (in_load(start))
        start += 50.0;
      source.pause($rtoi((start - sweep_cursor) / 50.0 + 0.5));
      source.play(first + n, 1, RATE_5M);
      if (n == 382)
        sweep_last[0] = word_edge(start + 175.0);
      else if (n == 511)
        sweep_last[1] = word_edge(start + 75.0);
      else if (n == 639)
        sweep_last[2] = word_edge(start + 175.0);
      sweep_cursor = start + 200.0;
    end
  endtask

  // The last sample of block k, whose own side's word is captured at rise.
  // Its other side's words go where they cannot meet a load of that side:
  // port words before the write of block k - 2, starboard words after the
  // load that follows it.
  task automatic place_last(input int first, input int k, input realtime rise);
    realtime at [4];
    if (k % 2 == 0) begin
      at[0] = rise_before(sweep_write[k - 2] - SWEEP_EARLY) - 25.0;
      at[1] = at[0] + 50.0;
      at[2] = rise - 75.0;
      at[3] = rise - 25.0;
    end else begin
      at[0] = rise - 75.0;
      at[1] = rise - 25.0;
      at[2] = rise_before(sweep_write[k - 2] + SWEEP_LOAD) + 25.0;
      at[3] = at[2] + 50.0;
    end
    if (at[0] < sweep_cursor - 1.0 || at[2] < at[1])
      fail($sformatf("block_time: last sample of block %0d planned at %0.1f ns, the one before ends at %0.1f ns",
                     k, at[0], sweep_cursor));
    source.play_words(first + block_end(k), at);
    sweep_last[k] = word_edge(rise);
    sweep_cursor = source.last_end;
  endtask

  task automatic sweep_samples(input int ping, input realtime rise [3:16]);
    int first;
    first = source.ping_first[ping];
    stream(first, 0, block_end(2));
    for (int k = 3; k <= 16; k++) begin
      stream(first, block_end(k - 1) + 1, block_end(k) - 1);
      place_last(first, k, rise[k]);
    end
  endtask

  task automatic sweep_registers();
    for (int m = 1; m <= SWEEP_PAIRS; m++) begin
      delay_until(edge_time(sweep_write[m - 1] + 1200));
      write_reg(BLOCK_CYCLES, 32'd0);
      delay_until(edge_time(sweep_write[m] + 300));
      read_reg(BLOCK_CYCLES, sweep_read[m]);
    end
  endtask

  // time from block k - 2's write to the FIFO write of a word captured at
  // rise, and the latest capture that comes earlier than lead
  function automatic realtime lead_of(input int k, input realtime rise);
    return rise + 50.0 - edge_time(sweep_write[k - 2]);
  endfunction

  function automatic realtime rise_earlier(input int k, input realtime lead);
    return rise_below(edge_time(sweep_write[k - 2]) + lead - 50.0);
  endfunction

  task automatic test_block_time();
    bit ok;
    int e0_first;
    int write_first [0:16];
    int offset;
    int want;
    int under;
    realtime start;
    realtime rise [3:16];
    realtime lead [2];
    realtime step;
    realtime largest;

    pulse_reset();
    load_case("block_time", ok);
    if (!ok)
      return;
    allow(case_setups * 6000.0 + case_pings * 2.0e6 + 2.0e6);
    setup_case();
    monitor.restart(0);
    source.pause(1);
    @(posedge clk_source);
    sweep_time = $realtime;
    under = 0;
    largest = 0.0;

    for (int ping = 0; ping < case_pings; ping++) begin
      // later pings start so that their writes share ping 0's slot phase
      source.pause(1);
      start = $realtime;
      while (ping > 0 && (word_edge(start + 382 * 200.0 + 175.0) - e0_first) % SWEEP_SLOT != 0)
        start += 50.0;
      source.pause($rtoi((start - $realtime) / 50.0 + 0.5));
      sweep_cursor = start;
      sweep_e0 = word_edge(start + 382 * 200.0 + 175.0);
      for (int m = 0; m <= 16; m++)
        sweep_write[m] = (ping == 0) ? sweep_e0 + SWEEP_FIRST + m * SWEEP_PERIOD
                                     : write_first[m] + sweep_e0 - e0_first;

      // In ping 0 every next block of a side completes after the write,
      // which gives each write's cycle. Later pings walk each side's
      // completion earlier by at most one smp_clk period a pair.
      for (int k = 3; k <= 16; k++) begin
        if (ping == 0) begin
          rise[k] = rise_earlier(k, SWEEP_ANCHOR * period_ns);
        end else begin
          if (ping == 1 && k < 5)
            lead[k % 2] = (SWEEP_START + 1) * period_ns;
          rise[k] = rise_earlier(k, lead[k % 2]);
          step = lead[k % 2] - lead_of(k, rise[k]);
          if (!(ping == 1 && k < 5) && step > largest)
            largest = step;
          lead[k % 2] = lead_of(k, rise[k]);
        end
      end

      fork
        sweep_samples(ping, rise);
        sweep_registers();
      join

      for (int m = 1; m <= SWEEP_PAIRS; m++) begin
        if (ping == 0) begin
          write_first[m] = sweep_last[m] + int'(sweep_read[m]);
          offset = sweep_last[m + 2] - write_first[m];
          $display("block_time: ping 0 block %0d: BLOCK_CYCLES %0d, so the next block of the side completes %0d cycles after the write",
                   m, sweep_read[m], offset);
          if (sweep_read[m] === 32'd0 || offset <= 0 || offset > SWEEP_ANCHOR + SWEEP_SLOT)
            fail($sformatf("block_time: ping 0 block %0d: BLOCK_CYCLES %0d, not the block's own count with the next block %0d cycles after the write",
                           m, sweep_read[m], SWEEP_ANCHOR));
        end else begin
          offset = sweep_last[m + 2] - sweep_write[m];
          want = (offset < 0) ? -offset : sweep_write[m] - sweep_last[m];
          if (offset < 0 && want < 8 && m % 2 == 0)
            under++;
          $display("block_time: ping %0d block %0d: next block of the side completes %0d cycles after the write, BLOCK_CYCLES %0d, expected %0d",
                   ping, m, offset, sweep_read[m], want);
          if (sweep_read[m] === 32'd0)
            fail($sformatf("block_time: ping %0d block %0d: BLOCK_CYCLES is 0 after a written block", ping, m));
          else if (sweep_read[m] !== 32'(want))
            fail($sformatf("block_time: ping %0d block %0d: BLOCK_CYCLES %0d, expected %0d", ping, m, sweep_read[m], want));
        end
      end
      if (ping == 0) begin
        write_first[0] = sweep_write[0];
        write_first[15] = write_first[14] + SWEEP_PERIOD;
        write_first[16] = write_first[14] + 2 * SWEEP_PERIOD;
        e0_first = sweep_e0;
      end
      if (ping < case_pings - 1)
        wait_lines(2 * ping + 1, 2.0e6, $sformatf("case block_time ping %0d port line", ping));
    end
    $display("block_time: largest step %0.1f ns, %0d starboard counts under 8 cycles", largest, under);
    if (under == 0)
      fail("block_time: no starboard count under 8 cycles was reached");
    check_case_end();
  endtask

  // mbist

  task automatic poll_done(input realtime timeout, output realtime last_low, output bit done);
    logic first;
    realtime limit;
    limit = $realtime + timeout;
    done = 1'b0;
    last_low = $realtime;
    while (!done && $realtime < limit) begin
      jtag.poll_dr(first);
      if (first === 1'b1)
        done = 1'b1;
      else
        last_low = $realtime;
    end
  endtask

  task automatic check_bist_result(input string when);
    logic [127:0] out;
    jtag.shift_dr('0, 12, out);
    if (out[0] !== 1'b1)
      fail($sformatf("MBIST %s: done is %b", when, out[0]));
    if (out[11:1] !== 11'd0)
      fail($sformatf("MBIST %s: fail bits %b (u_line_stbd down to u_stage_port)", when, out[11:1]));
  endtask

  task automatic test_mbist();
    bit ok;
    bit done;
    realtime granted;
    realtime started;
    realtime last_low;
    logic [31:0] seen;
    logic first;
    int lines_before;
    int last;

    allow(5.0e5);
    power_on(500.0, 100.0);
    load_case("short", ok);
    if (!ok)
      return;
    allow(case_setups * 6000.0 + 3 * source.ping_length[0] * 400.0 + 4.0e6);
    monitor.enable = 1'b1;
    monitor.restart(0);
    monitor.check_bytes = 1'b0;

    // MBIST loaded while starboard block 0 is in the engine
    setup_registers();
    fork
      source.play_ping(0, RATE_2M5);
      begin
        source.wait_position(source.ping_first[0] + 390);
        lines_before = monitor.lines;
        load_instruction(MBIST);
        started = jtag.update_time;
        wait_status(HOLD_GRANTED, HOLD_GRANTED, 100000.0, "hold for MBIST started in a block");
        granted = $realtime;
        poll_done(MBIST_BOUND * period_ns + 20000.0, last_low, done);
        if (!done)
          fail("MBIST started in a block never finished");
        else if (last_low - granted > MBIST_BOUND * period_ns)
          fail($sformatf("MBIST done %0.0f ns after the hold was seen granted", last_low - granted));
        check_bist_result("started in a block");
      end
    join
    check_quiet(100000.0, "ping held by MBIST");
    if (monitor.lines != lines_before)
      fail("a line was sent while MBIST held the chip");
    check_reg(PING_COUNT, 32'd1, "PING_COUNT after a ping held by MBIST");

    // rst_n with MBIST still loaded does not start it again
    shadow.delete();
    pulse_reset();
    write_reg(16'h3001, 32'h0000_1357);
    clk_cycles(MBIST_BOUND + 2000);
    check_reg(STATUS, 32'd0, "STATUS after rst_n with MBIST loaded", HOLD_GRANTED);
    check_reg(16'h3001, 32'h0000_1357, "gain word after rst_n with MBIST loaded");
    check_bypass_length(12, "BIST register after rst_n with MBIST loaded", 1'b0);

    // another instruction, then MBIST again with the engine idle
    load_instruction(IDCODE);
    load_instruction(MBIST);
    started = jtag.update_time;
    poll_done(MBIST_BOUND * period_ns + 20000.0, last_low, done);
    if (!done)
      fail("MBIST with the engine idle never finished");
    else if (last_low - started > MBIST_BOUND * period_ns)
      fail($sformatf("MBIST done more than %0d clk cycles after it was loaded with the engine idle", MBIST_BOUND));
    $display("MBIST done within %0.0f clk cycles of Update-IR", ($realtime - started) / period_ns);
    check_bist_result("with the engine idle");

    // trst_n during MBIST releases the hold; done of the last run is
    // cleared by the new start
    load_instruction(IDCODE);
    load_instruction(MBIST);
    jtag.poll_dr(first);
    jtag.to_idle();
    if (first !== 1'b0)
      fail($sformatf("MBIST started again after a finished run: done reads %b", first));
    wait_status(HOLD_GRANTED, HOLD_GRANTED, 20000.0, "hold for the third MBIST");
    jtag.pulse_trst(100.0);
    wait_status(HOLD_GRANTED, 32'd0, 20000.0, "hold after trst_n in MBIST");
    check_idcode("after trst_n in MBIST");

    // exit order: another instruction (done by trst_n), rst_n, reload
    pulse_reset();
    setup_case();
    monitor.restart(0);
    monitor.check_bytes = 1'b1;
    play_case(RATE_2M5, RATE_2M5);
    check_case_end();

    // MBIST loaded and withdrawn while the last block of a ping is in the
    // engine: the hold is never granted, and the ping finishes
    pulse_reset();
    setup_registers();
    monitor.restart(0);
    last = source.ping_first[0] + source.ping_length[0] - 1;
    fork
      source.play_ping(0, RATE_2M5);
      begin
        source.wait_position(last);
        delay_until(source.capture_time(last, 3) + 1000.0);
        load_instruction(MBIST);
        load_instruction(IDCODE);
        read_reg(STATUS, seen);
        if ((seen & (ENGINE_BUSY | HOLD_GRANTED)) !== ENGINE_BUSY)
          fail($sformatf("STATUS 0x%08h after MBIST was loaded and withdrawn in the last block of a ping", seen));
      end
    join
    check_case_end();
  endtask

  // shifts a register of the given length and checks bit 0 of the capture
  task automatic check_bypass_length(input int length, input string what, input logic first);
    logic [127:0] out;
    jtag.shift_dr('0, length, out);
    if (out[0] !== first)
      fail($sformatf("%s: captured bit 0 is %b", what, out[0]));
  endtask

  // jtag

  localparam logic [49:0] INPUT_CELLS = 50'h3_000F_FFFF_FE07;
  localparam logic [49:0] OUTPUT_CELLS = 50'h0_FFF0_0000_01F8;

  function automatic logic [49:0] output_pads();
    logic [49:0] cells;
    cells = '0;
    cells[3] = spi_miso;
    cells[8:5] = scan_out;
    cells[36] = line_clk;
    cells[44:37] = line_data;
    cells[45] = line_valid;
    cells[46] = line_start;
    cells[47] = irq;
    return cells;
  endfunction

  // Pattern k of a binary code gives each cell its own column, so a
  // stuck, swapped or missing cell changes some pattern.
  function automatic logic [49:0] code_pattern(input logic [49:0] cells, input int k);
    logic [49:0] pattern;
    int index;
    pattern = '0;
    index = 1;
    for (int c = 0; c < 50; c++)
      if (cells[c]) begin
        if (k == 0)
          pattern[c] = 1'b0;
        else if (k == 1)
          pattern[c] = 1'b1;
        else
          pattern[c] = 1'(((index >> ((k - 2) / 2)) & 1) ^ ((k - 2) % 2));
        index++;
      end
    return pattern;
  endfunction

  task automatic check_inputs(input logic [49:0] captured, input logic [49:0] pattern, input string what);
    for (int c = 0; c < 50; c++)
      if (INPUT_CELLS[c] && captured[c] !== pattern[c])
        fail($sformatf("%s: input cell %0d captured %b, pad %b", what, c, captured[c], pattern[c]));
  endtask

  task automatic check_outputs(input logic [49:0] cells, input string what);
    logic [49:0] pads;
    logic driven;
    logic value;
    pads = output_pads();
    for (int c = 5; c < 48; c++)
      if (OUTPUT_CELLS[c] && pads[c] !== cells[c])
        fail($sformatf("%s: output cell %0d holds %b, pad %b", what, c, cells[c], pads[c]));
    spi.look(driven, value);
    if (driven !== cells[4])
      fail($sformatf("%s: spi_miso enable cell %b, pad %s", what, cells[4], driven ? "driven" : "not driven"));
    else if (driven && value !== cells[3])
      fail($sformatf("%s: spi_miso cell %b, pad %b", what, cells[3], value));
  endtask

  task automatic test_jtag();
    logic [127:0] out;
    logic [127:0] data;
    logic [49:0] pattern;
    logic [3:0] captured;
    logic [3:0] others [8];
    logic first;
    realtime since;

    allow(3.0e6);
    power_on(500.0, 100.0);
    check_idcode("after trst_n");

    // IR capture and BYPASS, also for codes without a register
    load_instruction(BYPASS);
    check_bypass("for code 1111");
    others = '{4'b0011, 4'b0100, 4'b0101, 4'b0110, 4'b0111, 4'b1001, 4'b1010, 4'b1110};
    foreach (others[i]) begin
      load_instruction(others[i]);
      check_bypass($sformatf("for code %b", others[i]));
    end

    // five TMS-high clocks from Shift-DR and from Shift-IR
    load_instruction(BYPASS);
    jtag.to_idle();
    jtag.steps(1'b1, 1);
    jtag.steps(1'b0, 2);
    jtag.steps(1'b0, 3);
    jtag.reset_by_mode();
    check_idcode("after five TMS-high clocks in Shift-DR");
    jtag.steps(1'b1, 2);
    jtag.steps(1'b0, 2);
    jtag.steps(1'b0, 2);
    jtag.reset_by_mode();
    check_idcode("after five TMS-high clocks in Shift-IR");

    // shifts that pass through Pause-IR and Pause-DR
    jtag.shift_paused(1'b1, 128'hF, 4, 1, out);
    if (out[3:0] !== 4'b0001)
      fail($sformatf("IR captured %b in a shift with a pause, expected 0001", out[3:0]));
    check_bypass("loaded by a shift with a pause");
    jtag.update_unshifted(1'b1);
    jtag.shift_paused(1'b0, '0, 32, 12, out);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE read with a pause: 0x%08h, expected 0x%08h", out[31:0], IDCODE_VALUE));
    jtag.update_unshifted(1'b0);
    check_idcode("after an IR update without a shift");

    // SAMPLE: 50 cells between tdi and tdo
    load_instruction(SAMPLE);
    data = '0;
    data[49:0] = 50'h2_5A5A_C3C3_9669;
    jtag.shift_dr(data, 100, out);
    if (out[99:50] !== data[49:0])
      fail($sformatf("boundary register is not 50 cells: 0x%013h shifted in, 0x%013h out after 50", data[49:0], out[99:50]));

    // SAMPLE captures every input pad
    monitor.enable = 1'b0;
    pads_forced = 1'b1;
    for (int k = 0; k < 14; k++) begin
      pattern = code_pattern(INPUT_CELLS, k);
      pad_pattern = pattern;
      #200;
      jtag.shift_dr('0, 50, out);
      check_inputs(out[49:0], pattern, $sformatf("SAMPLE pattern %0d", k));
      check_outputs(out[49:0], $sformatf("SAMPLE pattern %0d", k));
    end

    // EXTEST drives every output pad from the update latches
    pad_pattern = code_pattern(INPUT_CELLS, 2);
    pattern = code_pattern(OUTPUT_CELLS, 2);
    data = '0;
    data[49:0] = pattern;
    load_instruction(SAMPLE);
    jtag.shift_dr(data, 50, out);
    load_instruction(EXTEST);
    #100;
    check_outputs(pattern, "EXTEST after SAMPLE preload");
    for (int k = 0; k < 14; k++) begin
      pattern = code_pattern(OUTPUT_CELLS, k) | code_pattern(INPUT_CELLS, 13 - k);
      pad_pattern = code_pattern(INPUT_CELLS, 13 - k);
      data[49:0] = pattern;
      #200;
      jtag.shift_dr(data, 50, out);
      check_inputs(out[49:0], pad_pattern, $sformatf("EXTEST pattern %0d", k));
      #100;
      check_outputs(pattern, $sformatf("EXTEST pattern %0d", k));
    end

    // EXTEST with the core running: outputs hold the boundary values
    pads_forced = 1'b0;
    pulse_reset();
    pattern = code_pattern(OUTPUT_CELLS, 5);
    data[49:0] = pattern;
    jtag.shift_dr(data, 50, out);
    since = $realtime;
    while ($realtime < since + 2000.0) begin
      #37;
      check_outputs(pattern, "EXTEST with the core running");
    end

    // leaving EXTEST by trst_n returns the pads to the core
    jtag.pulse_trst(100.0);
    #100;
    pulse_reset();
    monitor.restart(0);
    monitor.enable = 1'b1;
    check_reg(ID, ID_VALUE, "ID after EXTEST");
    check_quiet(2000.0, "after EXTEST");
    if (!(line_clk === 1'b0 || line_clk === 1'b1) || monitor.last_rise < since)
      fail("line_clk not running after EXTEST");
    check_idcode("after EXTEST");
  endtask

endmodule
