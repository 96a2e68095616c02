--- a/rtl/oqb.sv
+++ b/rtl/oqb.sv
@@ -35,6 +35,7 @@
   logic                                core_clk;
   logic                                rst;
   logic                                rst_any;
+  logic                                rst_grant;
   logic [3:0]                          slice_q;
 
   logic [NUM_ROWS-1:0]                 under_cap;
@@ -96,6 +97,7 @@
     .rst_n     (rst_n),
     .test_mode (test_mode),
     .rst       (rst),
+    .rst_grant (rst_grant),
     .rst_any   (rst_any)
   );
 
@@ -113,6 +115,7 @@
   ) u_alloc (
     .clk          (core_clk),
     .rst          (rst),
+    .rst_grant    (rst_grant),
     .rst_any      (rst_any),
     .scan_en      (scan_en),
     .row_req      (row_req),
--- a/rtl/oqb_alloc.sv
+++ b/rtl/oqb_alloc.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic                                      clk,
   input  logic                                      rst,
+  input  logic                                      rst_grant,
   input  logic                                      rst_any,
   input  logic                                      scan_en,
 
@@ -182,7 +183,7 @@
   // grant register
   // The pin register drives the pin alone, and gnt_sel is its copy for the core.
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst_grant) begin
       row_gnt <= '0;
       gnt_sel <= '0;
       gnt_valid <= 1'b0;
--- a/rtl/oqb_reset_sync.sv
+++ b/rtl/oqb_reset_sync.sv
@@ -3,6 +3,7 @@
   input  logic rst_n,
   input  logic test_mode,
   output logic rst,
+  output logic rst_grant,
   output logic rst_any
 );
 
@@ -36,6 +37,11 @@
   // test bypass
   assign rst = test_mode ? !rst_n : hold_rst;
 
+  // The grant register is also cleared while the second stage is low, which is
+  // one cycle before rst rises, so that no grant is driven from the first cycle
+  // of reset on.
+  assign rst_grant = rst || !sync_second;
+
   // Assertions are held off from the moment the pin is low until the internal reset ends,
   // which also covers power-up before the first reset has reached the registers.
   assign rst_any = rst || !rst_n || !sync_first || !sync_second;
