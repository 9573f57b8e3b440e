--- tb/cinnabar_tb.sv
+++ tb/cinnabar_tb.sv
@@ -230,6 +230,46 @@
     end
   end
 
+  // scan_out in functional mode
+
+  // The check is armed at the first release of rst_n, because the netlist
+  // starts from X and the boundary cells' select (EXTEST) is known only
+  // after the TAP reset that power_on gives inside rst_n. Each bit is
+  // reported at its first wrong edge, and every wrong edge is counted.
+  bit         scan_out_armed = 1'b0;
+  logic [3:0] scan_out_reported = 4'd0;
+  int         scan_out_edges = 0;
+
+  initial begin
+    wait (rst_n === 1'b0);
+    wait (rst_n === 1'b1);
+    scan_out_armed = 1'b1;
+    $display("scan_out check armed at %0.3f ns", $realtime);
+  end
+
+  always @(posedge clk) begin
+    logic [3:0] wrong;
+    string bits;
+    if (scan_out_armed && test_mode === 1'b0 && scan_en === 1'b0 && scan_out !== 4'd0) begin
+      scan_out_edges++;
+      bits = "";
+      for (int i = 3; i >= 0; i--) begin
+        wrong[i] = scan_out[i] !== 1'b0;
+        if (wrong[i])
+          bits = {bits, bits == "" ? "" : ",", $sformatf("%0d", i)};
+      end
+      if ((wrong & ~scan_out_reported) != 4'd0) begin
+        fail($sformatf("scan_out %s %s seen as 4'b%b in functional mode, expected 4'b0000",
+                       bits.len() > 1 ? "bits" : "bit", bits, scan_out));
+        scan_out_reported |= wrong;
+      end
+    end
+  end
+
+  final
+    if (scan_out_edges > 0)
+      $display("scan_out was not 0 at %0d clk edges in functional mode", scan_out_edges);
+
   task automatic fail(input string message);
     $display("ERROR %0.3f ns: %s", $realtime, message);
     errors++;
