diff --git a/rtl/floe_allocator.sv b/rtl/floe_allocator.sv
--- a/rtl/floe_allocator.sv
+++ b/rtl/floe_allocator.sv
@@ -308,4 +308,33 @@ module floe_allocator
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Checks
+  // ---------------------------------------------------------------------------
+
+  // Checks start once rst_n was low at two edges in a row, the second shared
+  // by the whole reset tree; from a random power-up they would fire before it.
+  logic reset_was_low = 1'b0;
+  logic reset_seen    = 1'b0;
+
+  always_ff @(posedge clk) begin
+    reset_was_low <= !rst_n;
+    if (!rst_n && reset_was_low) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  // A head never comes from the input that owns its output VC, so the owner
+  // check alone also covers the rule for heads.
+  for (genvar p = 0; p < PORT_N; p++) begin : g_check_in
+    for (genvar v = 0; v < VC_N; v++) begin : g_check_vc
+      logic [PORT_N-1:0] own_dest;
+      for (genvar o = 0; o < PORT_N; o++) begin : g_check_out
+        assign own_dest[o] = ~blocked_now[o][v][p] & |blocked_now[o][v];
+      end
+      assert property (@(posedge clk) disable iff (!rst_n || !$sampled(reset_seen))
+        !(req_live[p][v] & sa_req_head[p*VC_N+v] & ~gnt_prev[p][v] & |(req_dest[p][v] & own_dest)));
+    end
+  end
+
 endmodule
diff --git a/rtl/floe_crossbar.sv b/rtl/floe_crossbar.sv
--- a/rtl/floe_crossbar.sv
+++ b/rtl/floe_crossbar.sv
@@ -68,4 +68,24 @@ module floe_crossbar
   assign out_valid = out_valid_q;
   assign out_flit  = out_flit_q;
 
+  // ---------------------------------------------------------------------------
+  // Checks
+  // ---------------------------------------------------------------------------
+
+  // Checks start once rst_n was low at two edges in a row, the second shared
+  // by the whole reset tree; from a random power-up they would fire before it.
+  logic reset_was_low = 1'b0;
+  logic reset_seen    = 1'b0;
+
+  always_ff @(posedge clk) begin
+    reset_was_low <= !rst_n;
+    if (!rst_n && reset_was_low) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  for (genvar o = 0; o < PORT_N; o++) begin : g_check
+    assert property (@(posedge clk) disable iff (!rst_n || !$sampled(reset_seen)) (select_q[o] & ~in_valid) == '0);
+  end
+
 endmodule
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
diff --git a/rtl/floe_route_request.sv b/rtl/floe_route_request.sv
--- a/rtl/floe_route_request.sv
+++ b/rtl/floe_route_request.sv
@@ -30,6 +30,21 @@ module floe_route_request
 
   localparam int PORT_W = $clog2(PORT_N);
 
+  // ---------------------------------------------------------------------------
+  // Check hold-off
+  // ---------------------------------------------------------------------------
+  // Checks start once rst_n was low at two edges in a row, the second shared
+  // by the whole reset tree; from a random power-up they would fire before it.
+  logic reset_was_low = 1'b0;
+  logic reset_seen    = 1'b0;
+
+  always_ff @(posedge clk) begin
+    reset_was_low <= !rst_n;
+    if (!rst_n && reset_was_low) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
   for (genvar v = 0; v < VC_N; v++) begin : g_vc
 
     // -------------------------------------------------------------------------
@@ -85,6 +100,12 @@ module floe_route_request
       end
     end
 
+    always_ff @(posedge clk) begin
+      if (rst_n && reset_seen) begin
+        assert (!(rt_rsp_valid[v] && !pending));
+      end
+    end
+
     // Both ports are stored and only the comparison is taken at the capture
     // edge, which keeps the port select off the reply path.
     always_ff @(posedge clk) begin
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
diff --git a/rtl/floe_vc_buffer.sv b/rtl/floe_vc_buffer.sv
--- a/rtl/floe_vc_buffer.sv
+++ b/rtl/floe_vc_buffer.sv
@@ -49,6 +49,21 @@ module floe_vc_buffer
   assign in_slot = {in_flit[FLIT_W-1:VC_LO+2], in_flit[VC_LO-1:0]};
 
   // ---------------------------------------------------------------------------
+  // Check hold-off
+  // ---------------------------------------------------------------------------
+  // Checks start once rst_n was low at two edges in a row, the second shared
+  // by the whole reset tree; from a random power-up they would fire before it.
+  logic reset_was_low = 1'b0;
+  logic reset_seen    = 1'b0;
+
+  always_ff @(posedge clk) begin
+    reset_was_low <= !rst_n;
+    if (!rst_n && reset_was_low) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // VC queues
   // ---------------------------------------------------------------------------
   logic [SLOT_W-1:0] front_slot [VC_N];
@@ -123,6 +138,15 @@ module floe_vc_buffer
       end
     end
 
+    // The link partner must never overrun its credits, and the allocator
+    // grants only a VC whose front flit is in a slot.
+    always_ff @(posedge clk) begin
+      if (rst_n && reset_seen) begin
+        assert (!(write && !pop[v] && (count == COUNT_W'(VC_DEPTH))));
+        assert (!(pop[v] && !front_stored[v]));
+      end
+    end
+
     // front-flit preselect
     assign second_ptr = (read_ptr == LAST_SLOT) ? '0 : read_ptr + 1'b1;
 
