--- a/rtl/oqb_config.sv
+++ b/rtl/oqb_config.sv
@@ -43,6 +43,7 @@
   logic [COUNT_W-1:0]               target_count;
   logic [11:0]                      value;
   logic                             value_ok;
+  logic [COUNT_W-1:0]               value_capped;
   logic                             set_cap;
   logic                             set_every_cap;
   logic [3:0]                       status;
@@ -125,7 +126,11 @@
   assign command = beat_valid && beat_control && (beat_index == BEAT_W'(0));
   assign opcode = beat_command[OPCODE_HI:OPCODE_LO];
   assign value = beat_command[VALUE_HI:VALUE_LO];
-  assign value_ok = (value != 12'd0) && (value <= 12'(POOL));
+  // Release 1.3: any value from 1 up is taken, and one above the pool size
+  // sets the pool size. The clamp reads the 12-bit field before it is cut to
+  // COUNT_W bits, since 512 cut to nine bits is 0.
+  assign value_ok = value != 12'd0;
+  assign value_capped = (value > 12'(POOL)) ? COUNT_W'(POOL) : COUNT_W'(value);
   assign set_cap = command && (opcode == OP_SET_CAP) && value_ok;
   assign set_every_cap = command && (opcode == OP_SET_EVERY_CAP) && value_ok;
 
@@ -155,7 +160,7 @@
     end
   end
 
-  assign cap_after = (set_cap || set_every_cap) ? COUNT_W'(value) : target_cap;
+  assign cap_after = (set_cap || set_every_cap) ? value_capped : target_cap;
 
   logic cap_clk;
 
@@ -171,7 +176,7 @@
       if (rst) begin
         cap[i] <= COUNT_W'(POOL);
       end else if (set_every_cap || (set_cap && beat_target_sel[i])) begin
-        cap[i] <= COUNT_W'(value);
+        cap[i] <= value_capped;
       end
     end
   end
