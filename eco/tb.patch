diff -ru a/tb/pcs_port_tb.sv b/tb/pcs_port_tb.sv
--- a/tb/pcs_port_tb.sv
+++ b/tb/pcs_port_tb.sv
@@ -65,6 +65,8 @@
   localparam logic [7:0] LOCK_LOSS = 8'h08;
   localparam logic [7:0] ERROR_BLOCKS = 8'h09;
   localparam logic [7:0] TRAIN_RESTARTS = 8'h0A;
+  localparam logic [15:0] ID_VALUE = 16'h7B05;
+  localparam int LOCK_LOST_BIT = 11;
 
   localparam int TX_CREDITS = 8;
   localparam int RESET_CYCLES = 16;
@@ -157,6 +159,14 @@
   int           reg_responses;
   logic [15:0]  reg_last_rdata;
 
+  // STATUS.lock_lost as the bench knows it: 0 or 1, or -1 when a loss may
+  // have come since the last read. While a loss can still come, a read
+  // leaves it unknown.
+  int           lock_lost_expect;
+  bit           losses_possible;
+  int           lock_lost_checks;
+  string        reg_context;
+
   // FEC and port enable history, by request cycle
   typedef struct {
     longint cycle;
@@ -226,6 +236,12 @@
   //--------------------------------------------------------------------------
   // Bookkeeping
   //--------------------------------------------------------------------------
+  // A loss may come from here on, until the link is up again on a whole line
+  function automatic void losses_ahead();
+    losses_possible = 1'b1;
+    lock_lost_expect = -1;
+  endfunction
+
   function automatic int injection_key(int lane, int seq);
     return lane * 65536 + seq;
   endfunction
@@ -679,6 +695,16 @@
         if (reg_pending[0].write && reg_rsp_rdata != 16'h0) begin
           fail($sformatf("write response carries data %h", reg_rsp_rdata));
         end
+        if (!reg_pending[0].write && reg_pending[0].addr == STATUS && !reg_pending[0].optional) begin
+          if (lock_lost_expect >= 0) begin
+            lock_lost_checks++;
+            if (reg_rsp_rdata[LOCK_LOST_BIT] != lock_lost_expect[0]) begin
+              fail($sformatf("STATUS read of cycle %0d (%s) reads %h, lock_lost expected %0d",
+                             reg_pending[0].cycle, reg_context, reg_rsp_rdata, lock_lost_expect));
+            end
+          end
+          lock_lost_expect = losses_possible ? -1 : 0;
+        end
         reg_last_rdata = reg_rsp_rdata;
         reg_responses++;
         void'(reg_pending.pop_front());
@@ -828,6 +854,8 @@
     rx_check_on = 1'b0;
     tx_enable = 1'b0;
     clear_bench_state();
+    lock_lost_expect = 0;
+    losses_possible = 1'b0;
     step(length - 1);
     if (access) begin
       force_send = 1'b1;
@@ -842,7 +870,7 @@
       step(1);
       reg_req_valid = 1'b0;
       step(2);
-      if (reg_responses != answered && reg_last_rdata != 16'h7B04) begin
+      if (reg_responses != answered && reg_last_rdata != ID_VALUE) begin
         fail($sformatf("read of ID in the first cycle after reset answered %h", reg_last_rdata));
       end
       step(3);
@@ -884,7 +912,9 @@
 
   task automatic expect_reg(logic [7:0] addr, logic [15:0] value, logic [15:0] mask, string what);
     logic [15:0] rdata;
+    reg_context = what;
     reg_read(addr, rdata);
+    reg_context = "";
     if ((rdata & mask) != (value & mask)) begin
       fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, rdata, value, mask));
     end
@@ -899,6 +929,8 @@
     end
     if (!tp_link_active) begin
       fail($sformatf("%s: link not active after %0d cycles", what, limit));
+    end else if (!loop[0].broken && !loop[1].broken) begin
+      losses_possible = 1'b0;
     end
   endtask
 
@@ -920,6 +952,11 @@
     end
     loop[0].delay_bits = 20 + 20 * lane0_cycles + ((phase - tx_phase + 8) % 4);
     loop[1].delay_bits = 20 + 20 * lane1_cycles + ((phase - tx_phase + 8) % 4);
+
+    // Past 64 blocks after the reset a lane may have locked at the old delay
+    if (cycle - reset_rise > 200) begin
+      losses_ahead();
+    end
   endtask
 
   // Reset, bring the link up and start checked traffic
@@ -1313,6 +1350,7 @@
   task automatic disable_port(logic [15:0] control);
     rx_check_on = 1'b0;
     tx_stable = 1'b0;
+    losses_ahead();
     reg_write(CONTROL, control);
   endtask
 
@@ -1345,7 +1383,7 @@
         end
         check_counters($sformatf("marker errors, skew %0d, FEC %0d", skews[s], fec), lock_loss);
       end
-      expect_reg(STATUS, 16'h019F, 16'h01FF, "markers: lanes still locked and aligned");
+      expect_reg(STATUS, 16'h019F, 16'hF1FF, "markers: lanes still locked and aligned");
       consecutive_markers(lock_loss);
     end
     drain("markers");
@@ -1369,6 +1407,7 @@
     reg_write(TRAIN_TIMEOUT, 16'h0040);
     rx_check_on = 1'b0;
     tx_stable = 1'b0;
+    losses_ahead();
     seq = next_free_seq(2);
     for (int k = 0; k < 4; k++) begin
       void'(inject(1, (seq + k) % 65536, positions, values));
@@ -1376,6 +1415,9 @@
     wait_link_drop(800, "four consecutive marker mismatches");
     wait_link(8000, "relock after four marker mismatches");
     expect_reg(LOCK_LOSS, lock_loss + 16'd1, 16'hFFFF, "LOCK_LOSS after four consecutive marker mismatches");
+    lock_lost_expect = 1;
+    expect_reg(STATUS, 16'h019F, 16'hF1FF, "STATUS after four consecutive marker mismatches");
+    expect_reg(STATUS, 16'h019F, 16'hF1FF, "STATUS read again after four consecutive marker mismatches");
     expect_reg(MARKER_MISMATCH, 16'(exp_marker_mismatch + 4), 16'hFFFF,
                "MARKER_MISMATCH after four consecutive marker mismatches");
   endtask
@@ -1411,7 +1453,7 @@
         void'(inject(1 - k % 2, next_free_seq(2), positions, values));
       end
       wait_pairs(3);
-      expect_reg(STATUS, {5'h0, 1'b0, fec, 9'h19F}, 16'h03FF, "FEC toggle: STATUS");
+      expect_reg(STATUS, {5'h0, 1'b0, fec, 9'h19F}, 16'hF3FF, "FEC toggle: STATUS");
     end
     reg_write(CONTROL, 16'h0003);
     wait_pairs(4);
@@ -1465,14 +1507,16 @@
     step(3);
 
     // values after reset
-    expect_reg(ID, 16'h7B04, 16'hFFFF, "ID");
+    expect_reg(ID, ID_VALUE, 16'hFFFF, "ID");
     expect_reg(CONTROL, 16'h0003, 16'hFFFF, "CONTROL after reset");
     expect_reg(TRAIN_TIMEOUT, 16'h0040, 16'hFFFF, "TRAIN_TIMEOUT after reset");
     for (int a = 4; a <= 8; a++) begin
       expect_reg(8'(a), 16'h0000, 16'hFFFF, "counter after reset");
     end
     expect_reg(TRAIN_RESTARTS, 16'h0000, 16'hFFFF, "TRAIN_RESTARTS after reset");
-    expect_reg(STATUS, 16'h0000, 16'hF800, "STATUS unused bits");
+    expect_reg(STATUS, 16'h0000, 16'hF000, "STATUS unused bits");
+    reg_write(STATUS, 16'hFFFF);
+    expect_reg(STATUS, 16'h0000, 16'hF000, "STATUS unused bits after a write of FFFF");
 
     // unmapped and read-only addresses
     for (int k = 0; k < 12; k++) begin
@@ -1482,7 +1526,7 @@
       expect_reg(addr, 16'h0000, 16'hFFFF, "unmapped address");
     end
     reg_write(ID, 16'h1234);
-    expect_reg(ID, 16'h7B04, 16'hFFFF, "ID after a write");
+    expect_reg(ID, ID_VALUE, 16'hFFFF, "ID after a write");
 
     // read and write registers, counters set by a write
     reg_write(TRAIN_TIMEOUT, 16'h1234);
@@ -1504,7 +1548,7 @@
     // link up, then the port disabled
     set_delays(0, 0, 0);
     wait_link(8000, "registers");
-    expect_reg(STATUS, 16'h079F, 16'h07FF, "STATUS with the link active");
+    expect_reg(STATUS, 16'h079F, 16'hF7FF, "STATUS with the link active");
     disable_port(16'h0000);
     step(400);
     if (tp_link_active) begin
@@ -1512,7 +1556,7 @@
     end
     expect_reg(CONTROL, 16'h0000, 16'hFFFF, "CONTROL with the port disabled");
     expect_reg(STATUS, 16'h0020, 16'h01E0, "STATUS with the port disabled");
-    expect_reg(ID, 16'h7B04, 16'hFFFF, "ID with the port disabled");
+    expect_reg(ID, ID_VALUE, 16'hFFFF, "ID with the port disabled");
     reg_write(TRAIN_RESTARTS, 16'h0077);
     expect_reg(TRAIN_RESTARTS, 16'h0077, 16'hFFFF, "TRAIN_RESTARTS written with the port disabled");
     reg_write(TRAIN_RESTARTS, 16'h0000);
@@ -1536,7 +1580,7 @@
     if (restarts < 9 || restarts > 12) begin
       fail($sformatf("%0d training restarts in about 2600 cycles at a 256-cycle timeout", restarts));
     end
-    expect_reg(ID, 16'h7B04, 16'hFFFF, "ID with a lane that never locks");
+    expect_reg(ID, ID_VALUE, 16'hFFFF, "ID with a lane that never locks");
     reg_write(ERROR_BLOCKS, 16'hFFFE);
     expect_reg(ERROR_BLOCKS, 16'hFFFE, 16'hFFFF, "ERROR_BLOCKS written with a lane that never locks");
 
@@ -1545,8 +1589,9 @@
     loop[1].broken = 1'b0;
     wait_link(8000, "registers, lane 1 restored");
     expect_reg(ERROR_BLOCKS, 16'hFFFF, 16'hFFFF, "ERROR_BLOCKS stops at 0xFFFF");
-    expect_reg(STATUS, 16'h079F, 16'h07FF, "STATUS after the lane came back");
+    expect_reg(STATUS, 16'h079F, 16'hF7FF, "STATUS after the lane came back");
     reg_write(LOCK_LOSS, 16'hFFFE);
+    losses_ahead();
     loop[0].broken = 1'b1;
     loop[1].broken = 1'b1;
     step(400);
@@ -1554,7 +1599,11 @@
     loop[1].broken = 1'b0;
     expect_reg(LOCK_LOSS, 16'hFFFF, 16'hFFFF, "LOCK_LOSS stops at 0xFFFF after two losses");
     wait_link(8000, "registers, both lanes restored");
-    expect_reg(STATUS, 16'h079F, 16'h07FF, "STATUS after both lanes came back");
+
+    // no STATUS read since the losses
+    lock_lost_expect = 1;
+    expect_reg(STATUS, 16'h079F, 16'hF7FF, "STATUS after both lanes came back");
+    expect_reg(STATUS, 16'h079F, 16'hF7FF, "STATUS read again after both lanes came back");
 
     // restart of training from an active link
     disable_port(16'h0007);
@@ -1614,7 +1663,7 @@
         fail($sformatf("bench error: no FEC training block of lane %0d was turned into data", lane));
       end
       $display("lane %0d: %0d FEC training blocks turned into data blocks", lane, fec_training_turned);
-      expect_reg(STATUS, 16'h019F, 16'h07FF, "FEC exchange ended by a data block");
+      expect_reg(STATUS, 16'h019F, 16'hF7FF, "FEC exchange ended by a data block");
     end
   endtask
 
@@ -1664,7 +1713,7 @@
       if (wait_cycles == 3 && reg_responses != answered) begin
         fail("read of ID 3 cycles after the reset pin rose was answered, so the reset was released too early");
       end
-      if (wait_cycles == 4 && (reg_responses != answered + 1 || reg_last_rdata != 16'h7B04)) begin
+      if (wait_cycles == 4 && (reg_responses != answered + 1 || reg_last_rdata != ID_VALUE)) begin
         fail("read of ID 4 cycles after the reset pin rose was not answered with the ID");
       end
     end
@@ -1712,6 +1761,7 @@
     rx_check_on = 1'b0;
     tx_stable = 1'b0;
     tx_enable = 1'b0;
+    losses_ahead();
     loop[1].broken = 1'b1;
     status = 16'h0002;
     reads = 0;
@@ -1771,6 +1821,11 @@
     void'(inject(1, (seq + 5) % 65536, positions, values));
     wait_pairs(10);
     check_counters("after lane 1 relocked", lock_loss);
+
+    // The first read may still report the loss, since the polling read that
+    // saw block lock fall could come before it. The second must not.
+    expect_reg(STATUS, 16'h079F, 16'hF7FF, "STATUS after lane 1 relocked");
+    expect_reg(STATUS, 16'h079F, 16'hF7FF, "STATUS read again after lane 1 relocked");
     drain("lane outage");
   endtask
 
@@ -1849,6 +1904,7 @@
     tx_stable = 1'b0;
     tx_enable = 1'b0;
     reg_write(TRAIN_TIMEOUT, 16'h0001);
+    losses_ahead();
     loop[1].broken = 1'b1;
     step(800);
     reg_write(TRAIN_TIMEOUT, 16'h0040);
@@ -2131,6 +2187,222 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // Lock loss flag (STATUS bit 11)
+  //--------------------------------------------------------------------------
+  localparam int LOSS_BLOCK = 0;
+  localparam int LOSS_CODEWORD = 1;
+
+  // STATUS of a trained link with FEC on, lock_lost aside
+  localparam logic [15:0] STATUS_ACTIVE = 16'h079F;
+
+  // Cycle at the receive pins of the last bit of codeword `seq` of `lane`
+  function automatic longint codeword_end_cycle(int lane, int seq);
+    lane_monitor mon;
+    longint last;
+    mon = tx_monitor.lanes[lane];
+    last = mon.next_end + longint'((seq - mon.next_seq + 65536) % 65536) * CODEWORD_BITS;
+    return rx_cycle_of(last, lane);
+  endfunction
+
+  // Sync header bit 0 inverted in blocks 1 to 23 of codewords `seq` and
+  // `seq` + 1: 46 invalid headers in 47 blocks, so that 16 of them fall in
+  // one window of 64 blocks wherever the window starts
+  task automatic break_block_lock(int lane, int seq);
+    int positions[$];
+    int values[$];
+    for (int j = 0; j < 23; j++) begin
+      positions.push_back(66 * j / 8);
+      values.push_back(1 << ((66 * j) % 8));
+    end
+    void'(inject(lane, seq, positions, values));
+    void'(inject(lane, (seq + 1) % 65536, positions, values));
+  endtask
+
+  // Four consecutive FEC blocks from codeword `seq` on that disagree with
+  // the prediction, on every lane of `lanes`
+  task automatic break_codeword_lock(bit [1:0] lanes, int seq);
+    int positions[$];
+    int values[$];
+    positions.push_back(192);
+    values.push_back(8'h01);
+    for (int k = 0; k < 4; k++) begin
+      for (int lane = 0; lane < 2; lane++) begin
+        if (lanes[lane]) begin
+          void'(inject(lane, (seq + k) % 65536, positions, values));
+        end
+      end
+    end
+  endtask
+
+  // One loss made from the line, then the link trained again
+  task automatic make_loss(int kind, bit [1:0] lanes, string what);
+    int seq;
+    losses_ahead();
+    seq = next_free_seq(2);
+    if (kind == LOSS_BLOCK) begin
+      for (int lane = 0; lane < 2; lane++) begin
+        if (lanes[lane]) begin
+          break_block_lock(lane, seq);
+        end
+      end
+    end else begin
+      break_codeword_lock(lanes, seq);
+    end
+    wait_link_drop(1200, what);
+    wait_link(8000, what);
+    step(100);
+  endtask
+
+  // A loss and its count, then the two reads: the first reports and clears it
+  task automatic loss_seen(int kind, bit [1:0] lanes, int counted, string what);
+    logic [15:0] lock_losses;
+    reg_read(LOCK_LOSS, lock_losses);
+    make_loss(kind, lanes, what);
+    expect_reg(LOCK_LOSS, lock_losses + 16'(counted), 16'hFFFF, {what, ": LOCK_LOSS"});
+    lock_lost_expect = 1;
+    expect_reg(STATUS, STATUS_ACTIVE | 16'h0800, 16'hFFFF, {what, ": STATUS"});
+    expect_reg(STATUS, STATUS_ACTIVE, 16'hFFFF, {what, ": STATUS read again"});
+  endtask
+
+  // The clearing read against a loss of codeword lock on lane 0. The loss
+  // reaches the register block a fixed number of cycles after the last bit
+  // of the fourth disagreeing codeword is at the pins, a number the bench
+  // can't see, so the read request moves one cycle a run until the read
+  // reports the loss. The codewords keep the same place in the PHY words
+  // (every fifth one), so every run has the loss at the same offset. The
+  // next read comes once the link has fallen, and in every run exactly one
+  // of the two returns 1.
+  localparam int SWEEP_FIRST = -8;
+  localparam int SWEEP_RUNS = 48;
+
+  task automatic read_boundary();
+    bit flipped;
+    int flip;
+    int runs;
+    int offset;
+    offset = SWEEP_FIRST;
+    flipped = 1'b0;
+    flip = 0;
+    runs = 0;
+
+    // up to the flip and one run past it
+    while (runs < SWEEP_RUNS && (!flipped || offset <= flip + 1)) begin
+      int seq;
+      longint target;
+      logic [15:0] first;
+      logic [15:0] second;
+      string where;
+
+      // bit clear, then the loss set up on the line
+      reg_read(STATUS, first);
+      expect_reg(STATUS, STATUS_ACTIVE, 16'hFFFF, "STATUS before a boundary run");
+      losses_ahead();
+      seq = next_free_seq(3);
+      seq = (seq + (5 - seq % 5) % 5) % 65536;
+      break_codeword_lock(2'b01, seq);
+      target = codeword_end_cycle(0, (seq + 3) % 65536) + offset;
+      if (target <= cycle + 1) begin
+        fail($sformatf("bench error: boundary run at offset %0d comes too late for its read", offset));
+        return;
+      end
+
+      // the clearing read in cycle `target` at the pins, the next once the
+      // link has fallen, so surely after the loss
+      while (cycle < target) begin
+        step(1);
+      end
+      reg_read(STATUS, first);
+      where = $sformatf("read %0d cycles after the last bit of the fourth codeword", offset);
+      wait_link_drop(1200, where);
+      reg_read(STATUS, second);
+      if (first[LOCK_LOST_BIT] == second[LOCK_LOST_BIT]) begin
+        fail($sformatf("loss against a %s: STATUS reads %h then %h, exactly one must report the loss", where, first,
+                       second));
+      end
+      if (first[LOCK_LOST_BIT] && !flipped) begin
+        if (runs == 0) begin
+          fail($sformatf("bench error: the first boundary run (%s) already comes after the loss", where));
+        end
+        flipped = 1'b1;
+        flip = offset;
+        $display("lock_lost boundary: the clearing read reports the loss from %0d cycles after the last bit of the fourth codeword",
+                 offset);
+      end else if (!first[LOCK_LOST_BIT] && flipped) begin
+        fail($sformatf("loss against a %s: not reported by the first read, though an earlier read was", where));
+      end
+      wait_link(8000, where);
+      step(100);
+      offset++;
+      runs++;
+    end
+    if (!flipped) begin
+      fail($sformatf("no flip of the clearing read's outcome over offsets %0d to %0d", SWEEP_FIRST, offset - 1));
+    end
+  endtask
+
+  task automatic test_lock_lost();
+    logic [15:0] lock_losses;
+    int checks;
+    pulse_reset(RESET_CYCLES, 1'b0);
+    set_delays(0, 0, 1);
+    wait_link(8000, "lock lost");
+    step(300);
+
+    // no loss
+    expect_reg(ID, ID_VALUE, 16'hFFFF, "ID");
+    for (int k = 0; k < 3; k++) begin
+      expect_reg(STATUS, STATUS_ACTIVE, 16'hF7FF, "STATUS with no loss");
+    end
+    reg_write(STATUS, 16'hFFFF);
+    expect_reg(STATUS, STATUS_ACTIVE, 16'hFFFF, "STATUS after a write of FFFF with no loss");
+    checks = lock_lost_checks;
+
+    // block lock, then codeword lock, lost on each lane
+    for (int lane = 0; lane < 2; lane++) begin
+      loss_seen(LOSS_BLOCK, 2'(1 << lane), 1, $sformatf("block lock lost on lane %0d", lane));
+      loss_seen(LOSS_CODEWORD, 2'(1 << lane), 1, $sformatf("codeword lock lost on lane %0d", lane));
+    end
+
+    // both lanes in one cycle: a step of two
+    loss_seen(LOSS_CODEWORD, 2'b11, 2, "codeword lock lost on both lanes at once");
+
+    // a loss during the hold sets the flag and is not counted
+    set_hold(1'b1);
+    loss_seen(LOSS_BLOCK, 2'b10, 0, "block lock lost on lane 1 with the counters held");
+    loss_seen(LOSS_CODEWORD, 2'b01, 0, "codeword lock lost on lane 0 with the counters held");
+    set_hold(1'b0);
+    expect_reg(CONTROL, 16'h0003, 16'hFFFF, "CONTROL with the hold cleared");
+
+    // a write to STATUS neither clears nor sets it
+    reg_read(LOCK_LOSS, lock_losses);
+    make_loss(LOSS_CODEWORD, 2'b10, "codeword lock lost on lane 1 before STATUS writes");
+    reg_write(STATUS, 16'h0000);
+    reg_write(STATUS, 16'hF7FF);
+    lock_lost_expect = 1;
+    expect_reg(STATUS, STATUS_ACTIVE | 16'h0800, 16'hFFFF, "STATUS written with lock_lost set");
+    reg_write(STATUS, 16'hFFFF);
+    expect_reg(STATUS, STATUS_ACTIVE, 16'hFFFF, "STATUS written with lock_lost clear");
+    expect_reg(LOCK_LOSS, lock_losses + 16'd1, 16'hFFFF, "LOCK_LOSS after STATUS writes");
+
+    read_boundary();
+
+    // a port reset clears it
+    make_loss(LOSS_BLOCK, 2'b01, "block lock lost on lane 0 before a reset");
+    pulse_reset(RESET_CYCLES, 1'b0);
+    expect_reg(STATUS, 16'h0000, 16'hF800, "STATUS after a port reset with lock_lost set");
+    expect_reg(LOCK_LOSS, 16'h0000, 16'hFFFF, "LOCK_LOSS after a port reset");
+    set_delays(0, 0, 1);
+    wait_link(8000, "lock lost, after the reset");
+    step(300);
+    expect_reg(STATUS, STATUS_ACTIVE, 16'hF7FF, "STATUS after the reset and the link trained");
+    expect_reg(ID, ID_VALUE, 16'hFFFF, "ID after a reset");
+
+    if (lock_lost_checks < checks + 20) begin
+      fail($sformatf("bench error: lock_lost checked in only %0d STATUS reads", lock_lost_checks - checks));
+    end
+  endtask
+
+  //--------------------------------------------------------------------------
   // Main
   //--------------------------------------------------------------------------
   initial begin
@@ -2179,6 +2451,10 @@
     fec_training_as_data = -1;
     reg_responses = 0;
     reg_last_rdata = 16'h0000;
+    lock_lost_expect = -1;
+    losses_possible = 1'b1;
+    lock_lost_checks = 0;
+    reg_context = "";
     rx_pairs_checked = 0;
     rx_bad_verdicts = 0;
     clear_bench_state();
@@ -2198,11 +2474,13 @@
       "lane_outage": test_lane_outage();
       "fec_training": test_fec_training();
       "counters_hold": test_counters_hold();
+      "lock_lost": test_lock_lost();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
     $display("cycles %0d, pairs checked %0d, bad verdicts %0d, errored blocks %0d, blocks on the line %0d",
              cycle, rx_pairs_checked, rx_bad_verdicts, rx_error_blocks, blocks_on_line);
+    $display("lock_lost checked in %0d STATUS reads", lock_lost_checks);
     if (measure_latency || latency_samples > 0) begin
       if (test_name != "latency") begin
         $display("worst latency in this run %0d cycles over %0d blocks", max_latency, latency_samples);
diff -ru a/tb/pcs_top_tb.sv b/tb/pcs_top_tb.sv
--- a/tb/pcs_top_tb.sv
+++ b/tb/pcs_top_tb.sv
@@ -96,12 +96,16 @@
   localparam logic [7:0] CONTROL = 8'h01;
   localparam logic [7:0] STATUS = 8'h02;
   localparam logic [7:0] TRAIN_TIMEOUT = 8'h03;
+  localparam logic [7:0] LOCK_LOSS = 8'h08;
   localparam logic [7:0] RX_HEC_ERRORS = 8'h10;
   localparam logic [7:0] RX_DROPPED = 8'h11;
   localparam logic [7:0] RX_OVERFLOW = 8'h12;
   localparam logic [7:0] TX_DISCARDED = 8'h13;
   localparam logic [7:0] RX_FRAMING_ERRORS = 8'h14;
 
+  localparam logic [15:0] ID_VALUE = 16'h7B05;
+  localparam int LOCK_LOST_BIT = 11;
+
   // Packet types
   localparam logic [3:0] PKT_LINK = 4'h1;
   localparam logic [3:0] PKT_READ = 4'h2;
@@ -1176,7 +1180,7 @@
   // Read with the value the bench knows
   task automatic cfg_read_known(int port, logic [7:0] addr);
     case (addr)
-      ID: cfg_read(port, addr, 1'b1, 16'h7B04);
+      ID: cfg_read(port, addr, 1'b1, ID_VALUE);
       CONTROL: cfg_read(port, addr, 1'b1, control_value[port]);
       TRAIN_TIMEOUT: cfg_read(port, addr, 1'b1, timeout_value[port]);
       default: cfg_read(port, addr, 1'b0, 16'h0000);
@@ -1202,6 +1206,23 @@
     end
   endtask
 
+  // Lane `port` mod 2 of every port in `ports` given random bits for 400
+  // cycles, which ends its block lock, then the links trained again
+  task automatic lose_lock(bit [PORTS-1:0] ports, string what);
+    for (int port = 0; port < PORTS; port++) begin
+      if (ports[port]) begin
+        loop[port][port % 2].broken = 1'b1;
+        disturb(port);
+        line_stable[port] = 1'b0;
+      end
+    end
+    pcs_step(400);
+    for (int port = 0; port < PORTS; port++) begin
+      loop[port][port % 2].broken = 1'b0;
+    end
+    wait_links(15000.0, what);
+  endtask
+
   function automatic int inject(int port, int lane, int seq, int positions[$], int values[$]);
     symbol_array_t pattern;
     longint start;
@@ -1674,6 +1695,7 @@
 
   task automatic test_config();
     logic [15:0] value;
+    logic [15:0] lock_losses[PORTS];
     bring_up("configuration");
     for (int port = 0; port < PORTS; port++) begin
       cfg_allowance[port] = 16.0 * pcs_period_ns;
@@ -1693,6 +1715,32 @@
     if ((value & 16'h01FF) != 16'h019F) begin
       fail($sformatf("STATUS of an active port reads %h", value));
     end
+
+    // lock_lost: clear with no loss, reported once after a loss on every port
+    for (int port = 0; port < PORTS; port++) begin
+      cfg_read_value(port, STATUS, value);
+      if (value[LOCK_LOST_BIT] !== 1'b0 || value[15:12] !== 4'h0) begin
+        fail($sformatf("port %0d: STATUS reads %h with no loss of lock", port, value));
+      end
+      cfg_read_value(port, LOCK_LOSS, lock_losses[port]);
+    end
+    lose_lock('1, "configuration, after a loss of lock on every port");
+    for (int port = 0; port < PORTS; port++) begin
+      cfg_read_value(port, STATUS, value);
+      if (value[LOCK_LOST_BIT] !== 1'b1 || (value & 16'h01FF) != 16'h019F) begin
+        fail($sformatf("port %0d: STATUS reads %h after a loss of lock on lane %0d", port, value, port % 2));
+      end
+    end
+    for (int port = 0; port < PORTS; port++) begin
+      cfg_read_value(port, STATUS, value);
+      if (value[LOCK_LOST_BIT] !== 1'b0) begin
+        fail($sformatf("port %0d: STATUS reads %h on the read after the one that reported the loss", port, value));
+      end
+      cfg_read_value(port, LOCK_LOSS, value);
+      if (value == lock_losses[port]) begin
+        fail($sformatf("port %0d: LOCK_LOSS did not count the loss that STATUS reported", port));
+      end
+    end
     cfg_write(1, TRAIN_TIMEOUT, 16'h0123);
     cfg_read_known(1, TRAIN_TIMEOUT);
     cfg_write(1, RX_HEC_ERRORS, 16'h0456);
@@ -1826,11 +1874,72 @@
     end
   endtask
 
+  // A read of STATUS answered with lock_lost set and held in the receive
+  // buffer by the fabric. Taken, it reports the loss. Dropped by a fabric
+  // reset, the report is gone: STATUS reads 0 and LOCK_LOSS keeps the count.
+  task automatic held_status_read(int port, bit reset, output packet_rec pkt);
+    realtime start;
+    rx_ready_rate[port] = 0;
+    pkt = new_config(port, 1'b0, STATUS, 16'h0000);
+    pkt.check_bound = 1'b0;
+    cfg_queue[port].push_back(pkt);
+    start = $realtime;
+    while (!pkt.complete && $realtime - start < 2000.0) begin
+      fab_step(1);
+    end
+    wait_ns(1500.0);
+    if (!pkt.complete || pkt.answered) begin
+      fail($sformatf("port %0d: read of STATUS not held in the receive buffer (sent %0d, answered %0d)", port,
+                     pkt.complete, pkt.answered));
+    end
+    if (reset) begin
+      fab_reset_pulse(FAB_RESET_CYCLES);
+    end
+    rx_ready_rate[port] = 100;
+    wait_ns(2000.0);
+  endtask
+
+  task automatic dropped_report(int port);
+    packet_rec pkt;
+    logic [15:0] value;
+    logic [15:0] lock_losses;
+
+    // taken after the wait, the response reports the loss
+    cfg_read_value(port, STATUS, value);
+    lose_lock(PORTS'(1) << port, "before a held read of STATUS");
+    held_status_read(port, 1'b0, pkt);
+    if (!pkt.answered || pkt.response_data[LOCK_LOST_BIT] !== 1'b1) begin
+      fail($sformatf("port %0d: held read of STATUS after a loss answered %0d with %h", port, pkt.answered,
+                     pkt.response_data));
+    end
+
+    // dropped by a fabric reset
+    cfg_read_value(port, LOCK_LOSS, lock_losses);
+    lose_lock(PORTS'(1) << port, "before a read of STATUS dropped by a fabric reset");
+    held_status_read(port, 1'b1, pkt);
+    if (pkt.answered) begin
+      fail($sformatf("port %0d: response held in the receive buffer delivered after a fabric reset", port));
+    end
+    wait_links(15000.0, "after a fabric reset with a response held");
+    cfg_read_value(port, STATUS, value);
+    if (value[LOCK_LOST_BIT] !== 1'b0 || (value & 16'h01FF) != 16'h019F) begin
+      fail($sformatf("port %0d: STATUS reads %h after a fabric reset dropped the response that reported the loss",
+                     port, value));
+    end
+    cfg_read_value(port, LOCK_LOSS, value);
+    if (value == lock_losses) begin
+      fail($sformatf("port %0d: LOCK_LOSS reads %0d after a loss, as before it", port, value));
+    end
+  endtask
+
   task automatic test_resets(bit pcs_side, bit fab_side, bit random_first);
     if (random_first) begin
       random_start();
     end
     bring_up("resets");
+    if (fab_side && !pcs_side) begin
+      dropped_report(2);
+    end
     for (int port = 0; port < PORTS; port++) begin
       cfg_allowance[port] = 260.0 * pcs_period_ns;
       rx_ready_rate[port] = 90;
@@ -2290,7 +2399,7 @@
             realtime start;
             pkt = new_config(port, 1'b0, ID, 16'h0000);
             pkt.check_data = 1'b1;
-            pkt.expect_data = 16'h7B04;
+            pkt.expect_data = ID_VALUE;
             cfg_queue[port].push_back(pkt);
             start = $realtime;
             while (!pkt.answered && $realtime - start < 2000.0) begin
diff -ru a/tb/reset_x_port_tb.sv b/tb/reset_x_port_tb.sv
--- a/tb/reset_x_port_tb.sv
+++ b/tb/reset_x_port_tb.sv
@@ -173,6 +173,18 @@
     end
   endtask
 
+  // STATUS bit 11 (lock_lost) known and clear. An unknown bit is already
+  // counted on reg_rsp_rdata.
+  task automatic expect_lock_lost_clear(string what);
+    logic [15:0] rdata;
+    access(1'b0, REG_STATUS, 16'h0000, rdata);
+    if (rdata[11] === 1'bx) begin
+      $display("%s: STATUS reads %h, lock_lost unknown", what, rdata);
+    end else if (rdata[11] !== 1'b0) begin
+      error($sformatf("%s: STATUS reads %h, lock_lost set", what, rdata));
+    end
+  endtask
+
   task automatic write_control(logic [15:0] value);
     logic [15:0] rdata;
     access(1'b1, REG_CONTROL, value, rdata);
@@ -232,6 +244,7 @@
     $display("reset released at %0.3f ns after %0d cycles, CONTROL at its reset value", $realtime, reset_cycles);
     step(run_cycles / 3);
     expect_register(REG_CONTROL, 16'hFFFF, 16'h0003, "CONTROL after reset");
+    expect_lock_lost_clear("after reset");
     wait_link("with FEC on");
     step(run_cycles);
     expect_register(REG_STATUS, 16'h0300, loopback ? 16'h0300 : 16'h0000, "STATUS with FEC on");
@@ -246,6 +259,7 @@
     pulse_reset(reset_cycles);
     step(run_cycles / 3);
     expect_register(REG_CONTROL, 16'hFFFF, 16'h0003, "CONTROL after the second reset");
+    expect_lock_lost_clear("after the second reset");
     write_control(16'h0000);
     step(run_cycles);
 
diff -ru a/tb/reset_x_top_tb.sv b/tb/reset_x_top_tb.sv
--- a/tb/reset_x_top_tb.sv
+++ b/tb/reset_x_top_tb.sv
@@ -316,6 +316,20 @@
     end
   endtask
 
+  // STATUS bit 11 (lock_lost) known and clear on every port. An unknown bit
+  // is already counted on fabN_rx_data.
+  task automatic expect_lock_lost_clear(string what);
+    logic [15:0] rdata;
+    for (int port = 0; port < PORTS; port++) begin
+      read_register(port, REG_STATUS, rdata);
+      if (rdata[11] === 1'bx) begin
+        $display("%s: port %0d STATUS reads %h, lock_lost unknown", what, port, rdata);
+      end else if (rdata[11] !== 1'b0) begin
+        error($sformatf("%s: port %0d STATUS reads %h, lock_lost set", what, port, rdata));
+      end
+    end
+  endtask
+
   // STATUS bit 8 is the link state
   task automatic wait_links(string what);
     logic [15:0] rdata;
@@ -393,6 +407,7 @@
              pcs_reset_cycles);
     pcs_step(run_cycles / 3);
     expect_control(16'h0003, "after reset");
+    expect_lock_lost_clear("after reset");
     wait_links("with FEC on");
     pcs_step(run_cycles);
     expect_status(16'h0300, loopback ? 16'h0300 : 16'h0000, "with FEC on");
@@ -407,6 +422,7 @@
     reset_pins(pcs_reset_cycles, fab_reset_cycles);
     pcs_step(run_cycles / 3);
     expect_control(16'h0003, "after the second reset");
+    expect_lock_lost_clear("after the second reset");
     write_control(16'h0000);
     pcs_step(run_cycles);
 
