// Loopback smoke test of pcs_port: the PHY transmit words come back on the
// receive side with a lane-to-lane skew, the port trains against itself, and
// the blocks sent on tp_tx must come out on tp_rx in order.
`timescale 1ns / 1ps

module port_loopback_tb;
  import pcs_pkg::*;

  localparam int MAX_DELAY = 64;

  logic        pcs_clk = 1'b0;
  logic        pcs_rst_n = 1'b0;
  logic [39:0] phy_rx_data;
  logic [39:0] phy_tx_data;
  logic        tp_rx_valid;
  logic [63:0] tp_rx_data;
  logic [1:0]  tp_rx_kind;
  logic        tp_rx_verdict_valid;
  logic        tp_rx_verdict_good;
  logic        tp_link_active;
  logic        tp_tx_valid = 0;
  logic [63:0] tp_tx_data = 0;
  logic [1:0]  tp_tx_kind = 0;
  logic        tp_tx_credit;
  logic        reg_req_valid = 0;
  logic        reg_req_write = 0;
  logic [7:0]  reg_req_addr = 0;
  logic [15:0] reg_req_wdata = 0;
  logic        reg_rsp_valid;
  logic [15:0] reg_rsp_rdata;
  logic [7:0]  scan_out;

  int cycle = 0;
  int errors = 0;
  int checks = 0;

  always #0.5 pcs_clk = ~pcs_clk;

  always @(posedge pcs_clk) begin
    cycle <= cycle + 1;
  end

  pcs_port u_dut (
    .pcs_clk(pcs_clk),
    .pcs_rst_n(pcs_rst_n),
    .phy_rx_data(phy_rx_data),
    .phy_tx_data(phy_tx_data),
    .tp_rx_valid(tp_rx_valid),
    .tp_rx_data(tp_rx_data),
    .tp_rx_kind(tp_rx_kind),
    .tp_rx_verdict_valid(tp_rx_verdict_valid),
    .tp_rx_verdict_good(tp_rx_verdict_good),
    .tp_link_active(tp_link_active),
    .tp_tx_valid(tp_tx_valid),
    .tp_tx_data(tp_tx_data),
    .tp_tx_kind(tp_tx_kind),
    .tp_tx_credit(tp_tx_credit),
    .reg_req_valid(reg_req_valid),
    .reg_req_write(reg_req_write),
    .reg_req_addr(reg_req_addr),
    .reg_req_wdata(reg_req_wdata),
    .reg_rsp_valid(reg_rsp_valid),
    .reg_rsp_rdata(reg_rsp_rdata),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic step(input int count = 1);
    repeat (count) @(negedge pcs_clk);
  endtask

  // Loopback with skew, lane delays in cycles from +LANE0_DELAY and +LANE1_DELAY
  int          lane0_delay = 3;
  int          lane1_delay = 10;
  logic [19:0] lane0_line [MAX_DELAY];
  logic [19:0] lane1_line [MAX_DELAY];

  // The lines start at zero and carry zero while the transmitter is still
  // unknown, before its reset has taken hold. An unknown word reaching a lane
  // after the lane's reset would leave its block framing unknown for good in a
  // four-state simulator, which happens at delays above about 25 cycles.
  initial begin
    for (int i = 0; i < MAX_DELAY; i++) begin
      lane0_line[i] = 20'h0;
      lane1_line[i] = 20'h0;
    end
    void'($value$plusargs("LANE0_DELAY=%d", lane0_delay));
    void'($value$plusargs("LANE1_DELAY=%d", lane1_delay));
    $display("lane delays %0d and %0d cycles", lane0_delay, lane1_delay);
  end

  always @(posedge pcs_clk) begin
    lane0_line[0] <= $isunknown(phy_tx_data[19:0]) ? 20'h0 : phy_tx_data[19:0];
    lane1_line[0] <= $isunknown(phy_tx_data[39:20]) ? 20'h0 : phy_tx_data[39:20];
    for (int i = 1; i < MAX_DELAY; i++) begin
      lane0_line[i] <= lane0_line[i - 1];
      lane1_line[i] <= lane1_line[i - 1];
    end
  end

  assign phy_rx_data = {lane1_line[lane1_delay - 1], lane0_line[lane0_delay - 1]};

  // The top: credits, sender and expected receive stream
  int          credits = TX_CREDITS;
  bit          sending = 0;
  bit          link_seen = 0;
  int          sent = 0;
  int          received = 0;
  int          verdicts_good = 0;
  int          verdicts_bad = 0;
  logic [65:0] expected [$];

  always @(posedge pcs_clk) begin
    link_seen <= tp_link_active;
    if (tp_tx_credit) begin
      credits <= credits + 1 - ((tp_tx_valid) ? 1 : 0);
    end else if (tp_tx_valid) begin
      credits <= credits - 1;
    end
  end

  always @(negedge pcs_clk) begin
    tp_tx_valid = 0;
    if (sending && link_seen && credits > 0 && ($urandom() % 4 != 0)) begin
      logic [1:0] kind;
      logic [63:0] data;
      kind = ((sent % 9) == 0) ? TP_START : (((sent % 9) == 8) ? TP_END : TP_DATA);
      if ((sent % 61) == 30) begin
        kind = TP_ERROR;
      end
      data = {$urandom(), $urandom()};
      tp_tx_valid = 1;
      tp_tx_kind = kind;
      tp_tx_data = data;
      if (kind != TP_ERROR) begin
        expected.push_back({kind, (kind == TP_DATA) ? data : 64'h0});
      end
      sent++;
    end
  end

  // Blocks on tp_rx before the link is active can only be errored ones: the
  // first block of each lane after codeword lock is gained is marked errored.
  int errored_before_active = 0;

  always @(negedge pcs_clk) begin
    if (pcs_rst_n && tp_rx_valid) begin
      if (!tp_link_active && expected.size() == 0) begin
        check(tp_rx_kind == TP_ERROR, $sformatf("only errored blocks before the link is active, kind %0d", tp_rx_kind));
        errored_before_active++;
      end else if (expected.size() == 0) begin
        check(0, $sformatf("unexpected block on tp_rx, kind %0d", tp_rx_kind));
      end else begin
        logic [65:0] front;
        front = expected.pop_front();
        check(tp_rx_kind == front[65:64], $sformatf("block %0d kind %0d, expected %0d", received, tp_rx_kind, front[65:64]));
        check(tp_rx_data == front[63:0], $sformatf("block %0d data %h, expected %h", received, tp_rx_data, front[63:0]));
        received++;
      end
    end
    if (pcs_rst_n && tp_rx_verdict_valid && tp_link_active) begin
      if (tp_rx_verdict_good) begin
        verdicts_good++;
      end else begin
        verdicts_bad++;
      end
    end
  end

  // Merge timing against the lanes' own outputs: lane 0's block j leaves
  // two cycles after its blk_valid and lane 1's three, and the pair verdict
  // one cycle after lane 1's last block
  // Expected blocks as {cycle, kind, data}
  logic [97:0]  merge_expected [$];
  int           verdict_expected [$];
  int           read_starts = 0;
  int           arrival_cycle [2];
  bit           arrival_seen [2];

  task automatic lane_block(input int lane, input logic valid, input logic [2:0] kind, input logic [63:0] data);
    if (valid && (kind != KIND_IDLE) && (kind != KIND_TRAIN)) begin
      merge_expected.push_back({32'(cycle + 2 + lane), kind[1:0], (kind == KIND_DATA) ? data : 64'h0});
    end
  endtask

  always @(negedge pcs_clk) begin
    if (pcs_rst_n) begin
      lane_block(0, u_dut.blk_valid[0], u_dut.rx_blk_kind[0], u_dut.rx_blk_data[0]);
      lane_block(1, u_dut.blk_valid[1], u_dut.rx_blk_kind[1], u_dut.rx_blk_data[1]);
      if (u_dut.blk_valid[1] && u_dut.rx_blk_index[1] == 5'd22) begin
        verdict_expected.push_back(cycle + 4);
      end
      if (tp_rx_valid) begin
        if (merge_expected.size() == 0) begin
          check(0, "tp_rx block without a lane block");
        end else begin
          logic [97:0] front;
          front = merge_expected.pop_front();
          check(front[97:66] == cycle, $sformatf("tp_rx block in cycle %0d, lane block due %0d", cycle, front[97:66]));
          check(front[65:64] == tp_rx_kind && front[63:0] == tp_rx_data, "tp_rx block equals the lane block");
        end
      end
      if (tp_rx_verdict_valid) begin
        if (verdict_expected.size() == 0) begin
          check(0, "verdict without a pair");
        end else begin
          int due;
          due = verdict_expected.pop_front();
          check(due == cycle, $sformatf("verdict in cycle %0d, due %0d", cycle, due));
        end
      end

      // read_start one cycle after the later arrival of a pair
      if (u_dut.cw_arrived[0]) begin
        arrival_cycle[0] = cycle;
        arrival_seen[0] = 1;
      end
      if (u_dut.cw_arrived[1]) begin
        arrival_cycle[1] = cycle;
        arrival_seen[1] = 1;
      end
      if (u_dut.read_start) begin
        int later;
        later = (arrival_cycle[0] > arrival_cycle[1]) ? arrival_cycle[0] : arrival_cycle[1];
        check(arrival_seen[0] && arrival_seen[1] && later == cycle - 1, $sformatf("read_start in cycle %0d, later arrival %0d", cycle, later));
        arrival_seen[0] = 0;
        arrival_seen[1] = 0;
        read_starts++;
      end
    end
  end

  // Register access at the pins: the response comes exactly two cycles later
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [15:0] wdata, output logic [15:0] rdata);
    reg_req_valid = 1;
    reg_req_write = write;
    reg_req_addr = address;
    reg_req_wdata = wdata;
    step();
    reg_req_valid = 0;
    check(reg_rsp_valid == 0, "no response one cycle after the request");
    step();
    check(reg_rsp_valid == 1, $sformatf("response two cycles after the request to %02h", address));
    rdata = reg_rsp_rdata;
    step();
    check(reg_rsp_valid == 0, "response lasts one cycle");
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [15:0] rdata);
    reg_access(0, address, 16'h0, rdata);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] wdata);
    logic [15:0] unused;
    reg_access(1, address, wdata, unused);
  endtask

  task automatic wait_active(input int limit, input string what);
    int start;
    start = cycle;
    while (!tp_link_active && cycle - start < limit) begin
      step();
    end
    check(tp_link_active, $sformatf("link active %s", what));
    $display("link active %s after %0d cycles", what, cycle - start);
  endtask

  // Four-state check: nothing the port drives is unknown once its reset has
  // taken hold, which only a four-state simulator can see
  bit outputs_known_from = 0;

  always @(negedge pcs_clk) begin
    if (outputs_known_from) begin
      check((^{tp_rx_valid, tp_rx_kind, tp_rx_data, tp_rx_verdict_valid, tp_rx_verdict_good, tp_link_active}) !== 1'bx, "tp_rx outputs known");
      check((^{tp_tx_credit, reg_rsp_valid, reg_rsp_rdata, scan_out, phy_tx_data}) !== 1'bx, "other outputs known");
    end
  end

  initial begin
    logic [15:0] value;
    step(8);
    outputs_known_from = 1;
    step(12);
    pcs_rst_n = 1;
    step(4);

    // first access after reset
    reg_read(REG_ID, value);
    check(value == 16'h7B05, $sformatf("ID read %04h", value));
    reg_read(REG_CONTROL, value);
    check(value == 16'h0003, $sformatf("CONTROL read %04h", value));
    check(scan_out == 8'h00, "scan_out tied low");

    wait_active(20000, "after reset");
    reg_read(REG_STATUS, value);
    check(value[4:0] == 5'b11111 && value[7:5] == 3'd4 && value[8], $sformatf("STATUS %04h when active", value));

    // traffic
    sending = 1;
    step(6000);
    sending = 0;
    step(600);
    check(expected.size() == 0, $sformatf("%0d blocks still expected", expected.size()));
    check(received > 100, $sformatf("%0d blocks received", received));
    check(verdicts_good > 10 && verdicts_bad == 0, $sformatf("verdicts good %0d bad %0d", verdicts_good, verdicts_bad));
    check(read_starts > 10, $sformatf("%0d read starts", read_starts));
    check(credits == TX_CREDITS, $sformatf("credits back to %0d", credits));

    // FEC off and on again under traffic: no block is lost and the setting
    // reaches the lanes
    sending = 1;
    reg_write(REG_CONTROL, 16'h0001);
    step(400);
    reg_read(REG_STATUS, value);
    check(value[9] == 1'b0 && value[8], $sformatf("STATUS %04h with FEC off", value));
    reg_write(REG_CONTROL, 16'h0003);
    step(400);
    reg_read(REG_STATUS, value);
    check(value[9] == 1'b1 && value[8], $sformatf("STATUS %04h with FEC on", value));
    sending = 0;
    step(600);
    check(expected.size() == 0, $sformatf("%0d blocks still expected after FEC changes", expected.size()));
    check(verdicts_bad == 0, "no bad verdict across FEC changes");

    // disable the port in mid-traffic: the link falls and every credit returns
    sending = 1;
    step(300);
    reg_write(REG_CONTROL, 16'h0002);
    step(3);
    check(!tp_link_active, "link drops at once when the port is disabled");
    sending = 0;
    step(40);
    check(credits == TX_CREDITS, $sformatf("credits back to %0d after disable", credits));

    // a pair cut off by the disable gets no verdict, and its blocks that had
    // not left are gone with the lanes' reset
    merge_expected.delete();
    verdict_expected.delete();
    reg_read(REG_STATUS, value);
    check(value[8:0] == {1'b0, 3'd1, 5'b00000}, $sformatf("STATUS %04h while disabled", value));
    expected.delete();

    // enable again and retrain
    reg_write(REG_CONTROL, 16'h0003);
    wait_active(20000, "after enable");
    received = 0;
    sending = 1;
    step(3000);
    sending = 0;
    step(600);
    check(expected.size() == 0, $sformatf("%0d blocks still expected after retraining", expected.size()));
    check(received > 50, $sformatf("%0d blocks received after retraining", received));
    reg_read(REG_TRAIN_RESTARTS, value);
    $display("training restarts %0d", value);
    reg_read(REG_ERROR_BLOCKS, value);
    $display("errored blocks %0d", value);
    reg_read(REG_MARKER_MISMATCH, value);
    $display("marker mismatches %0d", value);

    // reset in mid-traffic at the minimum length of 16 cycles; the top shares
    // the reset, so its credits start again at eight, and the first access
    // in the first cycle after the internal reset ends is answered
    sending = 1;
    step(500);
    pcs_rst_n = 0;
    sending = 0;
    step(16);
    check(!tp_link_active && !tp_rx_valid && !tp_tx_credit && !reg_rsp_valid, "outputs idle in reset");
    expected.delete();
    merge_expected.delete();
    verdict_expected.delete();
    arrival_seen[0] = 0;
    arrival_seen[1] = 0;
    credits = TX_CREDITS;
    pcs_rst_n = 1;
    step(4);
    reg_read(REG_CONTROL, value);
    check(value == 16'h0003, $sformatf("CONTROL read %04h after reset", value));
    reg_read(REG_MARKER_MISMATCH, value);
    check(value == 16'h0000, "counters cleared by reset");
    wait_active(20000, "after reset in mid-traffic");
    received = 0;
    sending = 1;
    step(2000);
    sending = 0;
    step(600);
    check(expected.size() == 0, $sformatf("%0d blocks still expected after reset", expected.size()));
    check(received > 50, $sformatf("%0d blocks received after reset", received));
    check(credits == TX_CREDITS, $sformatf("credits back to %0d after reset", credits));

    $display("%0d errored blocks before the link was active", errored_before_active);
    $display("%0d checks, %0d errors, %0d blocks sent", checks, errors, sent);
    if (errors == 0) begin
      $display("PASS port_loopback_tb");
    end else begin
      $display("FAIL port_loopback_tb");
    end
    $finish;
  end

endmodule
