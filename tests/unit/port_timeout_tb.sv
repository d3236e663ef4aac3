`timescale 1ns/1ps
// pcs_port: a TRAIN_TIMEOUT written below the time already spent in training
module port_timeout_tb;
  import pcs_tb_pkg::*;

  localparam real PCS_PERIOD_NS = 0.969697;
  localparam int RESET_CYCLES = 16;

  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] TRAIN_TIMEOUT = 8'h03;
  localparam logic [7:0] TRAIN_RESTARTS = 8'h0A;

  localparam int STATE_LOCK = 1;
  localparam int STATE_LANE = 2;
  localparam int STATE_FEC = 3;

  // Cycles in training when the new timeout is written, and the new value
  localparam int WRITE_AFTER = 3608;
  localparam logic [15:0] NEW_TIMEOUT = 16'h0004;

  // Polling STATUS, one request every POLL_CYCLES, as one request may be outstanding
  localparam int POLL_CYCLES = 3;

  // From the write's request in cycle W: TRAIN_TIMEOUT takes the value in W + 2
  // (input register, register write), the timer reaches its next unit boundary
  // within 255 cycles, training is in lock one cycle later and STATUS shows it
  // one cycle after that. A read in cycle R returns the state of cycle R, so
  // the first poll that sees the restart is at most W + 2 + 255 + 1 + POLL_CYCLES - 1.
  localparam int RESTART_LIMIT = 2 + 255 + 1 + POLL_CYCLES - 1;

  logic        pcs_clk = 1'b0;
  logic        pcs_rst_n = 1'b0;
  logic [39:0] phy_rx_data = 40'h0;
  logic [39:0] phy_tx_data;
  logic        tp_rx_valid;
  logic [63:0] tp_rx_data;
  logic [1:0]  tp_rx_kind;
  logic        tp_rx_verdict_valid;
  logic        tp_rx_verdict_good;
  logic        tp_link_active;
  logic        tp_tx_credit;
  logic        reg_req_valid = 1'b0;
  logic        reg_req_write = 1'b0;
  logic [7:0]  reg_req_addr = 8'h00;
  logic [15:0] reg_req_wdata = 16'h0000;
  logic        reg_rsp_valid;
  logic [15:0] reg_rsp_rdata;
  logic [7:0]  scan_out;

  pcs_port dut (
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
    .tp_tx_valid(1'b0),
    .tp_tx_data(64'h0),
    .tp_tx_kind(2'd0),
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

  int    errors = 0;
  string first_error = "";

  // The cycle whose inputs the next rising edge samples
  int    cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (errors == 1) begin
      first_error = text;
    end
    if (errors <= 20) begin
      $display("ERROR [cycle %0d] %s", cycle, text);
    end
  endfunction

  initial begin
    forever begin
      #(PCS_PERIOD_NS / 2.0);
      pcs_clk = ~pcs_clk;
    end
  end

  always @(posedge pcs_clk) begin
    cycle <= cycle + 1;
  end

  //--------------------------------------------------------------------------
  // Link partner: FEC training blocks until the port is active, then idle
  // blocks; after its restart, lock blocks and then lane blocks for good
  //--------------------------------------------------------------------------
  localparam int PARTNER_FEC = 0;
  localparam int PARTNER_ACTIVE = 1;
  localparam int PARTNER_LOCK = 2;
  localparam int PARTNER_LANE = 3;

  partner_lane partner [2];
  int          partner_state = PARTNER_FEC;
  int          partner_seq = 0;
  int          lock_blocks_sent = 0;

  function automatic logic [65:0] training_block(int code, int lane);
    return {32'h0, 7'h00, 1'b1, 8'(lane), 8'(code), 8'h2D, 2'b01};
  endfunction

  function automatic logic [65:0] partner_block(int lane);
    case (partner_state)
      PARTNER_FEC: return training_block(3, lane);
      PARTNER_LOCK: begin
        lock_blocks_sent++;
        return training_block(1, lane);
      end
      PARTNER_LANE: return training_block(2, lane);
      default: return {56'h0, 8'h1E, 2'b01};
    endcase
  endfunction

  always @(posedge pcs_clk) begin
    if (partner_state == PARTNER_FEC && tp_link_active && pcs_rst_n && cycle > RESET_CYCLES + 8) begin
      partner_state = PARTNER_ACTIVE;
    end
    if (partner_state == PARTNER_LOCK && !tp_link_active && lock_blocks_sent >= 16) begin
      partner_state = PARTNER_LANE;
    end
    if (partner[0].bits.size() < 40 || partner[1].bits.size() < 40) begin
      logic [65:0] blocks [2][23];
      for (int j = 0; j < 46; j++) begin
        blocks[j % 2][j / 2] = partner_block(j % 2);
      end
      partner[0].push_codeword(blocks[0], partner_seq);
      partner[1].push_codeword(blocks[1], partner_seq);
      partner_seq = (partner_seq + 1) % 65536;
    end
    phy_rx_data <= {partner[1].next_word(), partner[0].next_word()};
  end

  //--------------------------------------------------------------------------
  // Register bus
  //--------------------------------------------------------------------------
  task automatic step(int count);
    repeat (count) @(negedge pcs_clk);
  endtask

  // One access in the current cycle, its response two cycles later
  task automatic access(bit write, logic [7:0] address, logic [15:0] data, output logic [15:0] result,
                        output int request_cycle);
    request_cycle = cycle;
    reg_req_valid = 1'b1;
    reg_req_write = write;
    reg_req_addr = address;
    reg_req_wdata = data;
    step(1);
    reg_req_valid = 1'b0;
    reg_req_write = 1'b0;
    step(1);
    if (!reg_rsp_valid) begin
      fail($sformatf("no response to the access of %h requested in cycle %0d", address, request_cycle));
    end
    result = reg_rsp_rdata;
    step(1);
  endtask

  task automatic read(logic [7:0] address, output logic [15:0] result);
    int request_cycle;
    access(1'b0, address, 16'h0000, result, request_cycle);
  endtask

  function automatic int training_state(logic [15:0] status);
    return int'(status[7:5]);
  endfunction

  //--------------------------------------------------------------------------
  // Test
  //--------------------------------------------------------------------------
  initial begin
    logic [15:0] value;
    int fall_cycle;
    int write_cycle;
    int request_cycle;
    int seen_cycle;
    int seen_state;

    partner[0] = new(0, 64'd1201);
    partner[1] = new(1, 64'd1202);

    // the design's assertions have no previous cycle at a random start
    $assertoff(0, port_timeout_tb.dut);
    step(RESET_CYCLES + 1);
    pcs_rst_n = 1'b1;
    $asserton(0, port_timeout_tb.dut);

    // link up with TRAIN_TIMEOUT at its reset value
    while (!tp_link_active && cycle < 20000) begin
      step(1);
    end
    if (!tp_link_active) begin
      fail("link not active within 20000 cycles");
    end
    step(200);
    read(TRAIN_TIMEOUT, value);
    if (value != 16'h0040) begin
      fail($sformatf("TRAIN_TIMEOUT reads %h, expected the reset value 0040", value));
    end
    read(TRAIN_RESTARTS, value);
    if (value != 16'h0000) begin
      fail($sformatf("TRAIN_RESTARTS reads %0d after the link came up", value));
    end

    // partner restart, which takes the port back to lock
    partner_state = PARTNER_LOCK;
    while (tp_link_active && cycle < 40000) begin
      step(1);
    end
    fall_cycle = cycle;

    // lock, lane and FEC, then waiting for FEC blocks that never come
    step(WRITE_AFTER - 200);
    read(STATUS, value);
    if (training_state(value) != STATE_FEC || value[4] != 1'b1 || value[8] != 1'b0) begin
      fail($sformatf("STATUS reads %h %0d cycles into training, expected FEC state 3, aligned, link down", value,
                     cycle - fall_cycle));
    end
    read(TRAIN_RESTARTS, value);
    if (value != 16'h0000) begin
      fail($sformatf("TRAIN_RESTARTS reads %0d before the timeout was lowered", value));
    end
    while (cycle < fall_cycle + WRITE_AFTER - POLL_CYCLES) begin
      access(1'b0, STATUS, 16'h0000, value, request_cycle);
      if (training_state(value) != STATE_FEC) begin
        fail($sformatf("STATUS reads %h %0d cycles into training, before the timeout was lowered", value,
                       request_cycle - fall_cycle));
      end
    end
    while (cycle < fall_cycle + WRITE_AFTER) begin
      step(1);
    end

    // a timeout of 4 units, already passed
    access(1'b1, TRAIN_TIMEOUT, NEW_TIMEOUT, value, write_cycle);
    seen_cycle = -1;
    seen_state = STATE_FEC;
    while (seen_cycle < 0 && cycle < write_cycle + 3000) begin
      access(1'b0, STATUS, 16'h0000, value, request_cycle);
      if (training_state(value) != STATE_FEC) begin
        seen_cycle = request_cycle;
        seen_state = training_state(value);
      end
    end
    read(TRAIN_RESTARTS, value);
    if (seen_cycle < 0) begin
      fail($sformatf("training still in FEC 3000 cycles after TRAIN_TIMEOUT was written %0d with %0d cycles spent, TRAIN_RESTARTS %0d",
                     NEW_TIMEOUT, WRITE_AFTER, value));
    end else begin
      $display("training left FEC for state %0d, seen by the read of cycle %0d, %0d cycles after the write (limit %0d)",
               seen_state, seen_cycle, seen_cycle - write_cycle, RESTART_LIMIT);
      if (seen_state != STATE_LOCK && seen_state != STATE_LANE) begin
        fail($sformatf("training left FEC for state %0d", seen_state));
      end
      if (seen_cycle - write_cycle > RESTART_LIMIT) begin
        fail($sformatf("training restarted %0d cycles after the write, limit %0d", seen_cycle - write_cycle,
                       RESTART_LIMIT));
      end
      if (value != 16'h0001) begin
        fail($sformatf("TRAIN_RESTARTS reads %0d after the restart, expected 1", value));
      end
    end

    if (errors > 0) begin
      $display("FAIL port_timeout_tb d4_timeout: %0d errors, first: %s", errors, first_error);
    end else begin
      $display("PASS port_timeout_tb d4_timeout");
    end
    $finish;
  end

  initial begin
    #(200000.0);
    $display("FAIL port_timeout_tb d4_timeout: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
