diff --git a/model/floe_model.py b/model/floe_model.py
--- a/model/floe_model.py
+++ b/model/floe_model.py
@@ -95,6 +95,11 @@
 CRC_POLY = 0x04C1_1DB7
 CRC_INIT = 0xFFFF_FFFF
 
+# The poison bit lies outside the CRC, so the egress leaves a poisoned tail's
+# field wrong by this mask, and the next ingress ends at STOMP_RESIDUE.
+CRC_STOMP = 0x0100_0000
+STOMP_RESIDUE = 0xDC6D_9AB7
+
 
 def crc_update(crc, value, width):
     for bit in range(width - 1, -1, -1):
@@ -138,11 +143,12 @@
     return [KIND_HEAD] + [KIND_BODY] * (length - 2) + [KIND_TAIL]
 
 
-def make_packet(dest, hop, vc, payload, reserved=None, corrupt=None):
+def make_packet(dest, hop, vc, payload, reserved=None, corrupt=None, poison=0):
     """A sealed packet from a list of 128-bit data words, one a flit.
 
     The head's bits 127:108 are replaced by the destination and hop count.
-    corrupt names a data bit of the tail to invert after sealing.
+    corrupt names a data bit of the tail to invert after sealing, and poison
+    sets the tail's poison bit, which the CRC does not cover.
     """
     reserved = reserved or [0] * len(payload)
     flits = []
@@ -153,6 +159,7 @@
     flits = seal(flits)
     if corrupt is not None:
         flits[-1] ^= 1 << corrupt
+    flits[-1] |= (poison & 1) << POISON_BIT
     return flits
 
 
@@ -220,7 +227,7 @@
 IR_MBIST_CTRL = 0x8
 IR_MBIST_STATUS = 0x9
 IR_BYPASS = 0xF
-IDCODE = 0x1F10_E001
+IDCODE = 0x2F10_E001
 MBIST_STATUS_W = 6
 
 # -----------------------------------------------------------------------------
@@ -252,24 +259,32 @@
 # Tile transfer functions
 # -----------------------------------------------------------------------------
 def ingress(flits):
-    """The packet after the ingress check, and whether its CRC failed."""
+    """The packet after the ingress check, and whether ev_crc_error pulses.
+
+    A failed tail is poisoned. It is counted only when its poison bit was clear
+    on arrival, because a poisoned tail was counted where it first failed.
+    """
     failed = packet_residue(flits) != 0
+    counted = failed and not flit_poison(flits[-1])
     if failed:
         flits = flits[:-1] + [flits[-1] | 1 << POISON_BIT]
-    return flits, failed
+    return flits, counted
 
 
 def egress(flits):
     """The packet as transmitted, or None when its head arrives with hop count zero.
 
     The head's hop count is decremented, and the tail's CRC field is rewritten from
-    the running CRC over the transmitted flits, so the next hop checks to zero.
+    the running CRC over the transmitted flits, so the next hop checks to zero. A
+    poisoned tail leaves with that field XOR CRC_STOMP.
     """
     hop = head_hop(flits[0])
     if hop == 0:
         return None
-    flits = [with_hop(flits[0], hop - 1)] + flits[1:]
-    return seal(flits)
+    flits = seal([with_hop(flits[0], hop - 1)] + flits[1:])
+    if flit_poison(flits[-1]):
+        flits[-1] ^= CRC_STOMP
+    return flits
 
 
 # -----------------------------------------------------------------------------
diff --git a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -176,9 +176,10 @@
         flags = from_reset << 1 | pause_middle << 2 | pause_end << 3
         self.command(OP_JTAG_IR, b=flags, c=instruction, d=model.IR_CAPTURE)
 
-    def jtag_dr(self, length, value, expected, mask=None, mark=False, pause_middle=False, pause_end=False):
+    def jtag_dr(self, length, value, expected, mask=None, mark=False, from_reset=False, pause_middle=False,
+                pause_end=False):
         mask = (1 << length) - 1 if mask is None else mask
-        flags = mark | pause_middle << 2 | pause_end << 3
+        flags = mark | from_reset << 1 | pause_middle << 2 | pause_end << 3
         self.command(OP_JTAG_DR, a=length, b=flags, c=value, d=expected, e=mask)
 
     # traffic
@@ -216,12 +217,12 @@
     def payload(self, length):
         return [self.random.getrandbits(128) for _ in range(length)]
 
-    def make(self, dest, vc, length=4, hop=None, corrupt=None):
+    def make(self, dest, vc, length=4, hop=None, corrupt=None, poison=0):
         hop = self.random.randint(1, 255) if hop is None else hop
         reserved = [self.random.getrandbits(3) for _ in range(length)]
         if corrupt is True:
             corrupt = self.random.randrange(128)
-        return model.make_packet(dest, hop, vc, self.payload(length), reserved, corrupt)
+        return model.make_packet(dest, hop, vc, self.payload(length), reserved, corrupt, poison)
 
     def send(self, timeout=None):
         self.command(OP_SEND, a=self.phase)
@@ -619,7 +620,7 @@
     routes[0x0F2] = model.make_entry(5)
     case.write_routes(routes)
 
-    # CRC errors are poisoned and forwarded with a good CRC
+    # CRC errors are poisoned and forwarded with a stomped CRC
     case.new_phase()
     for port in range(8):
         for number in range(6):
@@ -628,6 +629,29 @@
     case.send(5000)
     case.check_counters()
 
+    # one port alone: of a clean tail that fails, a poisoned one that fails,
+    # a poisoned one that passes and a clean one that passes, only the first
+    # is counted
+    for poison, corrupt in ((0, True), (1, True), (1, None), (0, None)):
+        case.new_phase()
+        case.packet(6, case.make(pools[6][0], 2, 3, corrupt=corrupt, poison=poison))
+        case.send(2000)
+        case.read(model.CRC_ERROR_BASE + 4 * 6)
+
+    # poisoned tails of both kinds on every VC of every port, poisoned here
+    # or on arrival, each leaving its output with the CRC stomped. The error
+    # stays below bit 108, so that a single-flit packet keeps its route.
+    case.new_phase()
+    for port in range(8):
+        for vc in range(4):
+            for length in (1, 3):
+                ident = pools[port][(vc + length) % 2]
+                case.packet(port, case.make(ident, vc, length, corrupt=case.random.randrange(108)))
+                case.packet(port, case.make(ident, vc, length, poison=1))
+                case.packet(port, case.make(ident, vc, length, corrupt=case.random.randrange(108), poison=1))
+    case.send(5000)
+    case.check_counters()
+
     # hop count zero, dropped at the egress with its credits refunded
     case.new_phase()
     for number in range(10):
@@ -684,7 +708,9 @@
         for port in range(8):
             case.write(base + 4 * port, 0)
 
-    # forwarded packets looped from tx3 back into rx5 check to zero there
+    # forwarded packets looped from tx3 back into rx5 check to zero there,
+    # and poisoned ones fail there with their stomped CRC but are not counted
+    # again
     case.command(OP_LOOP, a=3, b=5, c=1)
     case.new_phase()
     for number in range(24):
@@ -693,6 +719,7 @@
         first = case.packet(0, flits)
         second = case.model.send(5, first.out_flits)
         assert second.dropped == "hop_drop" and not second.crc_error
+        assert model.packet_residue(first.out_flits) == (model.STOMP_RESIDUE if first.crc_error else 0)
     case.send(5000)
     case.command(OP_LOOP, a=3, b=5, c=0)
     case.check_counters()
@@ -1054,7 +1081,10 @@
         case.jtag_ir(model.IR_MBIST_CTRL)
         case.jtag_dr(1, 0, 1)
 
-    # BIST on an idle cluster
+    # the BIST procedure from a TAP reset: IDCODE read straight after the
+    # reset, then BIST on an idle cluster
+    case.reset(RST_TAP, TAP_RESET_MIN_CLK)
+    case.jtag_dr(32, case.random.getrandbits(32), model.IDCODE, from_reset=True)
     start()
     case.model.bist_run()
     case.command(OP_MBIST_WAIT, c=20000, d=model.MBIST_LIMIT_CYCLES, e=case.model.status())
diff --git a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -134,17 +134,59 @@
     assert model.packet_residue(flits[:-1] + [model.with_crc(flits[-1], wrong)]) != 0
 
 
-def test_poisoned_packet_forwarded_with_good_crc():
+def test_stomp_residue_by_division():
+    remainder = model.CRC_STOMP << 32
+    generator = (1 << 32) | model.CRC_POLY
+    for bit in range(63, 31, -1):
+        if remainder >> bit & 1:
+            remainder ^= generator << (bit - 32)
+    assert remainder == model.STOMP_RESIDUE
+
+
+def test_poisoned_packet_forwarded_with_stomped_crc():
     flits = model.make_packet(0x20, 3, 2, [9, 8, 7], corrupt=40)
     cluster = model.Cluster()
     cluster.table[0x20] = model.make_entry(6)
     outcome = cluster.send(1, flits)
     assert outcome.crc_error and outcome.out_port == 6
     assert model.flit_poison(outcome.out_flits[-1]) == 1
-    assert model.packet_residue(outcome.out_flits) == 0
+    assert model.packet_residue(outcome.out_flits) == model.STOMP_RESIDUE
+    good = model.seal(outcome.out_flits)[-1]
+    assert outcome.out_flits[-1] ^ good == model.CRC_STOMP
     assert cluster.crc_error[1] == 1
 
 
+@pytest.mark.parametrize("length", [1, 3])
+def test_poisoned_on_arrival_is_not_counted(length):
+    generator = random.Random(length)
+    cluster = model.Cluster()
+    cluster.table[0x21] = model.make_entry(2)
+    for corrupt in (None, 17):
+        flits = model.make_packet(0x21, 4, 1, random_payload(generator, length), corrupt=corrupt, poison=1)
+        outcome = cluster.send(0, flits)
+        assert not outcome.crc_error and outcome.out_port == 2
+        assert model.packet_residue(outcome.out_flits) == model.STOMP_RESIDUE
+    assert cluster.crc_error == [0] * model.PORT_N
+
+
+def test_failed_packet_counted_once_over_two_hops():
+    cluster = model.Cluster()
+    cluster.table[0x22] = model.make_entry(5)
+    first = cluster.send(3, model.make_packet(0x22, 6, 0, [1, 2, 3, 4], corrupt=70))
+    second = cluster.send(5, first.out_flits)
+    assert first.crc_error and not second.crc_error
+    assert model.packet_residue(second.out_flits) == model.STOMP_RESIDUE
+    assert cluster.crc_error == [0, 0, 0, 1, 0, 0, 0, 0]
+
+
+def test_clean_packet_leaves_unstomped():
+    cluster = model.Cluster()
+    cluster.table[0x23] = model.make_entry(7)
+    outcome = cluster.send(4, model.make_packet(0x23, 2, 3, [5, 6]))
+    assert not outcome.crc_error and model.flit_poison(outcome.out_flits[-1]) == 0
+    assert model.packet_residue(outcome.out_flits) == 0
+
+
 def test_hop_zero_is_dropped_at_the_egress_port():
     cluster = model.Cluster()
     cluster.table[0x30] = model.make_entry(4)
@@ -216,6 +258,12 @@
     assert cluster.mbist_status() == 1
 
 
+def test_idcode_fields():
+    assert model.IDCODE >> 28 == 0x2
+    assert model.IDCODE >> 12 & 0xFFFF == 0xF10E
+    assert model.IDCODE >> 1 & 0x7FF == 0 and model.IDCODE & 1 == 1
+
+
 def test_march_c_minus_length():
     assert model.march_operations() == 2560
     assert model.march_operations() < model.MBIST_LIMIT_CYCLES
@@ -251,6 +299,12 @@
     assert model.head_dest(flits_of(PACKET_B)[0]) == 0x0A5 and model.head_hop(flits_of(PACKET_B)[0]) == 3
 
 
+def test_vector_packets_poisoned_after_one_egress():
+    poisoned = [flits[:-1] + [flits[-1] | 1 << model.POISON_BIT] for flits in (flits_of(PACKET_A), flits_of(PACKET_B))]
+    assert model.egress(poisoned[0])[-1] & 0xFFFF_FFFF == 0x7774_E2B3
+    assert model.egress(poisoned[1])[-1] & 0xFFFF_FFFF == 0xBD06_2683
+
+
 def test_vector_packets_built_by_the_model():
     payload = [data for _, data in PACKET_B]
     assert model.make_packet(0x0A5, 3, 2, payload) == flits_of(PACKET_B)
diff --git a/tb/floe_cluster_tb.sv b/tb/floe_cluster_tb.sv
--- a/tb/floe_cluster_tb.sv
+++ b/tb/floe_cluster_tb.sv
@@ -50,6 +50,10 @@
   localparam int RX_MAX      = 49152;
   localparam int TX_MAX      = 49152;
 
+  localparam logic [31:0] CRC_POLY      = 32'h04C1_1DB7;
+  localparam logic [31:0] CRC_INIT      = 32'hFFFF_FFFF;
+  localparam logic [31:0] STOMP_RESIDUE = 32'hDC6D_9AB7;
+
   localparam real APB_PERIOD  = 10.0;
   localparam real TCK_PERIOD  = 40.0;
   localparam int  ERROR_LIMIT = 10;
@@ -233,6 +237,7 @@
 
   // Transmit side of the cluster (bench receives)
   logic [143:0] expect_queue [32][$];
+  logic [31:0]  tx_crc [8][4];
   logic         open_valid [8][4];
   int           open_input [8][4];
   longint       open_edge [8][4];
@@ -292,6 +297,12 @@
     return flit[129];
   endfunction
 
+  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [127:0] data);
+    for (int bit_index = 127; bit_index >= 0; bit_index--)
+      crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ data[bit_index]) ? CRC_POLY : 32'h0);
+    return crc;
+  endfunction
+
   function automatic logic [31:0] random_next(input int port);
     logic [31:0] value;
     value = random_state[port];
@@ -363,6 +374,22 @@
                      input_port, edge_count - freed));
   endtask
 
+  // Every tail leaves with a CRC field on which the next ingress ends at
+  // zero, or at the stomp residue when the tail is poisoned
+  task automatic check_tx_crc(input int port, input logic [135:0] flit);
+    int vc;
+    logic [31:0] residue;
+    vc = flit[131:130];
+    if (is_head_kind(flit)) tx_crc[port][vc] = CRC_INIT;
+    tx_crc[port][vc] = crc_update(tx_crc[port][vc], flit[127:0]);
+    if (is_tail_kind(flit)) begin
+      residue = flit[132] ? STOMP_RESIDUE : 32'h0;
+      if (tx_crc[port][vc] !== residue)
+        fail($sformatf("tx%0d VC%0d: tail %h ends its packet at CRC %h, expected %h", port, vc, flit,
+                       tx_crc[port][vc], residue));
+    end
+  endtask
+
   // Match one flit seen at tx port against the expected packets
   task automatic check_tx_flit(input int port, input logic [135:0] flit);
     int vc;
@@ -528,6 +555,7 @@
             credit_to_grant = int'(edge_count - credit_probe_edge) - 3;
           end
           if (window_active && window_ports[port]) window_count++;
+          check_tx_crc(port, tx_flit[port]);
           check_tx_flit(port, tx_flit[port]);
           if (credit_probe_taken) begin
             credit_probe_taken = 1'b0;
@@ -958,9 +986,9 @@
     for (int index = 0; index < RX_MAX; index++) rx_memory[index] = '0;
     for (int index = 0; index < TX_MAX; index++) tx_memory[index] = '0;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    $readmemh({"tests/cases/", test_name, ".cmd.hex"}, command_memory);
-    $readmemh({"tests/cases/", test_name, ".rx.hex"}, rx_memory);
-    $readmemh({"tests/cases/", test_name, ".tx.hex"}, tx_memory);
+    $readmemh({"build/eco/tests/cases/", test_name, ".cmd.hex"}, command_memory);
+    $readmemh({"build/eco/tests/cases/", test_name, ".rx.hex"}, rx_memory);
+    $readmemh({"build/eco/tests/cases/", test_name, ".tx.hex"}, tx_memory);
     if (command_memory[0][127:120] != OP_CONFIG) begin
       fail($sformatf("no commands for the run %s", test_name));
       finish_run();
@@ -1095,6 +1123,7 @@
 
         OP_JTAG_DR: begin
           jtag_busy = 1'b1;
+          if (b[1]) tck_step(1'b0, 1'b0, shifted[0]);
           jtag_shift(1'b0, a, c, shifted, b[0], b[2], b[3]);
           if ((shifted & e) !== (d & e)) fail($sformatf("TAP data register read %h, expected %h under mask %h", shifted, d, e));
           jtag_busy = 1'b0;
