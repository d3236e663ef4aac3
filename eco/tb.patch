--- a/tb/pcs_port_tb.sv
+++ b/tb/pcs_port_tb.sv
@@ -197,6 +197,7 @@
   int           word_seq[logic [63:0]];
   injection_rec injections[int];
   longint       rx_error_blocks;
+  longint       rx_error_cycles[$];
   longint       rx_pairs_checked;
   longint       rx_bad_verdicts;
   int           max_latency;
@@ -659,7 +660,10 @@
       request.wdata = reg_req_wdata;
       request.optional = !started || reset_low || (c <= reset_rise + 4);
       reg_pending.push_back(request);
-      if (reg_req_write && reg_req_addr == CONTROL) begin
+      // A CONTROL write that keeps FEC as it is, such as one for the counter
+      // hold, leaves the pairs around it certain
+      if (reg_req_write && reg_req_addr == CONTROL
+          && reg_req_wdata[1] != ((fec_history.size() > 0) ? fec_history[fec_history.size() - 1].fec : 1'b1)) begin
         fec_change_t change;
         change.cycle = c;
         change.fec = reg_req_wdata[1];
@@ -706,6 +710,7 @@
       end
       if (tp_rx_kind == 3) begin
         rx_error_blocks++;
+        rx_error_cycles.push_back(c);
       end
       rx_group.push_back(blk);
     end
@@ -799,6 +804,7 @@
     word_seq.delete();
     injections.delete();
     rx_error_blocks = 0;
+    rx_error_cycles.delete();
     exp_cw_corrected = 0;
     exp_cw_uncorrectable = 0;
     exp_symbols_corrected = 0;
@@ -836,7 +842,7 @@
       step(1);
       reg_req_valid = 1'b0;
       step(2);
-      if (reg_responses != answered && reg_last_rdata != 16'h7B03) begin
+      if (reg_responses != answered && reg_last_rdata != 16'h7B04) begin
         fail($sformatf("read of ID in the first cycle after reset answered %h", reg_last_rdata));
       end
       step(3);
@@ -1459,7 +1465,7 @@
     step(3);
 
     // values after reset
-    expect_reg(ID, 16'h7B03, 16'hFFFF, "ID");
+    expect_reg(ID, 16'h7B04, 16'hFFFF, "ID");
     expect_reg(CONTROL, 16'h0003, 16'hFFFF, "CONTROL after reset");
     expect_reg(TRAIN_TIMEOUT, 16'h0040, 16'hFFFF, "TRAIN_TIMEOUT after reset");
     for (int a = 4; a <= 8; a++) begin
@@ -1476,7 +1482,7 @@
       expect_reg(addr, 16'h0000, 16'hFFFF, "unmapped address");
     end
     reg_write(ID, 16'h1234);
-    expect_reg(ID, 16'h7B03, 16'hFFFF, "ID after a write");
+    expect_reg(ID, 16'h7B04, 16'hFFFF, "ID after a write");
 
     // read and write registers, counters set by a write
     reg_write(TRAIN_TIMEOUT, 16'h1234);
@@ -1490,6 +1496,10 @@
     reg_write(SYMBOLS_CORRECTED, 16'h0000);
     reg_write(CONTROL, 16'h0007);
     expect_reg(CONTROL, 16'h0003, 16'hFFFF, "CONTROL restart bit reads 0");
+    reg_write(CONTROL, 16'hFFFB);
+    expect_reg(CONTROL, 16'h000B, 16'hFFFF, "CONTROL with every writable bit but restart set");
+    reg_write(CONTROL, 16'h0003);
+    expect_reg(CONTROL, 16'h0003, 16'hFFFF, "CONTROL with the hold cleared");
 
     // link up, then the port disabled
     set_delays(0, 0, 0);
@@ -1502,7 +1512,7 @@
     end
     expect_reg(CONTROL, 16'h0000, 16'hFFFF, "CONTROL with the port disabled");
     expect_reg(STATUS, 16'h0020, 16'h01E0, "STATUS with the port disabled");
-    expect_reg(ID, 16'h7B03, 16'hFFFF, "ID with the port disabled");
+    expect_reg(ID, 16'h7B04, 16'hFFFF, "ID with the port disabled");
     reg_write(TRAIN_RESTARTS, 16'h0077);
     expect_reg(TRAIN_RESTARTS, 16'h0077, 16'hFFFF, "TRAIN_RESTARTS written with the port disabled");
     reg_write(TRAIN_RESTARTS, 16'h0000);
@@ -1526,7 +1536,7 @@
     if (restarts < 9 || restarts > 12) begin
       fail($sformatf("%0d training restarts in about 2600 cycles at a 256-cycle timeout", restarts));
     end
-    expect_reg(ID, 16'h7B03, 16'hFFFF, "ID with a lane that never locks");
+    expect_reg(ID, 16'h7B04, 16'hFFFF, "ID with a lane that never locks");
     reg_write(ERROR_BLOCKS, 16'hFFFE);
     expect_reg(ERROR_BLOCKS, 16'hFFFE, 16'hFFFF, "ERROR_BLOCKS written with a lane that never locks");
 
@@ -1654,7 +1664,7 @@
       if (wait_cycles == 3 && reg_responses != answered) begin
         fail("read of ID 3 cycles after the reset pin rose was answered, so the reset was released too early");
       end
-      if (wait_cycles == 4 && (reg_responses != answered + 1 || reg_last_rdata != 16'h7B03)) begin
+      if (wait_cycles == 4 && (reg_responses != answered + 1 || reg_last_rdata != 16'h7B04)) begin
         fail("read of ID 4 cycles after the reset pin rose was not answered with the ID");
       end
     end
@@ -1765,6 +1775,362 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // Counter hold (CONTROL bit 3)
+  //--------------------------------------------------------------------------
+  // Cycles from a CONTROL write's request at the pins to the first errored
+  // block on tp_rx that its hold setting applies to
+  localparam int HOLD_BOUNDARY = 2;
+
+  // Codeword pairs repeat their timing on the line every five pairs
+  localparam int FIVE_PAIRS_CYCLES = 396;
+
+  localparam logic [7:0] COUNTERS [7] = '{CW_CORRECTED, CW_UNCORRECTABLE, SYMBOLS_CORRECTED, MARKER_MISMATCH,
+                                          LOCK_LOSS, ERROR_BLOCKS, TRAIN_RESTARTS};
+
+  task automatic read_counters(output logic [15:0] values[7]);
+    foreach (COUNTERS[i]) begin
+      reg_read(COUNTERS[i], values[i]);
+    end
+  endtask
+
+  task automatic expect_counters(logic [15:0] values[7], string what);
+    foreach (COUNTERS[i]) begin
+      expect_reg(COUNTERS[i], values[i], 16'hFFFF, what);
+    end
+  endtask
+
+  // Firmware's way: read CONTROL and write it back with only bit 3 changed
+  task automatic set_hold(bit hold);
+    logic [15:0] control;
+    reg_read(CONTROL, control);
+    reg_write(CONTROL, {control[15:4], hold, 1'b0, control[1:0]});
+  endtask
+
+  function automatic longint errored_between(longint first, longint last);
+    longint count;
+    count = 0;
+    foreach (rx_error_cycles[i]) begin
+      if (rx_error_cycles[i] >= first && rx_error_cycles[i] <= last) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  // Corrected, uncorrectable and marker errors in five consecutive pairs. In
+  // the last both lanes correct two symbols, which the counters take in one
+  // cycle as steps of 2 and 4.
+  task automatic decoder_events();
+    int positions[$];
+    int values[$];
+    int seq;
+    seq = next_free_seq(2);
+    random_pattern(1, 0, 180, positions, values);
+    void'(inject(0, seq, positions, values));
+    random_pattern(2, 0, 180, positions, values);
+    void'(inject(1, (seq + 1) % 65536, positions, values));
+    uncorrectable_pattern(3, 0, 180, positions, values);
+    void'(inject(0, (seq + 2) % 65536, positions, values));
+    positions = '{192};
+    values = '{8'h01};
+    void'(inject(1, (seq + 3) % 65536, positions, values));
+    for (int lane = 0; lane < 2; lane++) begin
+      random_pattern(2, 0, 180, positions, values);
+      void'(inject(lane, (seq + 4) % 65536, positions, values));
+    end
+    wait_pairs(9);
+    step(100);
+  endtask
+
+  // Lane 1 out long enough for a loss of lock and training restarts, then
+  // the link back with checked traffic
+  task automatic outage_events(string what);
+    rx_check_on = 1'b0;
+    tx_stable = 1'b0;
+    tx_enable = 1'b0;
+    reg_write(TRAIN_TIMEOUT, 16'h0001);
+    loop[1].broken = 1'b1;
+    step(800);
+    reg_write(TRAIN_TIMEOUT, 16'h0040);
+    loop[1].broken = 1'b0;
+    wait_link(8000, what);
+    start_checked_traffic(100);
+    wait_synced(2000, what);
+  endtask
+
+  // Decoder events with the hold off: each counter moves by what was injected
+  task automatic expect_counting(string what);
+    logic [15:0] earlier[7];
+    logic [15:0] after[7];
+    logic [15:0] later[7];
+    longint expected[7];
+    read_counters(earlier);
+    expected[0] = exp_cw_corrected;
+    expected[1] = exp_cw_uncorrectable;
+    expected[2] = exp_symbols_corrected;
+    expected[3] = exp_marker_mismatch;
+    expected[5] = rx_error_blocks;
+    decoder_events();
+    expected[0] = exp_cw_corrected - expected[0];
+    expected[1] = exp_cw_uncorrectable - expected[1];
+    expected[2] = exp_symbols_corrected - expected[2];
+    expected[3] = exp_marker_mismatch - expected[3];
+    expected[5] = rx_error_blocks - expected[5];
+    read_counters(after);
+    foreach (COUNTERS[i]) begin
+      if (i < 4 || i == 5) begin
+        if (expected[i] == 0) begin
+          fail($sformatf("bench error: %s: no event for register %h", what, COUNTERS[i]));
+        end
+        if (16'(after[i] - earlier[i]) != 16'(expected[i])) begin
+          fail($sformatf("%s: register %h moved by %0d, expected %0d", what, COUNTERS[i],
+                         16'(after[i] - earlier[i]), expected[i]));
+        end
+      end
+    end
+    outage_events(what);
+    read_counters(later);
+    if (later[4] == after[4] || later[6] == after[6]) begin
+      fail($sformatf("%s: LOCK_LOSS %0d to %0d, TRAIN_RESTARTS %0d to %0d over an outage of lane 1", what,
+                     after[4], later[4], after[6], later[6]));
+    end
+  endtask
+
+  // Header bit 0 inverted in blocks 8 to 15 of both lanes of codeword `seq`.
+  // FEC must be off, so that they reach tp_rx as errored blocks.
+  task automatic inject_headers(int seq);
+    for (int lane = 0; lane < 2; lane++) begin
+      int positions[$];
+      int values[$];
+      for (int j = 8; j < 16; j++) begin
+        positions.push_back(66 * j / 8);
+        values.push_back(1 << ((66 * j) % 8));
+      end
+      void'(inject(lane, seq, positions, values));
+    end
+  endtask
+
+  // ERROR_BLOCKS around the set and the clear of the hold. Seven bursts of
+  // errored blocks go five pairs apart, so each repeats the first one's
+  // cycles 396 cycles later. The first, taken with the hold on, gives the
+  // pattern. In the next six a CONTROL write puts the boundary just after,
+  // at and just before one errored block of the burst.
+  task automatic hold_boundaries();
+    longint pattern[$];
+    longint burst_start;
+    longint first_seen;
+    int seq;
+    int target;
+    int writes;
+    logic [15:0] written;
+    logic [15:0] value;
+
+    reg_write(CONTROL, 16'h0009);
+    wait_pairs(3);
+    seq = next_free_seq(2);
+    for (int k = 0; k <= 6; k++) begin
+      inject_headers((seq + 5 * k) % 65536);
+    end
+
+    // first burst, held, with ERROR_BLOCKS written in cycles of errored blocks
+    burst_start = cycle;
+    first_seen = -1;
+    while (first_seen < 0 && cycle < burst_start + 1000) begin
+      step(1);
+      if (tp_rx_valid && tp_rx_kind == 2'd3) begin
+        first_seen = cycle;
+      end
+    end
+    if (first_seen < 0) begin
+      fail("bench error: no errored block on tp_rx from the first burst");
+      return;
+    end
+    writes = 0;
+    written = 16'h0000;
+    while (cycle < first_seen + 30) begin
+      if (tp_rx_valid && tp_rx_kind == 2'd3 && writes < 4) begin
+        written = 16'h0100 + 16'(writes);
+        reg_write(ERROR_BLOCKS, written);
+        writes++;
+      end else begin
+        step(1);
+      end
+    end
+    step(200);
+    expect_reg(ERROR_BLOCKS, written, 16'hFFFF, "ERROR_BLOCKS written in cycles of errored blocks with the hold on");
+    if (writes < 2) begin
+      fail($sformatf("bench error: only %0d ERROR_BLOCKS writes fell on errored blocks", writes));
+    end
+    foreach (rx_error_cycles[i]) begin
+      if (rx_error_cycles[i] >= first_seen && rx_error_cycles[i] < first_seen + 200) begin
+        pattern.push_back(rx_error_cycles[i] - first_seen);
+      end
+    end
+    $display("hold boundaries: burst of %0d errored blocks at cycle offsets %p", pattern.size(), pattern);
+    // the middle block of the first three in consecutive cycles
+    target = -1;
+    for (int i = pattern.size() - 3; i >= 0; i--) begin
+      if (pattern[i + 1] == pattern[i] + 1 && pattern[i + 2] == pattern[i] + 2) begin
+        target = i + 1;
+      end
+    end
+    if (target < 0) begin
+      fail("bench error: the first burst has no errored blocks in three consecutive cycles");
+      return;
+    end
+
+    for (int k = 1; k <= 6; k++) begin
+      bit set;
+      int offset;
+      string where;
+      longint shift;
+      longint boundary;
+      longint start_read;
+      longint end_read;
+      longint expected;
+      int missing;
+      logic [15:0] start_value;
+      logic [15:0] end_value;
+      set = (k <= 3);
+      offset = (k - 1) % 3 - 1;
+      where = (offset < 0) ? "before" : (offset == 0) ? "at" : "after";
+      shift = first_seen + longint'(FIVE_PAIRS_CYCLES) * k;
+
+      // hold state ahead of the burst
+      reg_write(CONTROL, set ? 16'h0001 : 16'h0009);
+      start_read = cycle;
+      reg_read(ERROR_BLOCKS, start_value);
+
+      // the errored block `target` lies `offset` cycles from the boundary
+      boundary = shift + pattern[target] - offset;
+      if (boundary - HOLD_BOUNDARY <= cycle) begin
+        fail($sformatf("bench error: burst %0d comes too early for its write", k));
+        return;
+      end
+      while (cycle < boundary - HOLD_BOUNDARY) begin
+        step(1);
+      end
+      reg_write(CONTROL, set ? 16'h0009 : 16'h0001);
+      while (cycle < shift + pattern[pattern.size() - 1] + 20) begin
+        step(1);
+      end
+      end_read = cycle;
+      reg_read(ERROR_BLOCKS, end_value);
+
+      // the burst repeats the first one's cycles
+      missing = 0;
+      foreach (pattern[i]) begin
+        if (errored_between(shift + pattern[i], shift + pattern[i]) != 1) begin
+          missing++;
+        end
+      end
+      if (missing > 0 || errored_between(shift, shift + pattern[pattern.size() - 1]) != pattern.size()) begin
+        fail($sformatf("bench error: burst %0d does not repeat the first one's cycles (%0d blocks off)", k, missing));
+      end
+
+      expected = set ? errored_between(start_read, boundary - 1) : errored_between(boundary, end_read - 1);
+      if (16'(end_value - start_value) != 16'(expected)) begin
+        fail($sformatf("hold %s, errored block in the cycle %s the boundary (write request in cycle %0d, boundary %0d): ERROR_BLOCKS moved by %0d, expected %0d",
+                       set ? "set" : "cleared", where, boundary - HOLD_BOUNDARY, boundary,
+                       16'(end_value - start_value), expected));
+      end else begin
+        $display("hold %s, errored block in the cycle %s the boundary: ERROR_BLOCKS moved by %0d of %0d",
+                 set ? "set" : "cleared", where, expected, pattern.size());
+      end
+    end
+
+    reg_write(CONTROL, 16'h0003);
+    wait_pairs(3);
+  endtask
+
+  task automatic test_counters_hold();
+    logic [15:0] held[7];
+    logic [15:0] lock_loss;
+    longint hold_start;
+    int positions[$];
+    int values[$];
+    link_up(0, 0, 2, "counters hold");
+    wait_synced(2000, "counters hold");
+
+    // hold off: every counter moves
+    expect_counting("hold off");
+
+    // hold on: no counter moves, a write still sets one
+    set_hold(1'b1);
+    expect_reg(CONTROL, 16'h000B, 16'hFFFF, "CONTROL with the hold set");
+    hold_start = cycle;
+    read_counters(held);
+    decoder_events();
+    expect_counters(held, "held over decoder and marker errors");
+    reg_write(CW_CORRECTED, 16'h1234);
+    held[0] = 16'h1234;
+    expect_counters(held, "held, CW_CORRECTED written");
+    outage_events("counters held");
+    expect_counters(held, "held over a loss of lock and training restarts");
+
+    // FEC and then the port turned off and on with the hold on
+    reg_write(CONTROL, 16'h0009);
+    expect_reg(CONTROL, 16'h0009, 16'hFFFF, "CONTROL with FEC off and the hold on");
+    wait_pairs(3);
+    random_pattern(2, 0, 180, positions, values);
+    inject_and_wait(0, positions, values);
+    expect_reg(STATUS, 16'h0000, 16'h0200, "FEC no longer applied");
+    expect_counters(held, "held with FEC off");
+    reg_write(CONTROL, 16'h000B);
+    wait_pairs(3);
+    disable_port(16'h0008);
+    tx_enable = 1'b0;
+    step(400);
+    if (tp_link_active) begin
+      fail("link still active after CONTROL was written with 0x0008");
+    end
+
+    // sequence numbers start again from 0 once the port is enabled
+    clear_bench_state();
+    expect_reg(CONTROL, 16'h0008, 16'hFFFF, "CONTROL with the port disabled and the hold on");
+    expect_counters(held, "held with the port disabled");
+    reg_write(CONTROL, 16'h000B);
+    wait_link(8000, "port enabled again with the hold on");
+    start_checked_traffic(100);
+    wait_synced(2000, "port enabled again with the hold on");
+    expect_counters(held, "held after the port came back");
+
+    // A fabric reset of the top reaches the partition only as a pause in
+    // transmit blocks and register requests
+    tx_enable = 1'b0;
+    step(300);
+    tx_enable = 1'b1;
+    decoder_events();
+    expect_reg(CONTROL, 16'h000B, 16'hFFFF, "CONTROL after a pause as in a fabric reset");
+    expect_counters(held, "held through a pause as in a fabric reset");
+    $display("counters held for %0d cycles", cycle - hold_start);
+    if (cycle - hold_start < 1000) begin
+      fail($sformatf("counters held for only %0d cycles", cycle - hold_start));
+    end
+
+    // hold off: counting resumes
+    set_hold(1'b0);
+    expect_reg(CONTROL, 16'h0003, 16'hFFFF, "CONTROL with the hold cleared");
+    expect_counting("hold cleared");
+
+    hold_boundaries();
+
+    // a port reset clears the hold
+    set_hold(1'b1);
+    expect_reg(CONTROL, 16'h000B, 16'hFFFF, "CONTROL with the hold set before a reset");
+    pulse_reset(RESET_CYCLES, 1'b1);
+    expect_reg(CONTROL, 16'h0003, 16'hFFFF, "CONTROL after a port reset with the hold on");
+    set_delays(1, 0, 1);
+    wait_link(8000, "after a port reset with the hold on");
+    start_checked_traffic(100);
+    wait_synced(2000, "after a port reset with the hold on");
+    reg_read(LOCK_LOSS, lock_loss);
+    decoder_events();
+    check_counters("after a port reset with the hold on", lock_loss);
+    drain("counters hold");
+  endtask
+
+  //--------------------------------------------------------------------------
   // Main
   //--------------------------------------------------------------------------
   initial begin
@@ -1831,6 +2197,7 @@
       "resets": test_resets();
       "lane_outage": test_lane_outage();
       "fec_training": test_fec_training();
+      "counters_hold": test_counters_hold();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/pcs_top_tb.sv
+++ b/tb/pcs_top_tb.sv
@@ -1156,7 +1156,7 @@
     pkt = new_config(port, 1'b1, addr, wdata);
     cfg_queue[port].push_back(pkt);
     if (addr == CONTROL) begin
-      control_value[port] = wdata & 16'h0003;
+      control_value[port] = wdata & 16'h000B;
     end
     if (addr == TRAIN_TIMEOUT) begin
       timeout_value[port] = wdata;
@@ -1176,7 +1176,7 @@
   // Read with the value the bench knows
   task automatic cfg_read_known(int port, logic [7:0] addr);
     case (addr)
-      ID: cfg_read(port, addr, 1'b1, 16'h7B03);
+      ID: cfg_read(port, addr, 1'b1, 16'h7B04);
       CONTROL: cfg_read(port, addr, 1'b1, control_value[port]);
       TRAIN_TIMEOUT: cfg_read(port, addr, 1'b1, timeout_value[port]);
       default: cfg_read(port, addr, 1'b0, 16'h0000);
@@ -1480,6 +1480,18 @@
     end
   endtask
 
+  // CONTROL of every port written and read back
+  task automatic set_control(logic [15:0] control);
+    logic [15:0] value;
+    for (int port = 0; port < PORTS; port++) begin
+      cfg_write(port, CONTROL, control);
+      cfg_read_value(port, CONTROL, value);
+      if (value != control) begin
+        fail($sformatf("port %0d: CONTROL reads %h after a write of %h", port, value, control));
+      end
+    end
+  endtask
+
   task automatic test_bad_pairs();
     int positions[$];
     int values[$];
@@ -1489,6 +1501,7 @@
     int bad_events[PORTS];
     logic [15:0] fec_base[PORTS][5];
     logic [15:0] fec_now[PORTS][5];
+    int expect_held[PORTS][4];
     bring_up("bad pairs");
     read_registers(8'h04, fec_base);
     gen_bad_length = 4;
@@ -1583,6 +1596,46 @@
         end
       end
     end
+
+    // Two more bad pairs on every port with the counters held. They are still
+    // counted in RX_DROPPED, which the top keeps, but not in CW_UNCORRECTABLE.
+    set_control(16'h000B);
+    read_registers(8'h04, fec_base);
+    expect_held = expect_fec_counts;
+    for (int port = 0; port < PORTS; port++) begin
+      cfg_read_value(port, RX_DROPPED, dropped[port]);
+    end
+    set_traffic(1, 100);
+    wait_ns(1000.0);
+    for (int k = 0; k < 2 * PORTS; k++) begin
+      int port;
+      int lane;
+      port = k % PORTS;
+      lane = (k / PORTS) % 2;
+      uncorrectable_pattern(3, positions, values);
+      void'(inject(port, lane, (tx_monitor[port].lanes[lane].next_seq + 2) % 65536, positions, values));
+      wait_ns(400.0);
+    end
+    wait_ns(1000.0);
+    drain_and_check("bad pairs with the counters held");
+    read_registers(8'h04, fec_now);
+    for (int port = 0; port < PORTS; port++) begin
+      logic [15:0] value;
+      if (expect_fec_counts[port][1] == expect_held[port][1]) begin
+        fail($sformatf("bench error: no uncorrectable codeword on port %0d while its counters were held", port));
+      end
+      for (int i = 0; i < 5; i++) begin
+        if (fec_now[port][i] != fec_base[port][i]) begin
+          fail($sformatf("port %0d: register %h went from %0d to %0d with the counters held", port, 8'h04 + i,
+                         fec_base[port][i], fec_now[port][i]));
+        end
+      end
+      cfg_read_value(port, RX_DROPPED, value);
+      if (value == dropped[port]) begin
+        fail($sformatf("port %0d: RX_DROPPED did not count a bad pair with the counters held", port));
+      end
+    end
+    set_control(16'h0003);
   endtask
 
   task automatic test_link_drop();
@@ -1659,6 +1712,16 @@
     end
     wait_ns(2000.0);
 
+    // counters_hold set and cleared on every port
+    for (int port = 0; port < PORTS; port++) begin
+      cfg_write(port, CONTROL, 16'h000B);
+      cfg_read_known(port, CONTROL);
+      cfg_read_known(port, ID);
+      cfg_write(port, CONTROL, 16'h0003);
+      cfg_read_known(port, CONTROL);
+    end
+    wait_ns(2000.0);
+
     // port 1 disabled
     cfg_write(1, CONTROL, 16'h0000);
     disturb(1);
@@ -1772,10 +1835,16 @@
       cfg_allowance[port] = 260.0 * pcs_period_ns;
       rx_ready_rate[port] = 90;
     end
+
+    // A pcs_clk reset clears every hold, and a fab_clk reset alone keeps it
+    set_control(16'h000B);
     cfg_bound_on = 1'b0;
     set_traffic(1, 100);
     wait_ns(1000.0);
     reset_rounds(pcs_side, fab_side, 6);
+    for (int port = 0; port < PORTS; port++) begin
+      cfg_read_known(port, CONTROL);
+    end
     drain_and_check("resets");
   endtask
 
@@ -2221,7 +2290,7 @@
             realtime start;
             pkt = new_config(port, 1'b0, ID, 16'h0000);
             pkt.check_data = 1'b1;
-            pkt.expect_data = 16'h7B03;
+            pkt.expect_data = 16'h7B04;
             cfg_queue[port].push_back(pkt);
             start = $realtime;
             while (!pkt.answered && $realtime - start < 2000.0) begin
