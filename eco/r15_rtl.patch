--- a/rlp_core.sv
+++ b/rlp_core.sv
@@ -134,6 +134,7 @@
   logic               ping_early;
   logic               block_drop;
   logic [1:0]         blk_complete;
+  logic [1:0]         blk_unstaged;
 
   rlp_sample_in u_sample_in (
     .clk          (clk),
@@ -163,6 +164,7 @@
     .ping_early   (ping_early),
     .block_drop   (block_drop),
     .blk_complete (blk_complete),
+    .blk_unstaged (blk_unstaged),
     .bist_clk     (clk_bist),
     .bist_bus     (bist_bus),
     .bist_fail    (bist_fail[1:0])
@@ -434,6 +436,7 @@
     .sat                 (sat),
     .block_drop          (block_drop),
     .blk_complete        (blk_complete),
+    .blk_unstaged        (blk_unstaged),
     .blk_written         (blk_written),
     .irq                 (irq),
     .hm_active           (hm_active),
--- a/rlp_magnitude.sv
+++ b/rlp_magnitude.sv
@@ -460,7 +460,8 @@
       end else if (sat) begin
         saturated_since <= 1'b1;
       end
-      ping_first <= out_valid & out_side & (out_r == -12'sd129);
+      // port block 0 too, for a ping whose starboard block 0 was dropped
+      ping_first <= out_valid & (out_side ? (out_r == -12'sd129) : (out_r == 12'sd0));
     end
   end
 
--- a/rlp_regs.sv
+++ b/rlp_regs.sv
@@ -33,6 +33,7 @@
   input  logic        sat,
   input  logic        block_drop,
   input  logic [1:0]  blk_complete,
+  input  logic [1:0]  blk_unstaged,
   input  logic [1:0]  blk_written,
   output logic        irq,
 
@@ -47,7 +48,7 @@
   input  logic        magnitude_hm_rvalid
 );
 
-  localparam logic [31:0] DESIGN_ID = 32'h524C5001;
+  localparam logic [31:0] DESIGN_ID = 32'h524C5002;
   localparam logic [4:0] TIMEOUT = 5'd31;
 
   typedef enum logic [1:0] {
@@ -278,19 +279,42 @@
     end
   end
 
-  // block time per side, from completion in staging to the last line write
+  // block time per side, from completion in staging to the last line write.
+  // A side can have three blocks in flight (staged, in the engine, and
+  // draining to the line memory), so the newest block's count moves on to
+  // timer_1 and then timer_2 as later blocks complete, and a write measures
+  // the oldest.
+  logic [1:0] older_valid [2];
+  logic [1:0] shift_in;
+  logic [1:0] shift_on;
+  logic [1:0] pop_newest;
+  logic [1:0] pop_older;
+
+  always_comb begin
+    for (int side = 0; side < 2; side++) begin
+      pop_newest[side] = blk_written[side] & ~(|older_valid[side]);
+      pop_older[side] = blk_written[side] & ~older_valid[side][1];
+      shift_in[side] = blk_complete[side] & timer_running[side] & ~blk_unstaged[side] & ~pop_newest[side];
+      shift_on[side] = shift_in[side] & older_valid[side][0] & ~pop_older[side];
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       timer_running <= '0;
       measured_valid <= '0;
+      older_valid[0] <= '0;
+      older_valid[1] <= '0;
     end else begin
       for (int side = 0; side < 2; side++) begin
-        measured_valid[side] <= blk_written[side] & timer_running[side];
+        measured_valid[side] <= blk_written[side] & (timer_running[side] | (|older_valid[side]));
         if (blk_complete[side]) begin
           timer_running[side] <= 1'b1;
-        end else if (blk_written[side]) begin
+        end else if (blk_unstaged[side] | pop_newest[side]) begin
           timer_running[side] <= 1'b0;
         end
+        older_valid[side][0] <= shift_in[side] | (older_valid[side][0] & ~pop_older[side]);
+        older_valid[side][1] <= shift_on[side] | (older_valid[side][1] & ~blk_written[side]);
       end
     end
   end
@@ -298,13 +322,17 @@
   for (genvar side = 0; side < 2; side++) begin : g_side
     logic        timer_clk;
     logic [15:0] timer;
+    logic        timer_1_clk;
+    logic [15:0] timer_1;
+    logic        timer_2_clk;
+    logic [15:0] timer_2;
     logic        measured_clk;
     logic [15:0] measured;
 
-    // timer clocked while it runs and below its ceiling
+    // timers clocked while they run and below their ceiling
     rlp_clock_gate u_cg_timer (
       .clk         (clk),
-      .enable      (blk_complete[side] | (timer_running[side] & ~blk_written[side] & (timer != 16'hFFFF))),
+      .enable      (blk_complete[side] | (timer_running[side] & (timer != 16'hFFFF))),
       .test_enable (test_mode),
       .gated_clk   (timer_clk)
     );
@@ -319,6 +347,40 @@
       end
     end
 
+    rlp_clock_gate u_cg_timer_1 (
+      .clk         (clk),
+      .enable      (shift_in[side] | (older_valid[side][0] & (timer_1 != 16'hFFFF))),
+      .test_enable (test_mode),
+      .gated_clk   (timer_1_clk)
+    );
+
+    always_ff @(posedge timer_1_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        timer_1 <= '0;
+      end else if (shift_in[side]) begin
+        timer_1 <= (timer == 16'hFFFF) ? timer : timer + 16'd1;
+      end else begin
+        timer_1 <= timer_1 + 16'd1;
+      end
+    end
+
+    rlp_clock_gate u_cg_timer_2 (
+      .clk         (clk),
+      .enable      (shift_on[side] | (older_valid[side][1] & (timer_2 != 16'hFFFF))),
+      .test_enable (test_mode),
+      .gated_clk   (timer_2_clk)
+    );
+
+    always_ff @(posedge timer_2_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        timer_2 <= '0;
+      end else if (shift_on[side]) begin
+        timer_2 <= (timer_1 == 16'hFFFF) ? timer_1 : timer_1 + 16'd1;
+      end else begin
+        timer_2 <= timer_2 + 16'd1;
+      end
+    end
+
     rlp_clock_gate u_cg_measured (
       .clk         (clk),
       .enable      (blk_written[side]),
@@ -329,6 +391,10 @@
     always_ff @(posedge measured_clk or negedge rst_n) begin
       if (!rst_n) begin
         measured <= '0;
+      end else if (older_valid[side][1]) begin
+        measured <= timer_2;
+      end else if (older_valid[side][0]) begin
+        measured <= timer_1;
       end else begin
         measured <= timer;
       end
--- a/rlp_sample_in.sv
+++ b/rlp_sample_in.sv
@@ -26,6 +26,7 @@
   output logic               ping_early,
   output logic               block_drop,
   output logic [1:0]         blk_complete,
+  output logic [1:0]         blk_unstaged,
   input  logic               bist_clk,
   input  logic [14:0]        bist_bus,
   output logic [1:0]         bist_fail
@@ -383,6 +384,7 @@
       first_side <= 1'b0;
       block_drop <= 1'b0;
       blk_complete <= 2'b00;
+      blk_unstaged <= 2'b00;
     end else begin
       port_waiting <= port_waiting_next;
       stbd_waiting <= stbd_waiting_next;
@@ -394,6 +396,10 @@
       end
       block_drop <= (port_end & port_waiting & ~port_taken) | (stbd_end & stbd_waiting & ~stbd_taken);
       blk_complete <= {stbd_end, port_end};
+      // a waiting block leaves staging unwritten when the next one of its
+      // side replaces it or a hold clears it
+      blk_unstaged <= {stbd_waiting & ~stbd_taken & (stbd_end | hold_req),
+                       port_waiting & ~port_taken & (port_end | hold_req)};
     end
   end
 
--- a/rlp_tap.sv
+++ b/rlp_tap.sv
@@ -37,7 +37,7 @@
   localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
   localparam logic [3:0] INSTRUCTION_SAMPLE = 4'b0010;
   localparam logic [3:0] INSTRUCTION_MBIST = 4'b1000;
-  localparam logic [31:0] IDCODE = 32'h1C1AB001;
+  localparam logic [31:0] IDCODE = 32'h2C1AB001;
 
   tap_state_t  state;
   tap_state_t  state_next;
