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
@@ -1470,6 +1477,17 @@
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
   endtask
 
@@ -1686,8 +1704,10 @@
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
@@ -1706,9 +1726,10 @@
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
 
