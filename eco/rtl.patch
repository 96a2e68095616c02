--- a/rtl/oqb_config.sv
+++ b/rtl/oqb_config.sv
@@ -44,6 +44,7 @@
   logic [11:0]                      value;
   logic                             value_ok;
   logic                             set_cap;
+  logic                             set_every_cap;
   logic [3:0]                       status;
   logic [COUNT_W-1:0]               cap_after;
   logic [DATA_W-1:0]                reply_header;
@@ -117,9 +118,10 @@
   assign value = beat_command[VALUE_HI:VALUE_LO];
   assign value_ok = (value != 12'd0) && (value <= 12'(POOL));
   assign set_cap = command && (opcode == OP_SET_CAP) && value_ok;
+  assign set_every_cap = command && (opcode == OP_SET_EVERY_CAP) && value_ok;
 
   always_comb begin
-    if (opcode == OP_SET_CAP) begin
+    if ((opcode == OP_SET_CAP) || (opcode == OP_SET_EVERY_CAP)) begin
       status = value_ok ? STATUS_DONE : STATUS_BAD_VALUE;
     end else if (opcode == OP_READ_COUNTERS) begin
       status = STATUS_DONE;
@@ -144,13 +146,13 @@
     end
   end
 
-  assign cap_after = set_cap ? COUNT_W'(value) : target_cap;
+  assign cap_after = (set_cap || set_every_cap) ? COUNT_W'(value) : target_cap;
 
   always_ff @(posedge clk) begin
     for (int i = 0; i < NUM_ROWS; i++) begin
       if (rst) begin
         cap[i] <= COUNT_W'(POOL);
-      end else if (set_cap && beat_target_sel[i]) begin
+      end else if (set_every_cap || (set_cap && beat_target_sel[i])) begin
         cap[i] <= COUNT_W'(value);
       end
     end
--- a/rtl/oqb_pkg.sv
+++ b/rtl/oqb_pkg.sv
@@ -29,6 +29,7 @@
   // commands
   localparam logic [3:0] OP_SET_CAP = 4'd1;
   localparam logic [3:0] OP_READ_COUNTERS = 4'd2;
+  localparam logic [3:0] OP_SET_EVERY_CAP = 4'd3;
 
   localparam logic [3:0] STATUS_DONE = 4'd0;
   localparam logic [3:0] STATUS_BAD_OPCODE = 4'd1;
