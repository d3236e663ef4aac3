diff -ru a/tests/model/test_framing.py b/tests/model/test_framing.py
--- a/tests/model/test_framing.py
+++ b/tests/model/test_framing.py
@@ -165,7 +165,7 @@
 
     def test_reads(self):
         path = framing.TxPath()
-        cases = [(0x00, 0x7B04, 0), (0x01, 0x0003, 0), (0x03, 0x0040, 0), (0x0B, 0, 0),
+        cases = [(0x00, 0x7B05, 0), (0x01, 0x0003, 0), (0x03, 0x0040, 0), (0x0B, 0, 0),
                  (0x15, 0, 0), (0x1F, 0, 0), (0x20, 0, 1), (0xFF, 0, 1)]
         for tag, (address, data, error) in enumerate(cases):
             response = self.request(path, framing.PKT_CFG_READ, address, tag=tag)
@@ -184,7 +184,7 @@
         self.assertEqual(path.responses, [])
         reads = [framing.Header.parse(self.request(path, framing.PKT_CFG_READ, a)).data
                  for a in (0x03, 0x00, 0x01, 0x12, 0x20)]
-        self.assertEqual(reads, [0x1234, 0x7B04, 0x0003, 0x0009, 0])
+        self.assertEqual(reads, [0x1234, 0x7B05, 0x0003, 0x0009, 0])
 
     def test_counters_hold(self):
         registers = framing.Registers()
@@ -217,6 +217,45 @@
         registers.count("error_blocks", 3)
         self.assertEqual(read(0x09), 0xFFFF)
 
+    def test_lock_lost(self):
+        registers = framing.Registers()
+        path = framing.TxPath(registers)
+
+        def read(address):
+            return framing.Header.parse(self.request(path, framing.PKT_CFG_READ, address)).data
+
+        registers.status = 0x079F
+        self.assertEqual([read(0x02), read(0x02)], [0x079F, 0x079F])
+        registers.count("lock_loss")
+        self.assertEqual(read(0x08), 1)
+        self.assertEqual([read(0x02), read(0x02)], [0x0F9F, 0x079F])
+
+        # a loss after a read is reported by the next one, two at once count two
+        read(0x02)
+        registers.count("lock_loss", 2)
+        self.assertEqual([read(0x02), read(0x02)], [0x0F9F, 0x079F])
+        self.assertEqual(read(0x08), 3)
+
+        # writes of STATUS neither clear nor set it
+        registers.count("lock_loss")
+        self.request(path, framing.PKT_CFG_WRITE, 0x02, 0x0000)
+        self.request(path, framing.PKT_CFG_WRITE, 0x02, 0xFFFF)
+        self.assertEqual([read(0x02), read(0x02)], [0x0F9F, 0x079F])
+
+        # held: set, not counted
+        self.request(path, framing.PKT_CFG_WRITE, 0x01, 0x000B)
+        registers.count("lock_loss")
+        self.assertEqual(read(0x08), 4)
+        self.assertEqual([read(0x02), read(0x02)], [0x0F9F, 0x079F])
+
+        # other counters and a write of LOCK_LOSS leave it clear
+        self.request(path, framing.PKT_CFG_WRITE, 0x01, 0x0003)
+        registers.count("cw_uncorrectable")
+        registers.count("lock_loss", 0)
+        self.request(path, framing.PKT_CFG_WRITE, 0x08, 0x0010)
+        self.assertEqual(read(0x02), 0x079F)
+        self.assertFalse(framing.Registers().lock_lost)
+
     def test_link_packets_discarded_while_inactive(self):
         path = framing.TxPath()
         path.packet(framing.link_packet(3, 1), link_active=False)
@@ -231,4 +270,4 @@
         header = framing.make_header(framing.PKT_CFG_READ, 2, 0x00, 0, 0x77) ^ 0x01
         path.packet([header, 1, 2], link_active=True)
         self.assertEqual(path.line_blocks, [])
-        self.assertEqual(framing.Header.parse(path.responses[0]).data, 0x7B04)
+        self.assertEqual(framing.Header.parse(path.responses[0]).data, 0x7B05)
diff -ru a/tests/unit/port_loopback_tb.sv b/tests/unit/port_loopback_tb.sv
--- a/tests/unit/port_loopback_tb.sv
+++ b/tests/unit/port_loopback_tb.sv
@@ -295,7 +295,7 @@
 
     // first access after reset
     reg_read(REG_ID, value);
-    check(value == 16'h7B04, $sformatf("ID read %04h", value));
+    check(value == 16'h7B05, $sformatf("ID read %04h", value));
     reg_read(REG_CONTROL, value);
     check(value == 16'h0003, $sformatf("CONTROL read %04h", value));
     check(scan_out == 8'h00, "scan_out tied low");
diff -ru a/tests/unit/port_restart_tb.sv b/tests/unit/port_restart_tb.sv
--- a/tests/unit/port_restart_tb.sv
+++ b/tests/unit/port_restart_tb.sv
@@ -1220,7 +1220,7 @@
   // internal reset ends
   task automatic expect_reset_state(input string what);
     logic [15:0] status;
-    expect_reg(REG_ID, 16'h7B04, what);
+    expect_reg(REG_ID, 16'h7B05, what);
     expect_reg(REG_CONTROL, 16'h0003, what);
     reg_read(REG_STATUS, status);
     check(status == 16'h0020, $sformatf("%s: STATUS %04h, expected training in lock and nothing else", what, status));
diff -ru a/tests/unit/port_units_tb.sv b/tests/unit/port_units_tb.sv
--- a/tests/unit/port_units_tb.sv
+++ b/tests/unit/port_units_tb.sv
@@ -142,7 +142,7 @@
   task automatic test_port_regs();
     logic [15:0] value;
     $display("port_regs");
-    reg_expect(REG_ID, 16'h7B04);
+    reg_expect(REG_ID, 16'h7B05);
     reg_expect(REG_CONTROL, 16'h0003);
     reg_expect(REG_STATUS, 16'h0000);
     reg_expect(REG_TRAIN_TIMEOUT, 16'h0040);
@@ -172,7 +172,7 @@
     check(reg_train_timeout === 16'h1234, "timeout output");
     reg_write(REG_TRAIN_TIMEOUT, 16'h0040);
     reg_write(REG_ID, 16'hFFFF);
-    reg_expect(REG_ID, 16'h7B04);
+    reg_expect(REG_ID, 16'h7B05);
     reg_write(8'h0C, 16'hFFFF);
     reg_expect(8'h0C, 16'h0000);
 
@@ -299,13 +299,136 @@
     reg_req_addr = REG_ID;
     step();
     reg_req_addr = REG_TRAIN_TIMEOUT;
-    check(reg_rsp_valid && reg_rsp_rdata == 16'h7B04, "first of back-to-back reads");
+    check(reg_rsp_valid && reg_rsp_rdata == 16'h7B05, "first of back-to-back reads");
     step();
     reg_req_valid = 0;
     check(reg_rsp_valid && reg_rsp_rdata == 16'h0040, "second of back-to-back reads");
     step();
   endtask
 
+  // Lock loss flag, STATUS bit 11. The step input and the request are both
+  // seen by the block in the cycle they are driven, so "same cycle" below is
+  // one step() with both on.
+  task automatic status_read(output logic [15:0] value);
+    reg_access(0, REG_STATUS, 16'h0000, value);
+  endtask
+
+  task automatic expect_lock_lost(input bit expected, input string what);
+    logic [15:0] value;
+    status_read(value);
+    check(value[11] === expected && value[15:12] === 4'h0,
+          $sformatf("%s: STATUS %04h, lock_lost %0d expected", what, value, expected));
+  endtask
+
+  // One read of STATUS with a loss step `offset` cycles from its request
+  // cycle (-1 before, 0 in it, 1 in the response cycle)
+  task automatic read_against_loss(input int offset, input logic [1:0] loss, output logic [15:0] value);
+    if (offset < 0) begin
+      ev_lock_loss = loss;
+      step();
+      ev_lock_loss = 0;
+    end
+    reg_req_valid = 1;
+    reg_req_write = 0;
+    reg_req_addr = REG_STATUS;
+    ev_lock_loss = (offset == 0) ? loss : 2'd0;
+    step();
+    reg_req_valid = 0;
+    ev_lock_loss = (offset > 0) ? loss : 2'd0;
+    check(reg_rsp_valid === 1'b1, "response to a read of STATUS");
+    value = reg_rsp_rdata;
+    step();
+    ev_lock_loss = 0;
+  endtask
+
+  task automatic test_lock_lost();
+    logic [15:0] value;
+    logic [15:0] count;
+    $display("port_regs lock_lost");
+    rst = 1;
+    step(3);
+    rst = 0;
+    step(2);
+    reg_expect(REG_ID, 16'h7B05);
+    expect_lock_lost(0, "after reset");
+
+    // one loss, on either lane or both
+    for (int loss = 1; loss <= 3; loss++) begin
+      ev_lock_loss = (loss == 3) ? 2'd2 : 2'd1;
+      step();
+      ev_lock_loss = 0;
+      step(2);
+      expect_lock_lost(1, $sformatf("after a loss step of %0d", (loss == 3) ? 2 : 1));
+      expect_lock_lost(0, "read again");
+    end
+
+    // reads of other registers, STATUS on the bus without valid, and writes
+    // of STATUS leave it set
+    ev_lock_loss = 1;
+    step();
+    ev_lock_loss = 0;
+    reg_expect(REG_CONTROL, 16'h0003);
+    reg_access(0, REG_TRAIN_TIMEOUT, 16'h0000, value);
+    reg_req_addr = REG_STATUS;
+    reg_req_write = 0;
+    step(3);
+    reg_req_addr = 0;
+    reg_write(REG_STATUS, 16'h0000);
+    reg_write(REG_STATUS, 16'hFFFF);
+    expect_lock_lost(1, "after other reads, an idle bus and STATUS writes");
+    expect_lock_lost(0, "read again after STATUS writes");
+    reg_write(REG_STATUS, 16'hFFFF);
+    expect_lock_lost(0, "STATUS written with lock_lost clear");
+
+    // the clearing read against a loss in the cycle before, the same cycle, and after
+    read_against_loss(-1, 2'd1, value);
+    check(value[11] === 1'b1, $sformatf("loss in the cycle before the read: STATUS %04h", value));
+    expect_lock_lost(0, "read after a loss in the cycle before the read");
+    read_against_loss(0, 2'd1, value);
+    check(value[11] === 1'b0, $sformatf("loss in the cycle of the read, flag clear before: STATUS %04h", value));
+    expect_lock_lost(1, "read after a loss in the cycle of the read");
+    expect_lock_lost(0, "second read after a loss in the cycle of the read");
+    read_against_loss(1, 2'd2, value);
+    check(value[11] === 1'b0, $sformatf("loss in the cycle after the read: STATUS %04h", value));
+    expect_lock_lost(1, "read after a loss in the cycle after the read");
+    ev_lock_loss = 1;
+    step();
+    ev_lock_loss = 0;
+    read_against_loss(0, 2'd2, value);
+    check(value[11] === 1'b1, $sformatf("loss in the cycle of the read, flag set before: STATUS %04h", value));
+    expect_lock_lost(1, "read after a loss in the cycle of a clearing read");
+    expect_lock_lost(0, "second read after a loss in the cycle of a clearing read");
+
+    // counters held: the flag is set and LOCK_LOSS does not move
+    reg_write(REG_LOCK_LOSS, 16'h0000);
+    reg_write(REG_CONTROL, 16'h000B);
+    for (int loss = 1; loss <= 2; loss++) begin
+      ev_lock_loss = 2'(loss);
+      step();
+      ev_lock_loss = 0;
+      step(2);
+      expect_lock_lost(1, $sformatf("after a loss step of %0d with the counters held", loss));
+      expect_lock_lost(0, "read again with the counters held");
+    end
+    reg_access(0, REG_LOCK_LOSS, 16'h0000, count);
+    check(count === 16'h0000, $sformatf("LOCK_LOSS %04h after losses with the counters held", count));
+    reg_write(REG_CONTROL, 16'h0003);
+    ev_lock_loss = 2;
+    step();
+    ev_lock_loss = 0;
+    step(2);
+    reg_access(0, REG_LOCK_LOSS, 16'h0000, count);
+    check(count === 16'h0002, $sformatf("LOCK_LOSS %04h after a step of 2 with the hold cleared", count));
+
+    // a reset clears it
+    rst = 1;
+    step(3);
+    rst = 0;
+    step(2);
+    expect_lock_lost(0, "after a reset with lock_lost set");
+    reg_expect(REG_LOCK_LOSS, 16'h0000);
+  endtask
+
   // ------------------------------------------------------------------
   // link_training
   logic            lt_port_enable = 1;
@@ -1032,6 +1155,7 @@
     rst = 0;
     step(2);
     test_port_regs();
+    test_lock_lost();
     test_link_training();
     test_tx_stripe();
     test_rx_bond();
