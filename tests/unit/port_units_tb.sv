// Unit testbench of the port-level units: rx_bond, tx_stripe, link_training and port_regs
`timescale 1ns / 1ps

module port_units_tb;
  import pcs_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;
  int   checks = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic step(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  // ------------------------------------------------------------------
  // port_regs
  logic        reg_req_valid = 0;
  logic        reg_req_write = 0;
  logic [7:0]  reg_req_addr = 0;
  logic [15:0] reg_req_wdata = 0;
  logic        reg_rsp_valid;
  logic [15:0] reg_rsp_rdata;
  logic        reg_port_enable;
  logic        reg_fec_enable;
  logic        reg_restart;
  logic [15:0] reg_train_timeout;
  logic [1:0]  st_block_lock = 0;
  logic [1:0]  st_cw_lock = 0;
  logic        st_aligned = 0;
  logic [2:0]  st_train_state = 0;
  logic        st_link_active = 0;
  logic        st_fec_applied = 0;
  logic        st_partner_fec = 0;
  logic [1:0]  ev_cw_corrected = 0;
  logic [1:0]  ev_cw_uncorrectable = 0;
  logic [2:0]  ev_symbols = 0;
  logic [1:0]  ev_marker = 0;
  logic [1:0]  ev_lock_loss = 0;
  logic        ev_error_block = 0;
  logic        ev_train_restart = 0;

  port_regs u_port_regs (
    .clk(clk),
    .rst(rst),
    .req_valid(reg_req_valid),
    .req_write(reg_req_write),
    .req_addr(reg_req_addr),
    .req_wdata(reg_req_wdata),
    .rsp_valid(reg_rsp_valid),
    .rsp_rdata(reg_rsp_rdata),
    .port_enable(reg_port_enable),
    .fec_enable(reg_fec_enable),
    .restart(reg_restart),
    .train_timeout(reg_train_timeout),
    .block_lock(st_block_lock),
    .cw_lock(st_cw_lock),
    .aligned(st_aligned),
    .train_state(st_train_state),
    .link_active(st_link_active),
    .fec_applied(st_fec_applied),
    .partner_fec_request(st_partner_fec),
    .cw_corrected_step(ev_cw_corrected),
    .cw_uncorrectable_step(ev_cw_uncorrectable),
    .symbols_corrected_step(ev_symbols),
    .marker_mismatch_step(ev_marker),
    .lock_loss_step(ev_lock_loss),
    .error_block_step(ev_error_block),
    .train_restart_step(ev_train_restart)
  );

  // One access; the response must come in the cycle after the request
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [15:0] wdata, output logic [15:0] rdata);
    reg_req_valid = 1;
    reg_req_write = write;
    reg_req_addr = address;
    reg_req_wdata = wdata;
    step();
    reg_req_valid = 0;
    reg_req_write = 0;
    check(reg_rsp_valid === 1'b1, $sformatf("response to address %02h one cycle after the request", address));
    rdata = reg_rsp_rdata;
    if (write) begin
      check(reg_rsp_rdata === 16'h0000, "write response data zero");
    end
    step();
    check(reg_rsp_valid === 1'b0, "response valid for one cycle");
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] value;
    reg_access(0, address, 16'h0000, value);
    check(value === expected, $sformatf("register %02h read %04h, expected %04h", address, value, expected));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] wdata);
    logic [15:0] value;
    reg_access(1, address, wdata, value);
  endtask

  // One event on every counter input, from this cycle on or off
  task automatic hold_events(input bit on);
    ev_cw_corrected = 2'(on);
    ev_cw_uncorrectable = 2'(on);
    ev_symbols = 3'(on);
    ev_marker = 2'(on);
    ev_lock_loss = 2'(on);
    ev_error_block = on;
    ev_train_restart = on;
  endtask

  // A CONTROL write whose request cycle carries an event on every input,
  // followed by events in the next cycle
  task automatic hold_request(input logic [15:0] control);
    hold_events(1);
    reg_req_valid = 1;
    reg_req_write = 1;
    reg_req_addr = REG_CONTROL;
    reg_req_wdata = control;
    step();
    reg_req_valid = 0;
    reg_req_write = 0;
    step();
    hold_events(0);
  endtask

  task automatic test_port_regs();
    logic [15:0] value;
    $display("port_regs");
    reg_expect(REG_ID, 16'h7B05);
    reg_expect(REG_CONTROL, 16'h0003);
    reg_expect(REG_STATUS, 16'h0000);
    reg_expect(REG_TRAIN_TIMEOUT, 16'h0040);
    for (int address = REG_CW_CORRECTED; address <= REG_TRAIN_RESTARTS; address++) begin
      reg_expect(8'(address), 16'h0000);
    end
    reg_expect(8'h0B, 16'h0000);
    reg_expect(8'hFF, 16'h0000);
    check(reg_port_enable && reg_fec_enable, "control reset value drives enables");

    // control, restart pulse
    reg_req_valid = 1;
    reg_req_write = 1;
    reg_req_addr = REG_CONTROL;
    reg_req_wdata = 16'h0006;
    step();
    reg_req_valid = 0;
    check(reg_restart === 1'b1 && reg_port_enable === 1'b0 && reg_fec_enable === 1'b1, "control write takes effect with restart pulse");
    step();
    check(reg_restart === 1'b0, "restart is one cycle");
    reg_expect(REG_CONTROL, 16'h0002);
    reg_write(REG_CONTROL, 16'h0001);
    reg_expect(REG_CONTROL, 16'h0001);
    reg_write(REG_CONTROL, 16'h0003);
    reg_write(REG_TRAIN_TIMEOUT, 16'h1234);
    reg_expect(REG_TRAIN_TIMEOUT, 16'h1234);
    check(reg_train_timeout === 16'h1234, "timeout output");
    reg_write(REG_TRAIN_TIMEOUT, 16'h0040);
    reg_write(REG_ID, 16'hFFFF);
    reg_expect(REG_ID, 16'h7B05);
    reg_write(8'h0C, 16'hFFFF);
    reg_expect(8'h0C, 16'h0000);

    // status fields
    st_block_lock = 2'b10;
    st_cw_lock = 2'b01;
    st_aligned = 1;
    st_train_state = 3'd4;
    st_link_active = 1;
    st_fec_applied = 1;
    st_partner_fec = 1;
    step(2);
    reg_expect(REG_STATUS, 16'b00000_1_1_1_100_1_01_10);
    st_block_lock = 0;
    st_cw_lock = 0;
    st_aligned = 0;
    st_train_state = 0;
    st_link_active = 0;
    st_fec_applied = 0;
    st_partner_fec = 0;

    // counters: events, steps of several, write and event in the same cycle
    ev_cw_corrected = 2;
    ev_cw_uncorrectable = 1;
    ev_symbols = 4;
    ev_marker = 2;
    ev_lock_loss = 1;
    ev_error_block = 1;
    ev_train_restart = 1;
    step(3);
    ev_cw_corrected = 0;
    ev_cw_uncorrectable = 0;
    ev_symbols = 0;
    ev_marker = 0;
    ev_lock_loss = 0;
    ev_error_block = 0;
    ev_train_restart = 0;
    step(2);
    reg_expect(REG_CW_CORRECTED, 16'd6);
    reg_expect(REG_CW_UNCORRECTABLE, 16'd3);
    reg_expect(REG_SYMBOLS_CORRECTED, 16'd12);
    reg_expect(REG_MARKER_MISMATCH, 16'd6);
    reg_expect(REG_LOCK_LOSS, 16'd3);
    reg_expect(REG_ERROR_BLOCKS, 16'd3);
    reg_expect(REG_TRAIN_RESTARTS, 16'd3);

    // the events are registered once inside, so an event driven one cycle
    // ahead of the write meets the write in the counter
    reg_req_valid = 0;
    ev_symbols = 3;
    step();
    ev_symbols = 0;
    reg_req_valid = 1;
    reg_req_write = 1;
    reg_req_addr = REG_SYMBOLS_CORRECTED;
    reg_req_wdata = 16'h0100;
    step();
    reg_req_valid = 0;
    step();
    reg_expect(REG_SYMBOLS_CORRECTED, 16'h0103);

    // saturation
    reg_write(REG_CW_CORRECTED, 16'hFFFE);
    ev_cw_corrected = 2;
    step(3);
    ev_cw_corrected = 0;
    step(2);
    reg_expect(REG_CW_CORRECTED, 16'hFFFF);
    reg_write(REG_CW_CORRECTED, 16'h0000);
    reg_expect(REG_CW_CORRECTED, 16'h0000);

    // Counter hold. A CONTROL write takes effect at the end of its request
    // cycle, so events at the inputs in that cycle still count and those of
    // the next cycle are dropped, on all seven counters alike.
    for (int address = REG_CW_CORRECTED; address <= REG_TRAIN_RESTARTS; address++) begin
      reg_write(8'(address), 16'h0000);
    end
    hold_request(16'h000B);
    step(4);
    hold_events(0);
    step(2);
    for (int address = REG_CW_CORRECTED; address <= REG_TRAIN_RESTARTS; address++) begin
      reg_expect(8'(address), 16'h0001);
    end
    reg_expect(REG_CONTROL, 16'h000B);
    check(reg_port_enable && reg_fec_enable, "enables kept with the hold set");

    // a write sets a held counter, and an event beside it is not added
    hold_events(1);
    reg_write(REG_ERROR_BLOCKS, 16'h0100);
    step(3);
    hold_events(0);
    step(2);
    reg_expect(REG_ERROR_BLOCKS, 16'h0100);
    reg_expect(REG_CW_CORRECTED, 16'h0001);

    // cleared: events in the request cycle are dropped, the next ones count
    hold_request(16'h0003);
    hold_events(0);
    step(2);
    reg_expect(REG_CONTROL, 16'h0003);
    reg_expect(REG_CW_CORRECTED, 16'h0002);
    reg_expect(REG_CW_UNCORRECTABLE, 16'h0002);
    reg_expect(REG_SYMBOLS_CORRECTED, 16'h0002);
    reg_expect(REG_MARKER_MISMATCH, 16'h0002);
    reg_expect(REG_LOCK_LOSS, 16'h0002);
    reg_expect(REG_ERROR_BLOCKS, 16'h0101);
    reg_expect(REG_TRAIN_RESTARTS, 16'h0002);

    // a reset clears the hold
    reg_write(REG_CONTROL, 16'h000B);
    rst = 1;
    step(5);
    rst = 0;
    step(2);
    reg_expect(REG_CONTROL, 16'h0003);
    for (int address = REG_CW_CORRECTED; address <= REG_TRAIN_RESTARTS; address++) begin
      reg_write(8'(address), 16'h0000);
    end

    // back-to-back requests, one outstanding at a time
    reg_req_valid = 1;
    reg_req_write = 0;
    reg_req_addr = REG_ID;
    step();
    reg_req_addr = REG_TRAIN_TIMEOUT;
    check(reg_rsp_valid && reg_rsp_rdata == 16'h7B05, "first of back-to-back reads");
    step();
    reg_req_valid = 0;
    check(reg_rsp_valid && reg_rsp_rdata == 16'h0040, "second of back-to-back reads");
    step();
  endtask

  // Lock loss flag, STATUS bit 11. The step input and the request are both
  // seen by the block in the cycle they are driven, so "same cycle" below is
  // one step() with both on.
  task automatic status_read(output logic [15:0] value);
    reg_access(0, REG_STATUS, 16'h0000, value);
  endtask

  task automatic expect_lock_lost(input bit expected, input string what);
    logic [15:0] value;
    status_read(value);
    check(value[11] === expected && value[15:12] === 4'h0,
          $sformatf("%s: STATUS %04h, lock_lost %0d expected", what, value, expected));
  endtask

  // One read of STATUS with a loss step `offset` cycles from its request
  // cycle (-1 before, 0 in it, 1 in the response cycle)
  task automatic read_against_loss(input int offset, input logic [1:0] loss, output logic [15:0] value);
    if (offset < 0) begin
      ev_lock_loss = loss;
      step();
      ev_lock_loss = 0;
    end
    reg_req_valid = 1;
    reg_req_write = 0;
    reg_req_addr = REG_STATUS;
    ev_lock_loss = (offset == 0) ? loss : 2'd0;
    step();
    reg_req_valid = 0;
    ev_lock_loss = (offset > 0) ? loss : 2'd0;
    check(reg_rsp_valid === 1'b1, "response to a read of STATUS");
    value = reg_rsp_rdata;
    step();
    ev_lock_loss = 0;
  endtask

  task automatic test_lock_lost();
    logic [15:0] value;
    logic [15:0] count;
    $display("port_regs lock_lost");
    rst = 1;
    step(3);
    rst = 0;
    step(2);
    reg_expect(REG_ID, 16'h7B05);
    expect_lock_lost(0, "after reset");

    // one loss, on either lane or both
    for (int loss = 1; loss <= 3; loss++) begin
      ev_lock_loss = (loss == 3) ? 2'd2 : 2'd1;
      step();
      ev_lock_loss = 0;
      step(2);
      expect_lock_lost(1, $sformatf("after a loss step of %0d", (loss == 3) ? 2 : 1));
      expect_lock_lost(0, "read again");
    end

    // reads of other registers, STATUS on the bus without valid, and writes
    // of STATUS leave it set
    ev_lock_loss = 1;
    step();
    ev_lock_loss = 0;
    reg_expect(REG_CONTROL, 16'h0003);
    reg_access(0, REG_TRAIN_TIMEOUT, 16'h0000, value);
    reg_req_addr = REG_STATUS;
    reg_req_write = 0;
    step(3);
    reg_req_addr = 0;
    reg_write(REG_STATUS, 16'h0000);
    reg_write(REG_STATUS, 16'hFFFF);
    expect_lock_lost(1, "after other reads, an idle bus and STATUS writes");
    expect_lock_lost(0, "read again after STATUS writes");
    reg_write(REG_STATUS, 16'hFFFF);
    expect_lock_lost(0, "STATUS written with lock_lost clear");

    // the clearing read against a loss in the cycle before, the same cycle, and after
    read_against_loss(-1, 2'd1, value);
    check(value[11] === 1'b1, $sformatf("loss in the cycle before the read: STATUS %04h", value));
    expect_lock_lost(0, "read after a loss in the cycle before the read");
    read_against_loss(0, 2'd1, value);
    check(value[11] === 1'b0, $sformatf("loss in the cycle of the read, flag clear before: STATUS %04h", value));
    expect_lock_lost(1, "read after a loss in the cycle of the read");
    expect_lock_lost(0, "second read after a loss in the cycle of the read");
    read_against_loss(1, 2'd2, value);
    check(value[11] === 1'b0, $sformatf("loss in the cycle after the read: STATUS %04h", value));
    expect_lock_lost(1, "read after a loss in the cycle after the read");
    ev_lock_loss = 1;
    step();
    ev_lock_loss = 0;
    read_against_loss(0, 2'd2, value);
    check(value[11] === 1'b1, $sformatf("loss in the cycle of the read, flag set before: STATUS %04h", value));
    expect_lock_lost(1, "read after a loss in the cycle of a clearing read");
    expect_lock_lost(0, "second read after a loss in the cycle of a clearing read");

    // counters held: the flag is set and LOCK_LOSS does not move
    reg_write(REG_LOCK_LOSS, 16'h0000);
    reg_write(REG_CONTROL, 16'h000B);
    for (int loss = 1; loss <= 2; loss++) begin
      ev_lock_loss = 2'(loss);
      step();
      ev_lock_loss = 0;
      step(2);
      expect_lock_lost(1, $sformatf("after a loss step of %0d with the counters held", loss));
      expect_lock_lost(0, "read again with the counters held");
    end
    reg_access(0, REG_LOCK_LOSS, 16'h0000, count);
    check(count === 16'h0000, $sformatf("LOCK_LOSS %04h after losses with the counters held", count));
    reg_write(REG_CONTROL, 16'h0003);
    ev_lock_loss = 2;
    step();
    ev_lock_loss = 0;
    step(2);
    reg_access(0, REG_LOCK_LOSS, 16'h0000, count);
    check(count === 16'h0002, $sformatf("LOCK_LOSS %04h after a step of 2 with the hold cleared", count));

    // a reset clears it
    rst = 1;
    step(3);
    rst = 0;
    step(2);
    expect_lock_lost(0, "after a reset with lock_lost set");
    reg_expect(REG_LOCK_LOSS, 16'h0000);
  endtask

  // ------------------------------------------------------------------
  // link_training
  logic            lt_port_enable = 1;
  logic            lt_restart = 0;
  logic [15:0]     lt_timeout = 16'h0040;
  logic            lt_aligned = 0;
  logic [1:0]      lt_train_valid = 0;
  logic [1:0][7:0] lt_train_code = 0;
  logic [1:0][7:0] lt_train_lane = 0;
  logic [1:0]      lt_train_fec = 0;
  logic [1:0]      lt_other_valid = 0;
  logic            lt_fec_sent = 0;
  logic [2:0]      lt_state;
  logic            lt_link_active;
  logic            lt_partner_fec;
  logic            lt_timeout_event;
  int              lt_timeouts = 0;

  link_training u_link_training (
    .clk(clk),
    .rst(rst),
    .port_enable(lt_port_enable),
    .restart(lt_restart),
    .train_timeout(lt_timeout),
    .aligned(lt_aligned),
    .rx_train_valid(lt_train_valid),
    .rx_train_code(lt_train_code),
    .rx_train_lane(lt_train_lane),
    .rx_train_fec(lt_train_fec),
    .rx_other_valid(lt_other_valid),
    .tx_fec_sent(lt_fec_sent),
    .state(lt_state),
    .link_active(lt_link_active),
    .partner_fec_request(lt_partner_fec),
    .timeout_event(lt_timeout_event)
  );

  int              lt_timeout_cycle [$];

  always @(posedge clk) begin
    if (lt_timeout_event) begin
      lt_timeouts <= lt_timeouts + 1;
      lt_timeout_cycle.push_back(cycle);
    end
  end

  always @(negedge clk) begin
    if (!rst) begin
      check(lt_link_active === (lt_state == 3'd4), "link_active exactly while active");
    end
  end

  // One merge position: both lanes' blocks, lane 0 first
  task automatic lt_position(input logic [7:0] code0, input logic [7:0] lane0, input logic [7:0] code1, input logic [7:0] lane1, input bit fec = 1);
    lt_train_valid = 2'b11;
    lt_train_code = {code1, code0};
    lt_train_lane = {lane1, lane0};
    lt_train_fec = {fec, fec};
    step();
    lt_train_valid = 0;
    step(2);
  endtask

  task automatic lt_reach_fec();
    lt_aligned = 1;
    for (int i = 0; i < 4; i++) begin
      lt_position(TS_LOCK, 0, TS_LOCK, 1);
    end
    step();
    check(lt_state == 3'd2, "lock to lane after 8 training blocks");
    for (int i = 0; i < 4; i++) begin
      lt_position(TS_LANE, 0, TS_LANE, 1);
    end
    step();
    check(lt_state == 3'd3, "lane to FEC after 8 own-lane blocks");
  endtask

  task automatic test_link_training();
    $display("link_training");
    check(lt_state == 3'd1 && !lt_link_active, "starts in lock");

    // lock needs alignment as well as the blocks
    for (int i = 0; i < 4; i++) begin
      lt_position(TS_LOCK, 0, TS_LOCK, 1);
    end
    step();
    check(lt_state == 3'd1, "stays in lock while not aligned");
    lt_aligned = 1;
    for (int i = 0; i < 3; i++) begin
      lt_position(TS_LOCK, 0, TS_LOCK, 1);
    end
    step();
    check(lt_state == 3'd1, "stays in lock after 6 blocks");
    lt_position(TS_LANE, 0, TS_FEC, 1);
    step();
    check(lt_state == 3'd2, "any training code counts in lock");

    // lane numbers must match the lane of arrival
    for (int i = 0; i < 6; i++) begin
      lt_position(TS_LANE, 1, TS_LANE, 0);
    end
    step();
    check(lt_state == 3'd2, "crossed lane numbers are not counted");
    for (int i = 0; i < 3; i++) begin
      lt_position(TS_LANE, 0, TS_FEC, 1);
    end
    step();
    check(lt_state == 3'd2, "six own-lane blocks are not enough");
    lt_position(TS_FEC, 0, TS_LANE, 1);
    step();
    check(lt_state == 3'd3, "lane to FEC");

    // FEC: eight received but fewer than 16 sent
    for (int i = 0; i < 4; i++) begin
      lt_position(TS_FEC, 0, TS_FEC, 1, 0);
    end
    step();
    check(lt_state == 3'd3, "FEC waits for 16 sent");
    check(lt_partner_fec == 0, "partner FEC request follows the received bit");
    for (int i = 0; i < 7; i++) begin
      lt_fec_sent = 1;
      step();
      lt_fec_sent = 0;
      step(2);
    end
    check(lt_state == 3'd3, "14 sent is not enough");
    lt_fec_sent = 1;
    step();
    lt_fec_sent = 0;
    step(2);
    check(lt_state == 3'd4 && lt_link_active, "FEC to active");

    // code 1 while active returns to lock
    lt_position(TS_LOCK, 0, TS_LOCK, 1);
    check(lt_state == 3'd1 && !lt_link_active, "code 1 while active drops to lock");

    // FEC left on a non-training block after a code 3 block
    lt_reach_fec();
    for (int i = 0; i < 8; i++) begin
      lt_fec_sent = 1;
      step();
      lt_fec_sent = 0;
      step(2);
    end
    lt_other_valid = 2'b11;
    step();
    lt_other_valid = 0;
    step(2);
    check(lt_state == 3'd3, "non-training block before any code 3 does not end FEC");
    lt_position(TS_FEC, 0, TS_FEC, 1);
    lt_other_valid = 2'b01;
    step();
    lt_other_valid = 0;
    step(2);
    check(lt_state == 3'd4, "non-training block after code 3 ends FEC");

    // loss of alignment
    lt_aligned = 0;
    step(2);
    check(lt_state == 3'd1, "loss of alignment drops to lock");

    // restart and port disable
    lt_reach_fec();
    lt_restart = 1;
    step();
    lt_restart = 0;
    step();
    check(lt_state == 3'd1, "restart drops to lock");
    lt_reach_fec();
    lt_port_enable = 0;
    step(2);
    check(lt_state == 3'd1, "disabled port drops to lock");
    for (int i = 0; i < 4; i++) begin
      lt_position(TS_LOCK, 0, TS_LOCK, 1);
    end
    step();
    check(lt_state == 3'd1, "disabled port is held in lock");
    lt_port_enable = 1;

    // timeout: one unit of 256 cycles from the entry to lock; the restart is
    // itself an entry to lock, one cycle after the timeout
    lt_timeout = 16'h0001;
    lt_restart = 1;
    begin
      int entry;
      entry = cycle + 1;
      step();
      lt_restart = 0;
      lt_timeout_cycle.delete();
      step(600);
      check(lt_timeout_cycle.size() == 2, $sformatf("two timeouts in 600 cycles, saw %0d", lt_timeout_cycle.size()));
      if (lt_timeout_cycle.size() == 2) begin
        check(lt_timeout_cycle[0] == entry + 256, $sformatf("timeout %0d cycles after entering lock", lt_timeout_cycle[0] - entry));
        check(lt_timeout_cycle[1] == lt_timeout_cycle[0] + 257, "next timeout 256 cycles after the restart");
      end
    end
    lt_timeout = 16'h0000;
    begin
      int start;
      start = lt_timeouts;
      step(600);
      check(lt_timeouts == start, "a timeout of zero never fires");
    end
    lt_timeout = 16'h0040;
    lt_aligned = 0;
    step(2);
  endtask

  // ------------------------------------------------------------------
  // tx_stripe
  logic        ts_in_valid = 0;
  logic [1:0]  ts_in_kind = 0;
  logic [63:0] ts_in_data = 0;
  logic        ts_credit;
  logic        ts_link_active = 0;
  logic [2:0]  ts_state = 3'd1;
  logic        ts_fec_request = 1;
  logic        ts_fec_sent;
  logic        ts_take = 0;
  block_kind_t ts_kind0;
  logic [63:0] ts_data0;
  block_kind_t ts_kind1;
  logic [63:0] ts_data1;

  tx_stripe u_tx_stripe (
    .clk(clk),
    .rst(rst),
    .in_valid(ts_in_valid),
    .in_kind(ts_in_kind),
    .in_data(ts_in_data),
    .credit(ts_credit),
    .link_active(ts_link_active),
    .train_state(ts_state),
    .fec_request(ts_fec_request),
    .fec_sent(ts_fec_sent),
    .take(ts_take),
    .lane0_kind(ts_kind0),
    .lane0_data(ts_data0),
    .lane1_kind(ts_kind1),
    .lane1_data(ts_data1)
  );

  // The top's side: credits, a sender and the expected stream
  int          ts_credits = TX_CREDITS;
  int          ts_credits_returned = 0;
  int          ts_sent = 0;
  bit          ts_sending = 0;
  logic [65:0] ts_expected [$];
  int          ts_taken_blocks = 0;
  int          ts_idle_slots = 0;
  int          ts_credit_delay [$];

  // Credit return reaches the sender two cycles later, as through the top's registers
  always @(posedge clk) begin
    if (ts_credit) begin
      ts_credits_returned <= ts_credits_returned + 1;
    end
  end

  task automatic ts_send_one(input logic [1:0] kind, input logic [63:0] data);
    ts_in_valid = 1;
    ts_in_kind = kind;
    ts_in_data = data;
    ts_sent++;
    if (ts_link_active) begin
      ts_expected.push_back({kind, data});
    end
    step();
    ts_in_valid = 0;
  endtask

  // Check the blocks given to the lanes at a take, as sampled by the lanes.
  // A filler idle has zero data, a reserved block goes out as idle with its data.
  always @(posedge clk) begin
    if (ts_take && ts_link_active && !rst) begin
      for (int lane = 0; lane < 2; lane++) begin
        block_kind_t kind;
        logic [63:0] data;
        kind = (lane == 0) ? ts_kind0 : ts_kind1;
        data = (lane == 0) ? ts_data0 : ts_data1;
        if (kind == KIND_IDLE && data == 64'h0) begin
          ts_idle_slots++;
        end else if (ts_expected.size() == 0) begin
          check(0, "lane given a block nobody sent");
        end else begin
          logic [65:0] expected;
          block_kind_t expected_kind;
          expected = ts_expected.pop_front();
          case (expected[65:64])
            TP_DATA: expected_kind = KIND_DATA;
            TP_START: expected_kind = KIND_START;
            TP_END: expected_kind = KIND_END;
            default: expected_kind = KIND_IDLE;
          endcase
          check(kind == expected_kind, $sformatf("lane %0d kind %0d expected %0d", lane, kind, expected_kind));
          check(data == expected[63:0], $sformatf("lane %0d data %h expected %h", lane, data, expected[63:0]));
          ts_taken_blocks++;
        end
      end
    end
  end

  task automatic test_tx_stripe();
    int gap;
    $display("tx_stripe");

    // training while not active
    ts_state = 3'd3;
    ts_fec_request = 1;
    step(2);
    check(ts_kind0 == KIND_TRAIN && ts_kind1 == KIND_TRAIN, "training blocks while not active");
    check(ts_data0[15:8] == TS_FEC && ts_data0[23:16] == 8'd0 && ts_data0[24] == 1'b1, "lane 0 training payload");
    check(ts_data1[15:8] == TS_FEC && ts_data1[23:16] == 8'd1 && ts_data1[24] == 1'b1, "lane 1 training payload");
    check(ts_data0[63:25] == 0 && ts_data1[63:25] == 0, "training bytes 4 to 7 zero");
    ts_take = 1;
    step();
    ts_take = 0;
    #0.1;
    check(ts_fec_sent == 0, "fec_sent only with take");
    ts_take = 1;
    #0.1;
    check(ts_fec_sent == 1, "fec_sent with a take of FEC training");
    step();
    ts_take = 0;
    ts_state = 3'd1;
    step(2);
    check(ts_data0[15:8] == TS_LOCK && ts_data1[15:8] == TS_LOCK, "training code follows the state");

    // blocks received while not active are discarded, credits returned
    ts_credits_returned = 0;
    for (int i = 0; i < 8; i++) begin
      ts_send_one(2'(i), {32'hDEAD0000, 32'(i)});
    end
    step(20);
    check(ts_credits_returned == 8, $sformatf("credits returned while not active: %0d", ts_credits_returned));

    // active: full-rate sender against lane takes
    ts_state = 3'd4;
    ts_link_active = 1;
    ts_credits = TX_CREDITS;
    ts_credits_returned = 0;
    ts_sent = 0;
    step(5);
    check(ts_kind0 == KIND_IDLE && ts_kind1 == KIND_IDLE, "idle when empty");
    fork
      begin
        // sender: sends while it holds credits; credits return with two cycles of delay
        int used;
        used = 0;
        for (int i = 0; i < 400; i++) begin
          while (used - ts_credits_returned_delayed() >= TX_CREDITS) begin
            step();
          end
          ts_send_one((i % 7 == 3) ? TP_START : ((i % 7 == 6) ? TP_END : ((i % 53 == 5) ? TP_ERROR : TP_DATA)), {$urandom(), $urandom()});
          used++;
          if ((i % 37) == 0) begin
            step(($urandom() % 5) + 1);
          end
        end
      end
      begin
        // lanes: takes every 1 to 4 cycles
        for (int i = 0; i < 400; i++) begin
          gap = (i < 40) ? 1 : (($urandom() % 4) + 1);
          step(gap - 1);
          ts_take = 1;
          step();
          ts_take = 0;
        end
      end
    join
    step(10);
    while (ts_expected.size() != 0) begin
      ts_take = 1;
      step();
      ts_take = 0;
      step(2);
    end
    step(12);
    check(ts_expected.size() == 0, "every block reached a lane");
    check(ts_credits_returned == ts_sent, $sformatf("credits %0d for %0d blocks", ts_credits_returned, ts_sent));

    // link drop with a full buffer: everything held is discarded and credited
    ts_credits_returned = 0;
    ts_sent = 0;
    for (int i = 0; i < 8; i++) begin
      ts_send_one(TP_DATA, 64'(i));
    end
    ts_link_active = 0;
    ts_expected.delete();
    ts_send_one(TP_DATA, 64'hF00D);
    step(20);
    check(ts_credits_returned == ts_sent, $sformatf("credits after link drop %0d for %0d blocks", ts_credits_returned, ts_sent));
    check(ts_kind0 == KIND_TRAIN, "training after link drop");
    ts_state = 3'd1;
    step(2);
  endtask

  // credits seen by the sender two cycles after the partition's output
  int ts_returned_history [3];
  always @(posedge clk) begin
    ts_returned_history[2] <= ts_returned_history[1];
    ts_returned_history[1] <= ts_returned_history[0];
    ts_returned_history[0] <= ts_credits_returned;
  end

  function automatic int ts_credits_returned_delayed();
    return ts_returned_history[2];
  endfunction

  // ------------------------------------------------------------------
  // rx_bond
  logic              rb_lanes_reset = 0;
  logic              rb_fec_enable = 1;
  logic [1:0]        rb_cw_begin = 0;
  logic [1:0][15:0]  rb_cw_begin_seq = 0;
  logic              rb_lane_fec;
  logic [1:0]        rb_cw_lock = 2'b11;
  logic [1:0]        rb_cw_arrived = 0;
  logic [1:0][15:0]  rb_cw_arrived_seq = 0;
  logic              rb_read_start;
  logic              rb_aligned;
  logic [1:0]        rb_blk_valid = 0;
  block_kind_t [1:0] rb_blk_kind;
  logic [1:0][63:0]  rb_blk_data = 0;
  logic [1:0][4:0]   rb_blk_index = 0;
  logic [1:0]        rb_verdict_valid = 0;
  logic [1:0]        rb_verdict_bad = 0;
  logic              rb_tp_valid;
  logic [63:0]       rb_tp_data;
  logic [1:0]        rb_tp_kind;
  logic              rb_verdict_out;
  logic              rb_verdict_good;
  logic              rb_error_event;
  logic [1:0]        rb_train_valid;
  logic [1:0][7:0]   rb_train_code;
  logic [1:0][7:0]   rb_train_lane;
  logic [1:0]        rb_train_fec;
  logic [1:0]        rb_other_valid;

  rx_bond u_rx_bond (
    .clk(clk),
    .rst(rst),
    .lanes_reset(rb_lanes_reset),
    .fec_enable(rb_fec_enable),
    .cw_begin(rb_cw_begin),
    .cw_begin_seq(rb_cw_begin_seq),
    .lane_fec_enable(rb_lane_fec),
    .cw_lock(rb_cw_lock),
    .cw_arrived(rb_cw_arrived),
    .cw_arrived_seq(rb_cw_arrived_seq),
    .read_start(rb_read_start),
    .aligned(rb_aligned),
    .blk_valid(rb_blk_valid),
    .blk_kind(rb_blk_kind),
    .blk_data(rb_blk_data),
    .blk_index(rb_blk_index),
    .verdict_valid(rb_verdict_valid),
    .verdict_bad(rb_verdict_bad),
    .tp_valid(rb_tp_valid),
    .tp_data(rb_tp_data),
    .tp_kind(rb_tp_kind),
    .tp_verdict_valid(rb_verdict_out),
    .tp_verdict_good(rb_verdict_good),
    .error_event(rb_error_event),
    .train_valid(rb_train_valid),
    .train_code(rb_train_code),
    .train_lane(rb_train_lane),
    .train_fec(rb_train_fec),
    .other_valid(rb_other_valid)
  );

  // Expected transport output: cycle, kind, data
  typedef struct {
    int          at;
    logic [1:0]  kind;
    logic [63:0] data;
  } tp_entry_t;

  tp_entry_t rb_expected [$];
  int        rb_verdict_at [$];
  bit        rb_verdict_expected_good [$];
  int        rb_read_starts = 0;
  int        rb_last_read_start = 0;
  int        rb_training_seen = 0;

  always @(posedge clk) begin
    if (rb_read_start) begin
      rb_read_starts <= rb_read_starts + 1;
      rb_last_read_start <= cycle;
    end
  end

  // Monitor, sampled before the edge
  always @(negedge clk) begin
    if (!rst) begin
      if (rb_tp_valid) begin
        if (rb_expected.size() == 0) begin
          check(0, "unexpected block on tp_rx");
        end else begin
          tp_entry_t expected;
          expected = rb_expected.pop_front();
          check(expected.at == cycle, $sformatf("tp_rx block in cycle %0d, expected %0d", cycle, expected.at));
          check(expected.kind == rb_tp_kind, $sformatf("tp_rx kind %0d, expected %0d", rb_tp_kind, expected.kind));
          check(expected.data == rb_tp_data, "tp_rx data");
        end
        check(rb_error_event == (rb_tp_kind == TP_ERROR), "error event with errored block");
      end else begin
        check(rb_tp_data == 64'h0 && rb_tp_kind == 2'd0, "tp_rx idle bus is zero");
      end
      if (rb_verdict_out) begin
        if (rb_verdict_at.size() == 0) begin
          check(0, "unexpected verdict");
        end else begin
          int  at;
          bit  good;
          at = rb_verdict_at.pop_front();
          good = rb_verdict_expected_good.pop_front();
          check(at == cycle, $sformatf("verdict in cycle %0d, expected %0d", cycle, at));
          check(good == rb_verdict_good, $sformatf("verdict good %0d, expected %0d", rb_verdict_good, good));
        end
      end
      if (rb_train_valid != 0) begin
        rb_training_seen++;
      end
    end
  end

  task automatic rb_arrive(input int skew, input logic [15:0] seq0, input logic [15:0] seq1);
    // skew > 0: lane 1 later; skew < 0: lane 0 later
    if (skew == 0) begin
      rb_cw_arrived = 2'b11;
      rb_cw_arrived_seq = {seq1, seq0};
      step();
      rb_cw_arrived = 0;
    end else begin
      rb_cw_arrived = (skew > 0) ? 2'b01 : 2'b10;
      rb_cw_arrived_seq = {seq1, seq0};
      step();
      rb_cw_arrived = 0;
      step(((skew > 0) ? skew : -skew) - 1);
      rb_cw_arrived = (skew > 0) ? 2'b10 : 2'b01;
      step();
      rb_cw_arrived = 0;
    end
  endtask

  function automatic block_kind_t rb_pattern_kind(input int seq, input int lane, input int position);
    int value;
    value = (seq * 7 + lane * 3 + position * 5) % 11;
    case (value)
      0: return KIND_IDLE;
      1: return KIND_TRAIN;
      2: return KIND_START;
      3: return KIND_END;
      default: return KIND_DATA;
    endcase
  endfunction

  // One pair read: positions every `gap` cycles from `first` cycles after read_start
  task automatic rb_read_pair(input int seq, input int gap, input int verdict_delay, input bit bad0, input bit bad1, input int error_position);
    bit good;
    int last_out;
    int last_position;
    int verdict_cycle;
    step(2);
    for (int position = 0; position < 23; position++) begin
      for (int lane = 0; lane < 2; lane++) begin
        block_kind_t kind;
        logic [63:0] data;
        kind = rb_pattern_kind(seq, lane, position);
        if (position == error_position && lane == 1) begin
          kind = KIND_ERROR;
        end
        data = {$urandom(), $urandom()};
        if (kind == KIND_TRAIN) begin
          data[15:8] = TS_LANE;
          data[23:16] = 8'(lane);
        end
        rb_blk_kind[lane] = kind;
        rb_blk_data[lane] = data;
        rb_blk_index[lane] = 5'(position);
        if (kind inside {KIND_DATA, KIND_START, KIND_END, KIND_ERROR}) begin
          tp_entry_t entry;
          entry.at = cycle + 2 + lane;
          entry.kind = kind[1:0];
          entry.data = (kind == KIND_DATA) ? data : 64'h0;
          rb_expected.push_back(entry);
        end
      end
      rb_blk_valid = 2'b11;
      last_position = cycle;
      last_out = cycle + 3;
      step();
      rb_blk_valid = 0;
      step(gap - 1);
    end
    good = !bad0 && !bad1 && (error_position < 0);
    verdict_cycle = last_position + verdict_delay;
    if (cycle < verdict_cycle) begin
      step(verdict_cycle - cycle);
    end
    verdict_cycle = cycle;
    if (verdict_cycle <= last_out) begin
      rb_verdict_at.push_back(last_out + 1);
    end else begin
      rb_verdict_at.push_back(verdict_cycle + 1);
    end
    rb_verdict_expected_good.push_back(good);
    rb_verdict_valid = 2'b11;
    rb_verdict_bad = {bad1, bad0};
    step();
    rb_verdict_valid = 0;
    rb_verdict_bad = 0;
    step(8);
  endtask

  task automatic test_rx_bond();
    int starts;
    $display("rx_bond");

    // pairing at every skew up to 32 in both directions, and read_start timing
    for (int skew = -32; skew <= 32; skew++) begin
      int arrival;
      starts = rb_read_starts;
      rb_arrive(skew, 16'(100 + skew), 16'(100 + skew));
      arrival = cycle - 1;
      step();
      check(rb_read_starts == starts + 1, $sformatf("read_start for skew %0d", skew));
      check(rb_last_read_start == arrival + 1, $sformatf("read_start one cycle after the later arrival, skew %0d", skew));
      check(rb_aligned, $sformatf("aligned at skew %0d", skew));
      step(3);
    end

    // skew of 33 is not paired and drops alignment
    starts = rb_read_starts;
    rb_arrive(33, 16'd7, 16'd7);
    step(3);
    check(rb_read_starts == starts, "no read_start at skew 33");
    check(!rb_aligned, "not aligned at skew 33");
    rb_arrive(-33, 16'd8, 16'd8);
    step(3);
    check(rb_read_starts == starts, "no read_start at skew -33");

    // different sequence numbers are not paired
    rb_arrive(0, 16'd9, 16'd10);
    step(2);
    check(rb_read_starts == starts && !rb_aligned, "no pairing of different sequence numbers, same cycle");
    rb_arrive(5, 16'd11, 16'd12);
    step(2);
    check(rb_read_starts == starts && !rb_aligned, "no pairing of different sequence numbers, skewed");
    rb_arrive(4, 16'd13, 16'd13);
    step(2);
    check(rb_read_starts == starts + 1 && rb_aligned, "pairs again");

    // codeword lock lost on one lane
    rb_cw_lock = 2'b01;
    step(2);
    check(!rb_aligned, "alignment needs both codeword locks");
    rb_cw_lock = 2'b11;
    rb_arrive(1, 16'd14, 16'd14);
    step(2);
    check(rb_aligned, "aligned again");

    // merge order, latency and verdicts
    rb_read_pair(1, 2, 1, 0, 0, -1);
    rb_read_pair(2, 3, 2, 0, 0, -1);
    rb_read_pair(3, 4, 3, 1, 0, -1);
    rb_read_pair(4, 2, 1, 0, 1, -1);
    rb_read_pair(5, 5, 2, 0, 0, 11);
    rb_read_pair(6, 2, 6, 0, 0, -1);
    rb_read_pair(7, 3, 1, 1, 1, 0);
    step(10);
    check(rb_expected.size() == 0, $sformatf("%0d expected blocks never came", rb_expected.size()));
    check(rb_verdict_at.size() == 0, "every verdict came");
    check(rb_training_seen > 0, "training blocks delivered");

    // FEC setting changes at the later lane's codeword begin only
    rb_fec_enable = 0;
    step(3);
    check(rb_lane_fec == 1, "FEC setting held until a codeword begin");
    rb_cw_begin = 2'b01;
    rb_cw_begin_seq = {16'd0, 16'd20};
    step();
    rb_cw_begin = 0;
    step(5);
    check(rb_lane_fec == 1, "earlier lane's begin does not apply the setting");
    rb_cw_begin = 2'b10;
    rb_cw_begin_seq = {16'd20, 16'd20};
    #0.1;
    check(rb_lane_fec == 1, "later lane samples the old setting at its begin");
    step();
    rb_cw_begin = 0;
    check(rb_lane_fec == 0, "setting applied after the later lane's begin");
    rb_fec_enable = 1;
    rb_cw_begin = 2'b10;
    rb_cw_begin_seq = {16'd21, 16'd20};
    step();
    rb_cw_begin = 2'b01;
    rb_cw_begin_seq = {16'd21, 16'd21};
    step();
    rb_cw_begin = 0;
    check(rb_lane_fec == 1, "lane 0 later also applies");
    rb_fec_enable = 0;
    rb_cw_begin = 2'b11;
    rb_cw_begin_seq = {16'd22, 16'd22};
    step();
    rb_cw_begin = 0;
    check(rb_lane_fec == 0, "simultaneous begins apply");

    // lane reset clears the alignment
    rb_lanes_reset = 1;
    step();
    rb_lanes_reset = 0;
    check(!rb_aligned, "lane reset clears alignment");
    rb_fec_enable = 1;
    step(2);
  endtask

  // ------------------------------------------------------------------
  initial begin
    rb_blk_kind = {KIND_IDLE, KIND_IDLE};
    step(5);
    rst = 0;
    step(2);
    test_port_regs();
    test_lock_lost();
    test_link_training();
    test_tx_stripe();
    test_rx_bond();
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS port_units_tb");
    end else begin
      $display("FAIL port_units_tb");
    end
    $finish;
  end

endmodule
