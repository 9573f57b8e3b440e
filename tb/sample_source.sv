`timescale 1ns/1ps

module sample_source (
  output logic        smp_clk,
  output logic        smp_valid,
  output logic [1:0]  smp_word,
  output logic [15:0] smp_data,
  output logic        smp_ping
);

  localparam int DEPTH = 1 << 17;
  localparam int MAX_PINGS = 256;
  localparam int MAX_EXTRA = 32;
  localparam realtime HALF = 25.0;

  logic [67:0] samples [0:DEPTH-1];
  int          count = 0;
  int          pings = 0;
  int          ping_first [0:MAX_PINGS-1];
  int          ping_length [0:MAX_PINGS-1];
  int          errors = 0;

  // play state, read by the testbench
  int          position = -1;
  int          period_cycles = 8;
  realtime     play_start = 0.0;
  int          play_first = 0;
  bit          busy = 0;
  realtime     last_end = -1.0;
  bit          abort = 0;
  bit          ping_enable = 1;
  int          extra_ping [0:MAX_EXTRA-1];
  int          extras = 0;
  event        sample_event;
  realtime     ping_time [0:MAX_PINGS-1];
  int          pings_sent = 0;
  bit          stopped = 0;

  initial begin
    smp_clk = 1'b0;
    smp_valid = 1'b0;
    smp_word = 2'd0;
    smp_data = 16'd0;
    smp_ping = 1'b0;
    #3.1;
    forever #(HALF) smp_clk = ~smp_clk & ~stopped;
  end

  // smp_clk stops low and restarts with a rising edge on the half-period grid
  task automatic stop_clock();
    stopped = 1'b1;
    wait (smp_clk === 1'b0);
  endtask

  task automatic start_clock();
    stopped = 1'b0;
    @(posedge smp_clk);
  endtask

  task automatic load(input string path, input int expected_count);
    for (int i = 0; i < DEPTH; i++)
      samples[i] = '0;
    $readmemh(path, samples);
    count = expected_count;
    if (count > DEPTH) begin
      $display("ERROR sample_source: %s has %0d lines, more than %0d", path, count, DEPTH);
      errors++;
      count = DEPTH;
    end

    pings = 0;
    for (int i = 0; i < count; i++) begin
      if (samples[i][64]) begin
        if (pings < MAX_PINGS) begin
          ping_first[pings] = i;
          ping_length[pings] = 0;
        end
        pings++;
      end
      if (pings > 0 && pings <= MAX_PINGS)
        ping_length[pings-1]++;
    end
    if (pings > MAX_PINGS) begin
      $display("ERROR sample_source: %s has %0d pings, more than %0d", path, pings, MAX_PINGS);
      errors++;
      pings = MAX_PINGS;
    end
  endtask

  function automatic bit extra_at(input int index);
    for (int i = 0; i < extras; i++)
      if (extra_ping[i] == index)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic add_extra_ping(input int index);
    if (extras < MAX_EXTRA) begin
      extra_ping[extras] = index;
      extras++;
    end
  endtask

  task automatic clear_extra_pings();
    extras = 0;
  endtask

  // capture edge of word w of sample index in the current play
  function automatic realtime capture_time(input int index, input int word);
    return play_start + HALF + 2.0 * HALF * ((index - play_first) * period_cycles + word * (period_cycles / 4));
  endfunction

  task automatic idle_cycle();
    smp_valid = 1'b0;
    smp_word = 2'($urandom);
    smp_data = 16'($urandom);
    smp_ping = 1'($urandom);
  endtask

  // Words of one sample period are spread evenly over the period, so the
  // word spacing differs between rates. Between words the bus carries
  // junk with smp_valid low.
  task automatic play_word(input logic [1:0] word, input logic [15:0] data, input logic ping);
    smp_valid = 1'b1;
    smp_word = word;
    smp_data = data;
    smp_ping = ping;
  endtask

  task automatic play(input int first, input int number, input int cycles, input bit random_data = 1'b0);
    int spacing;
    logic [67:0] line;
    logic ping;

    spacing = cycles / 4;
    period_cycles = cycles;
    play_first = first;
    busy = 1'b1;
    abort = 1'b0;
    if ($realtime != last_end)
      @(negedge smp_clk);
    play_start = $realtime;

    for (int n = first; n < first + number && !abort; n++) begin
      position = n;
      -> sample_event;
      if (random_data)
        line = {3'd0, n == first, 32'($urandom), 32'($urandom)};
      else
        line = samples[n];
      ping = ping_enable && (line[64] || extra_at(n));
      if (ping && pings_sent < MAX_PINGS) begin
        ping_time[pings_sent] = $realtime + HALF;
        pings_sent++;
      end
      for (int c = 0; c < cycles; c++) begin
        if (c == 0)
          play_word(2'd0, line[63:48], ping);
        else if (c == spacing)
          play_word(2'd1, line[47:32], 1'($urandom));
        else if (c == 2 * spacing)
          play_word(2'd2, line[31:16], 1'($urandom));
        else if (c == 3 * spacing)
          play_word(2'd3, line[15:0], 1'($urandom));
        else
          idle_cycle();
        @(negedge smp_clk);
      end
    end

    smp_valid = 1'b0;
    smp_ping = 1'b0;
    position = -1;
    busy = 1'b0;
    last_end = $realtime;
  endtask

  // idle smp_clk cycles between two plays
  task automatic pause(input int cycles);
    if ($realtime != last_end)
      @(negedge smp_clk);
    repeat (cycles) begin
      idle_cycle();
      @(negedge smp_clk);
    end
    smp_valid = 1'b0;
    smp_ping = 1'b0;
    last_end = $realtime;
  endtask

  // one sample whose words start at the given falling smp_clk edges, with
  // junk between them
  task automatic play_words(input int index, input realtime at [4]);
    logic [67:0] line;
    logic ping;
    busy = 1'b1;
    position = index;
    -> sample_event;
    line = samples[index];
    ping = ping_enable && (line[64] || extra_at(index));
    if (ping && pings_sent < MAX_PINGS) begin
      ping_time[pings_sent] = at[0] + HALF;
      pings_sent++;
    end
    for (int w = 0; w < 4; w++) begin
      if ($realtime != last_end && w == 0)
        @(negedge smp_clk);
      while ($realtime < at[w] - 1.0) begin
        idle_cycle();
        @(negedge smp_clk);
      end
      play_word(2'(w), line[63 - 16 * w -: 16], (w == 0) ? ping : 1'($urandom));
      @(negedge smp_clk);
    end
    smp_valid = 1'b0;
    smp_ping = 1'b0;
    position = -1;
    busy = 1'b0;
    last_end = $realtime;
  endtask

  // smp_ping is read only with word 0, so words 1 to 3 carry a random
  // smp_ping to check that it is ignored there.
  task automatic play_ping(input int ping, input int cycles, input int length = 0);
    int number;
    number = (length > 0 && length < ping_length[ping]) ? length : ping_length[ping];
    play(ping_first[ping], number, cycles);
  endtask

  task automatic wait_position(input int index);
    while (busy && position < index)
      @(sample_event);
  endtask

endmodule
