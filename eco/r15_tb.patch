--- a/cinnabar_tb.sv
+++ b/cinnabar_tb.sv
@@ -20,8 +20,9 @@
   localparam logic [15:0] PING_COUNT   = 16'h000E;
   localparam logic [15:0] BLOCK_CYCLES = 16'h000F;
 
-  localparam logic [31:0] ID_VALUE     = 32'h524C5001;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1C1AB001;
+  // release 1.5: revision 2 in ID and the IDCODE version field
+  localparam logic [31:0] ID_VALUE     = 32'h524C5002;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2C1AB001;
 
   // FLAGS bits
   localparam logic [31:0] PING_DONE    = 32'h01;
@@ -377,7 +378,8 @@
   task automatic load_case(input string name, output bit ok);
     string folder;
     string files [4];
-    folder = {"tests/cases/", name, "/"};
+    // release 1.5 cases: the locked ones, with those that release 1.5 changes in their place
+    folder = {"build/cinnabar_r15/cases/", name, "/"};
     files = '{"info.hex", "setup.hex", "samples.hex", "expected.hex"};
     ok = 1'b1;
     foreach (files[i])
@@ -1334,6 +1336,7 @@
   localparam int PING_2_SLOW = 769;
   localparam int PING_2_FAST = 1797;
   localparam int CYCLES_READ_BEFORE = 2000;
+  localparam int CYCLES_REFERENCE_CLEAR = 1400;
   localparam int GATE_AT = 285;
   localparam int HOLD_A_START = 380;
   localparam int SEARCH_WAIT_AT = 390;
@@ -1415,6 +1418,10 @@
       // registers
       begin
         wait (source.busy);
+        // release 1.5: the register keeps the largest block time since it
+        // was written, so it is cleared to read ping 1's blocks alone
+        source.wait_position(first + CYCLES_REFERENCE_CLEAR);
+        write_reg(BLOCK_CYCLES, 32'd0);
         source.wait_position(first + CYCLES_READ_BEFORE);
         read_reg(BLOCK_CYCLES, reference_cycles);
         $display("overrun: BLOCK_CYCLES %0d before ping 1 ends", reference_cycles);
@@ -1470,7 +1477,19 @@
     if (monitor.header[4][1] !== monitor.header[5][1])
       fail("ping 2's port and starboard lines carry different ping numbers");
 
+    // release 1.5: both headers of every ping carry its own number, in the
+    // case's expected lines as in those sent, so a stale case fails too
+    for (int line = 0; line < 2 * case_pings; line++) begin
+      if (expected_header(line, 1) !== 8'(line / 2))
+        fail($sformatf("case overrun: ping %0d's %s line is expected with ping number %0d, not its own",
+                       line / 2, (line % 2 != 0) ? "starboard" : "port", expected_header(line, 1)));
+      if (monitor.header[line][1] !== 8'(line / 2))
+        fail($sformatf("ping %0d's %s line carries ping number %0d, expected %0d",
+                       line / 2, (line % 2 != 0) ? "starboard" : "port", monitor.header[line][1], line / 2));
+    end
+
     test_block_time();
+    test_block_queue();
   endtask
 
   // block time above 2.5 MS/s
@@ -1686,8 +1705,10 @@
                            m, sweep_read[m], SWEEP_ANCHOR));
         end else begin
           offset = sweep_last[m + 2] - sweep_write[m];
-          want = (offset < 0) ? -offset : sweep_write[m] - sweep_last[m];
-          if (offset < 0 && want < 8 && m % 2 == 0)
+          // release 1.5: every block is counted from its own completion, also when the next one completes first
+          want = sweep_write[m] - sweep_last[m];
+          // the sweep's reach is taken from the completion, since the count no longer shows it
+          if (offset < 0 && -offset < 8 && m % 2 == 0)
             under++;
           $display("block_time: ping %0d block %0d: next block of the side completes %0d cycles after the write, BLOCK_CYCLES %0d, expected %0d",
                    ping, m, offset, sweep_read[m], want);
@@ -1706,12 +1727,182 @@
       if (ping < case_pings - 1)
         wait_lines(2 * ping + 1, 2.0e6, $sformatf("case block_time ping %0d port line", ping));
     end
-    $display("block_time: largest step %0.1f ns, %0d starboard counts under 8 cycles", largest, under);
+    // named after the completion that the counter now takes
+    $display("block_time: largest step %0.1f ns, %0d starboard blocks whose next block completed under 8 cycles before the write", largest, under);
     if (under == 0)
-      fail("block_time: no starboard count under 8 cycles was reached");
+      fail("block_time: no starboard block whose next block completed under 8 cycles before the write");
     check_case_end();
   endtask
 
+  // three blocks of a side in flight
+
+  // Only one side's words are sent, up to one a smp_clk cycle, so its blocks
+  // complete faster than the engine ends them and no block of the other
+  // side competes for it. Block 0 of a ping is taken at once and block 1
+  // waits for it. Block 2 completes after block 1 is taken, and is taken
+  // itself as the engine goes idle, a few cycles before block 1's last
+  // write. Block 3 completes after that write in the first ping, whose
+  // counts give the cycle of every write, and between block 2's take and
+  // block 1's last write in the second, so that the side has a block
+  // waiting, one in the engine and one still writing. Both pings start in
+  // the same slot phase and no sample of the side is written while block 0
+  // or 1 loads, so the second ping's writes fall where the first one's
+  // counts put them. Each side is run, port first.
+  localparam int QUEUE_BLOCKS = 4;
+  localparam int QUEUE_AFTER = 30;
+  localparam int QUEUE_BEFORE = 3;
+
+  int queue_take [2];
+  int queue_last [0:QUEUE_BLOCKS-1];
+  logic [31:0] queue_read [0:QUEUE_BLOCKS-1];
+  bit queue_first_read;
+
+  function automatic bit queue_in_load(input realtime start);
+    foreach (queue_take[i])
+      if (start + 400.0 > edge_time(queue_take[i] - SWEEP_LEAD) && start < edge_time(queue_take[i] + SWEEP_LOAD))
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // sample index that completes block j of a side
+  function automatic int queue_end(input bit side, input int j);
+    return side ? 257 * j + 382 : 257 * j + 511;
+  endfunction
+
+  // a side's words of samples from to to, with the last word captured at rise if given
+  task automatic queue_stream(input bit side, input int first, input int from, input int to, input int block,
+                              input realtime rise = 0.0);
+    realtime start;
+    for (int n = from; n <= to; n++) begin
+      start = sweep_cursor;
+      while (queue_in_load(start))
+        start += 50.0;
+      if (n == to && rise > 0.0) begin
+        if (rise - 75.0 < start - 1.0)
+          fail($sformatf("block_queue: last sample of %s block %0d planned at %0.1f ns, the one before ends at %0.1f ns",
+                         side ? "starboard" : "port", block, rise - 75.0, start));
+        start = rise - 75.0;
+      end
+      source.play_side(first + n, side, start);
+      sweep_cursor = start + 100.0;
+    end
+    queue_last[block] = word_edge(sweep_cursor - 25.0);
+  endtask
+
+  // latest capture of a last word whose block completes by edge count
+  function automatic realtime queue_rise(input int count);
+    realtime rise;
+    rise = rise_below(edge_time(count));
+    while (word_edge(rise) > count)
+      rise -= 50.0;
+    return rise;
+  endfunction
+
+  task automatic queue_samples(input bit side, input int ping, input int last_write_1);
+    int first;
+    first = source.ping_first[ping];
+
+    // the ping starts with port words, whose sample stays alone
+    if (side)
+      source.play_side(first, 1'b0, sweep_cursor - 100.0);
+
+    // no load yet
+    queue_take[0] = -SWEEP_PERIOD;
+    queue_take[1] = -SWEEP_PERIOD;
+    queue_stream(side, first, 0, queue_end(side, 0), 0);
+    queue_take[0] = queue_last[0];
+    queue_take[1] = queue_last[0] + SWEEP_PERIOD;
+    queue_stream(side, first, queue_end(side, 0) + 1, queue_end(side, 1), 1);
+    queue_stream(side, first, queue_end(side, 1) + 1, queue_end(side, 2), 2);
+    wait (queue_first_read);
+    if (ping == 0)
+      queue_stream(side, first, queue_end(side, 2) + 1, queue_end(side, 3), 3,
+                   queue_rise(queue_last[0] + int'(queue_read[0]) + SWEEP_PERIOD + QUEUE_AFTER));
+    else
+      queue_stream(side, first, queue_end(side, 2) + 1, queue_end(side, 3), 3, queue_rise(last_write_1 - QUEUE_BEFORE));
+  endtask
+
+  task automatic queue_registers(input int first_edge);
+    for (int m = 0; m < QUEUE_BLOCKS; m++) begin
+      delay_until(edge_time(first_edge + m * SWEEP_PERIOD + 1200));
+      write_reg(BLOCK_CYCLES, 32'd0);
+      delay_until(edge_time(first_edge + (m + 1) * SWEEP_PERIOD + 300));
+      read_reg(BLOCK_CYCLES, queue_read[m]);
+      queue_first_read = 1'b1;
+    end
+  endtask
+
+  task automatic test_block_queue();
+    int lines_seen;
+    int first_edge [2];
+    int write_0 [0:QUEUE_BLOCKS-1];
+    int shift;
+    int want;
+    realtime lead;
+    realtime start;
+    string name;
+    logic [31:0] ctrl;
+
+    allow(4.0e6);
+    pulse_reset();
+    setup_registers();
+    read_reg(CTRL, ctrl);
+    lines_seen = monitor.lines;
+    source.pause(1);
+    @(posedge clk_source);
+    sweep_time = $realtime;
+
+    for (int side = 0; side < 2; side++) begin
+      name = (side != 0) ? "starboard" : "port";
+      lead = (side != 0) ? 100.0 : 0.0;
+      for (int ping = 0; ping < 2; ping++) begin
+        // the second ping starts in the first one's slot phase
+        source.pause(1);
+        start = $realtime;
+        while (ping > 0 && (word_edge(start + lead + queue_end(side, 0) * 100.0 + 75.0) - first_edge[0]) % SWEEP_SLOT != 0)
+          start += 50.0;
+        source.pause($rtoi((start - $realtime) / 50.0 + 0.5));
+        sweep_cursor = start + lead;
+        first_edge[ping] = word_edge(sweep_cursor + queue_end(side, 0) * 100.0 + 75.0);
+        shift = first_edge[ping] - first_edge[0];
+        queue_first_read = 1'b0;
+
+        fork
+          queue_samples(side, ping, (ping == 0) ? 0 : write_0[1] + shift);
+          queue_registers(first_edge[ping]);
+        join
+
+        for (int m = 0; m < QUEUE_BLOCKS; m++) begin
+          if (ping == 0) begin
+            write_0[m] = queue_last[m] + int'(queue_read[m]);
+            $display("block_queue: ping 0 %s block %0d: BLOCK_CYCLES %0d, written at cycle %0d",
+                     name, m, queue_read[m], write_0[m] - first_edge[0]);
+          end else begin
+            want = write_0[m] + shift - queue_last[m];
+            $display("block_queue: ping 1 %s block %0d: BLOCK_CYCLES %0d, expected %0d", name, m, queue_read[m], want);
+            if (queue_read[m] !== 32'(want))
+              fail($sformatf("block_queue: ping 1 %s block %0d: BLOCK_CYCLES %0d, expected %0d", name, m, queue_read[m], want));
+          end
+        end
+        if (ping == 0 && queue_last[3] <= write_0[1])
+          fail($sformatf("block_queue: ping 0 %s block 3 completed %0d cycles before block 1's last write",
+                         name, write_0[1] - queue_last[3]));
+        if (ping == 1)
+          $display("block_queue: ping 1 %s block 3 completed %0d cycles before block 1's last write",
+                   name, write_0[1] + shift - queue_last[3]);
+
+        // the ping ends with its blocks written and no line sent
+        write_reg(CTRL, ctrl & ~32'd1);
+        wait_status(ENGINE_BUSY, 32'd0, 200000.0, "engine after a block_queue ping");
+        write_reg(CTRL, ctrl);
+      end
+    end
+
+    check_reg(FLAGS, 32'd0, "FLAGS after the block_queue pings, no block replaced", BLOCK_DROP | LINE_OVERRUN);
+    if (monitor.lines != lines_seen || monitor.in_line)
+      fail("block_queue: a line was sent");
+  endtask
+
   // mbist
 
   task automatic poll_done(input realtime timeout, output realtime last_low, output bit done);
--- a/sample_source.sv
+++ b/sample_source.sv
@@ -219,6 +219,37 @@
     last_end = $realtime;
   endtask
 
+  // the two words of one side of a sample, at the falling smp_clk edge at or
+  // after at and the one after it; the other side gets no word
+  task automatic play_side(input int index, input bit side, input realtime at);
+    logic [67:0] line;
+    logic ping;
+    busy = 1'b1;
+    position = index;
+    -> sample_event;
+    line = samples[index];
+    ping = ping_enable && !side && (line[64] || extra_at(index));
+    if (ping && pings_sent < MAX_PINGS) begin
+      ping_time[pings_sent] = at + HALF;
+      pings_sent++;
+    end
+    if ($realtime != last_end)
+      @(negedge smp_clk);
+    while ($realtime < at - 1.0) begin
+      idle_cycle();
+      @(negedge smp_clk);
+    end
+    for (int w = 0; w < 2; w++) begin
+      play_word({side, 1'(w)}, line[63 - 32 * side - 16 * w -: 16], (w == 0) ? ping : 1'($urandom));
+      @(negedge smp_clk);
+    end
+    smp_valid = 1'b0;
+    smp_ping = 1'b0;
+    position = -1;
+    busy = 1'b0;
+    last_end = $realtime;
+  endtask
+
   // smp_ping is read only with word 0, so words 1 to 3 carry a random
   // smp_ping to check that it is ignored there.
   task automatic play_ping(input int ping, input int cycles, input int length = 0);
