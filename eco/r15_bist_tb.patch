--- a/bist_netlist_tb.sv
+++ b/bist_netlist_tb.sv
@@ -4,10 +4,12 @@
 
   localparam logic [3:0]  IDCODE = 4'b0001;
   localparam logic [3:0]  MBIST = 4'b1000;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1C1AB001;
+  // release 1.5: IDCODE version 2
+  localparam logic [31:0] IDCODE_VALUE = 32'h2C1AB001;
   localparam logic [15:0] ID = 16'h0000;
   localparam logic [15:0] STATUS = 16'h0002;
-  localparam logic [31:0] ID_VALUE = 32'h524C5001;
+  // release 1.5: ID revision 2
+  localparam logic [31:0] ID_VALUE = 32'h524C5002;
   localparam logic [31:0] HOLD_GRANTED = 32'h08;
   localparam int          MBIST_BOUND = 12000;
 
