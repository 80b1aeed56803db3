diff --git a/rtl/floe_egress.sv b/rtl/floe_egress.sv
--- a/rtl/floe_egress.sv
+++ b/rtl/floe_egress.sv
@@ -73,6 +73,7 @@ module floe_egress
   logic [CRC_W-1:0]  crc_state [VC_N];
   logic [CRC_W-1:0]  crc_next;
   logic [CRC_W-1:0]  crc_field;
+  logic [CRC_W-1:0]  crc_stomp;
 
   always_comb begin
     data = flit[DATA_W-1:0];
@@ -84,6 +85,12 @@ module floe_egress
   assign crc_next  = crc32_update128(crc_state[vc], data);
   assign crc_field = crc32_update96(crc_state[vc], data[DATA_W-1:CRC_W]);
 
+  // The poison bit lies outside the CRC, so a poisoned tail leaves with its
+  // CRC stomped. A link error on the poison bit then still fails the check.
+  // The stomp follows the CRC select, which keeps the CRC trees apart from it
+  // as in release 1.3.
+  assign crc_stomp = tail && flit[POISON_BIT] ? CRC_STOMP : '0;
+
   // Each VC's state is clocked only when a flit of that VC leaves, and in
   // reset, which is synchronous.
   for (genvar v = 0; v < VC_N; v++) begin : g_crc
@@ -120,7 +127,7 @@ module floe_egress
   end
 
   always_ff @(posedge clk) begin
-    tx_flit <= {flit[FLIT_W-1:DATA_W], data[DATA_W-1:CRC_W], tail ? crc_field : data[CRC_W-1:0]};
+    tx_flit <= {flit[FLIT_W-1:DATA_W], data[DATA_W-1:CRC_W], (tail ? crc_field : data[CRC_W-1:0]) ^ crc_stomp};
   end
 
   // ---------------------------------------------------------------------------
diff --git a/rtl/floe_ingress.sv b/rtl/floe_ingress.sv
--- a/rtl/floe_ingress.sv
+++ b/rtl/floe_ingress.sv
@@ -81,11 +81,13 @@ module floe_ingress
     assign crc_state[v] = state;
   end
 
+  // A tail that arrives poisoned failed at an earlier port and was counted
+  // there, so it is not counted again.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ev_crc_error <= 1'b0;
     end else begin
-      ev_crc_error <= rx_valid_q && crc_fail;
+      ev_crc_error <= rx_valid_q && crc_fail && !rx_flit_q[POISON_BIT];
     end
   end
 
diff --git a/rtl/floe_pkg.sv b/rtl/floe_pkg.sv
--- a/rtl/floe_pkg.sv
+++ b/rtl/floe_pkg.sv
@@ -46,5 +46,6 @@ package floe_pkg;
 
   localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
   localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;
+  localparam logic [31:0] CRC_STOMP = 32'h0100_0000;
 
 endpackage
diff --git a/rtl/floe_tap.sv b/rtl/floe_tap.sv
--- a/rtl/floe_tap.sv
+++ b/rtl/floe_tap.sv
@@ -15,7 +15,7 @@ module floe_tap (
   output logic       mbist_run
 );
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h1F10_E001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2F10_E001;
 
   localparam logic [3:0] IR_CAPTURE      = 4'b0001;
   localparam logic [3:0] IR_IDCODE       = 4'h1;
