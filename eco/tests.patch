--- a/tests/model/test_framing.py
+++ b/tests/model/test_framing.py
@@ -165,7 +165,7 @@
 
     def test_reads(self):
         path = framing.TxPath()
-        cases = [(0x00, 0x7B03, 0), (0x01, 0x0003, 0), (0x03, 0x0040, 0), (0x0B, 0, 0),
+        cases = [(0x00, 0x7B04, 0), (0x01, 0x0003, 0), (0x03, 0x0040, 0), (0x0B, 0, 0),
                  (0x15, 0, 0), (0x1F, 0, 0), (0x20, 0, 1), (0xFF, 0, 1)]
         for tag, (address, data, error) in enumerate(cases):
             response = self.request(path, framing.PKT_CFG_READ, address, tag=tag)
@@ -184,7 +184,38 @@
         self.assertEqual(path.responses, [])
         reads = [framing.Header.parse(self.request(path, framing.PKT_CFG_READ, a)).data
                  for a in (0x03, 0x00, 0x01, 0x12, 0x20)]
-        self.assertEqual(reads, [0x1234, 0x7B03, 0x0003, 0x0009, 0])
+        self.assertEqual(reads, [0x1234, 0x7B04, 0x0003, 0x0009, 0])
+
+    def test_counters_hold(self):
+        registers = framing.Registers()
+        path = framing.TxPath(registers)
+
+        def read(address):
+            return framing.Header.parse(self.request(path, framing.PKT_CFG_READ, address)).data
+
+        self.request(path, framing.PKT_CFG_WRITE, 0x01, 0x000B)
+        self.assertEqual(read(0x01), 0x000B)
+        for name in list(framing.PORT_COUNTERS.values()) + list(framing.TOP_COUNTERS.values()):
+            registers.count(name, 2)
+        self.assertEqual([read(a) for a in framing.PORT_COUNTERS], [0] * 7)
+        self.assertEqual([read(a) for a in framing.TOP_COUNTERS], [2] * 5)
+
+        # a write still sets a held counter, and the hold survives a change of the enables
+        self.request(path, framing.PKT_CFG_WRITE, 0x05, 0x0100)
+        registers.count("cw_uncorrectable")
+        self.assertEqual(read(0x05), 0x0100)
+        self.request(path, framing.PKT_CFG_WRITE, 0x01, 0x0008)
+        self.assertEqual(read(0x01), 0x0008)
+        registers.count("cw_uncorrectable")
+        self.assertEqual(read(0x05), 0x0100)
+
+        # cleared, counting resumes and still stops at 0xFFFF
+        self.request(path, framing.PKT_CFG_WRITE, 0x01, 0x0003)
+        registers.count("cw_uncorrectable")
+        self.assertEqual(read(0x05), 0x0101)
+        self.request(path, framing.PKT_CFG_WRITE, 0x09, 0xFFFE)
+        registers.count("error_blocks", 3)
+        self.assertEqual(read(0x09), 0xFFFF)
 
     def test_link_packets_discarded_while_inactive(self):
         path = framing.TxPath()
@@ -200,4 +231,4 @@
         header = framing.make_header(framing.PKT_CFG_READ, 2, 0x00, 0, 0x77) ^ 0x01
         path.packet([header, 1, 2], link_active=True)
         self.assertEqual(path.line_blocks, [])
-        self.assertEqual(framing.Header.parse(path.responses[0]).data, 0x7B03)
+        self.assertEqual(framing.Header.parse(path.responses[0]).data, 0x7B04)
--- a/tests/unit/port_loopback_tb.sv
+++ b/tests/unit/port_loopback_tb.sv
@@ -295,7 +295,7 @@
 
     // first access after reset
     reg_read(REG_ID, value);
-    check(value == 16'h7B03, $sformatf("ID read %04h", value));
+    check(value == 16'h7B04, $sformatf("ID read %04h", value));
     reg_read(REG_CONTROL, value);
     check(value == 16'h0003, $sformatf("CONTROL read %04h", value));
     check(scan_out == 8'h00, "scan_out tied low");
--- a/tests/unit/port_restart_tb.sv
+++ b/tests/unit/port_restart_tb.sv
@@ -1220,7 +1220,7 @@
   // internal reset ends
   task automatic expect_reset_state(input string what);
     logic [15:0] status;
-    expect_reg(REG_ID, 16'h7B03, what);
+    expect_reg(REG_ID, 16'h7B04, what);
     expect_reg(REG_CONTROL, 16'h0003, what);
     reg_read(REG_STATUS, status);
     check(status == 16'h0020, $sformatf("%s: STATUS %04h, expected training in lock and nothing else", what, status));
--- a/tests/unit/port_units_tb.sv
+++ b/tests/unit/port_units_tb.sv
@@ -113,10 +113,36 @@
     reg_access(1, address, wdata, value);
   endtask
 
+  // One event on every counter input, from this cycle on or off
+  task automatic hold_events(input bit on);
+    ev_cw_corrected = 2'(on);
+    ev_cw_uncorrectable = 2'(on);
+    ev_symbols = 3'(on);
+    ev_marker = 2'(on);
+    ev_lock_loss = 2'(on);
+    ev_error_block = on;
+    ev_train_restart = on;
+  endtask
+
+  // A CONTROL write whose request cycle carries an event on every input,
+  // followed by events in the next cycle
+  task automatic hold_request(input logic [15:0] control);
+    hold_events(1);
+    reg_req_valid = 1;
+    reg_req_write = 1;
+    reg_req_addr = REG_CONTROL;
+    reg_req_wdata = control;
+    step();
+    reg_req_valid = 0;
+    reg_req_write = 0;
+    step();
+    hold_events(0);
+  endtask
+
   task automatic test_port_regs();
     logic [15:0] value;
     $display("port_regs");
-    reg_expect(REG_ID, 16'h7B03);
+    reg_expect(REG_ID, 16'h7B04);
     reg_expect(REG_CONTROL, 16'h0003);
     reg_expect(REG_STATUS, 16'h0000);
     reg_expect(REG_TRAIN_TIMEOUT, 16'h0040);
@@ -146,7 +172,7 @@
     check(reg_train_timeout === 16'h1234, "timeout output");
     reg_write(REG_TRAIN_TIMEOUT, 16'h0040);
     reg_write(REG_ID, 16'hFFFF);
-    reg_expect(REG_ID, 16'h7B03);
+    reg_expect(REG_ID, 16'h7B04);
     reg_write(8'h0C, 16'hFFFF);
     reg_expect(8'h0C, 16'h0000);
 
@@ -218,13 +244,62 @@
     reg_write(REG_CW_CORRECTED, 16'h0000);
     reg_expect(REG_CW_CORRECTED, 16'h0000);
 
+    // Counter hold. A CONTROL write takes effect at the end of its request
+    // cycle, so events at the inputs in that cycle still count and those of
+    // the next cycle are dropped, on all seven counters alike.
+    for (int address = REG_CW_CORRECTED; address <= REG_TRAIN_RESTARTS; address++) begin
+      reg_write(8'(address), 16'h0000);
+    end
+    hold_request(16'h000B);
+    step(4);
+    hold_events(0);
+    step(2);
+    for (int address = REG_CW_CORRECTED; address <= REG_TRAIN_RESTARTS; address++) begin
+      reg_expect(8'(address), 16'h0001);
+    end
+    reg_expect(REG_CONTROL, 16'h000B);
+    check(reg_port_enable && reg_fec_enable, "enables kept with the hold set");
+
+    // a write sets a held counter, and an event beside it is not added
+    hold_events(1);
+    reg_write(REG_ERROR_BLOCKS, 16'h0100);
+    step(3);
+    hold_events(0);
+    step(2);
+    reg_expect(REG_ERROR_BLOCKS, 16'h0100);
+    reg_expect(REG_CW_CORRECTED, 16'h0001);
+
+    // cleared: events in the request cycle are dropped, the next ones count
+    hold_request(16'h0003);
+    hold_events(0);
+    step(2);
+    reg_expect(REG_CONTROL, 16'h0003);
+    reg_expect(REG_CW_CORRECTED, 16'h0002);
+    reg_expect(REG_CW_UNCORRECTABLE, 16'h0002);
+    reg_expect(REG_SYMBOLS_CORRECTED, 16'h0002);
+    reg_expect(REG_MARKER_MISMATCH, 16'h0002);
+    reg_expect(REG_LOCK_LOSS, 16'h0002);
+    reg_expect(REG_ERROR_BLOCKS, 16'h0101);
+    reg_expect(REG_TRAIN_RESTARTS, 16'h0002);
+
+    // a reset clears the hold
+    reg_write(REG_CONTROL, 16'h000B);
+    rst = 1;
+    step(5);
+    rst = 0;
+    step(2);
+    reg_expect(REG_CONTROL, 16'h0003);
+    for (int address = REG_CW_CORRECTED; address <= REG_TRAIN_RESTARTS; address++) begin
+      reg_write(8'(address), 16'h0000);
+    end
+
     // back-to-back requests, one outstanding at a time
     reg_req_valid = 1;
     reg_req_write = 0;
     reg_req_addr = REG_ID;
     step();
     reg_req_addr = REG_TRAIN_TIMEOUT;
-    check(reg_rsp_valid && reg_rsp_rdata == 16'h7B03, "first of back-to-back reads");
+    check(reg_rsp_valid && reg_rsp_rdata == 16'h7B04, "first of back-to-back reads");
     step();
     reg_req_valid = 0;
     check(reg_rsp_valid && reg_rsp_rdata == 16'h0040, "second of back-to-back reads");
