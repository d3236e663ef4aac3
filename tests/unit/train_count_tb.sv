// Training block counts of link_training against the Link training table
`timescale 1ns / 1ps

module train_count_tb;
  import pcs_pkg::*;

  localparam logic [2:0] LOCK = 3'd1;
  localparam logic [2:0] LANE = 3'd2;
  localparam logic [2:0] FEC = 3'd3;
  localparam logic [2:0] ACTIVE = 3'd4;

  // A state holds at least this long when its count is not met, and is left
  // within the second limit after the block that meets it
  localparam int HOLD_CYCLES = 32;
  localparam int LEAVE_CYCLES = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic            port_enable = 1'b1;
  logic            restart = 1'b0;
  logic [15:0]     train_timeout = 16'h0000;
  logic            aligned = 1'b1;
  logic [1:0]      train_valid = 2'b00;
  logic [1:0][7:0] train_code = '0;
  logic [1:0][7:0] train_lane = '0;
  logic [1:0]      train_fec = 2'b00;
  logic [1:0]      other_valid = 2'b00;
  logic            fec_sent = 1'b0;
  logic [2:0]      state;
  logic            link_active;
  logic            partner_fec_request;
  logic            timeout_event;

  link_training u_link_training (
    .clk(clk),
    .rst(rst),
    .port_enable(port_enable),
    .restart(restart),
    .train_timeout(train_timeout),
    .aligned(aligned),
    .rx_train_valid(train_valid),
    .rx_train_code(train_code),
    .rx_train_lane(train_lane),
    .rx_train_fec(train_fec),
    .rx_other_valid(other_valid),
    .tx_fec_sent(fec_sent),
    .state(state),
    .link_active(link_active),
    .partner_fec_request(partner_fec_request),
    .timeout_event(timeout_event)
  );

  // Case bookkeeping
  int    errors = 0;
  string first_error = "";
  int    cases = 0;
  int    failed_cases = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      if (errors == 0) begin
        first_error = message;
      end
      errors++;
    end
  endtask

  task automatic step(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic begin_case();
    rst = 1'b1;
    port_enable = 1'b1;
    restart = 1'b0;
    train_timeout = 16'h0000;
    aligned = 1'b1;
    train_valid = 2'b00;
    train_code = '0;
    train_lane = '0;
    train_fec = 2'b00;
    other_valid = 2'b00;
    fec_sent = 1'b0;
    errors = 0;
    first_error = "";
    step(4);
    rst = 1'b0;
    step(2);
    check(state == LOCK, "not in lock after reset");
  endtask

  task automatic end_case(input string name);
    cases++;
    if (errors == 0) begin
      $display("PASS %s", name);
    end else begin
      failed_cases++;
      $display("FAIL %s: %s (%0d errors)", name, first_error, errors);
    end
  endtask

  // One merge position, lane 0's block ahead of lane 1's. Positions are two
  // cycles or more apart at the port.
  task automatic position(input logic [1:0] valid, input logic [7:0] code0, input logic [7:0] lane0,
                          input logic [7:0] code1, input logic [7:0] lane1);
    train_valid = valid;
    train_code = {code1, code0};
    train_lane = {lane1, lane0};
    train_fec = valid;
    step();
    train_valid = 2'b00;
    step(2);
  endtask

  task automatic both(input logic [7:0] code0, input logic [7:0] code1);
    position(2'b11, code0, 8'd0, code1, 8'd1);
  endtask

  task automatic lane0_alone(input logic [7:0] code, input logic [7:0] number = 8'd0);
    position(2'b01, code, number, 8'h00, 8'h00);
  endtask

  task automatic lane1_alone(input logic [7:0] code, input logic [7:0] number = 8'd1);
    position(2'b10, 8'h00, 8'h00, code, number);
  endtask

  task automatic other_block(input logic [1:0] valid);
    other_valid = valid;
    step();
    other_valid = 2'b00;
    step(2);
  endtask

  task automatic sent_pair();
    fec_sent = 1'b1;
    step();
    fec_sent = 1'b0;
    step(2);
  endtask

  // Expected states
  task automatic hold(input logic [2:0] expected, input string message);
    for (int i = 0; i < HOLD_CYCLES; i++) begin
      check(state == expected, $sformatf("%s (state %0d)", message, state));
      step();
    end
  endtask

  task automatic leave(input logic [2:0] expected, input string message);
    int waited;
    waited = 0;
    while (state != expected && waited < LEAVE_CYCLES) begin
      step();
      waited++;
    end
    check(state == expected, $sformatf("%s (state %0d)", message, state));
    check(link_active == (expected == ACTIVE), $sformatf("%s (link_active %0b)", message, link_active));
  endtask

  // Setup of a case, with blocks that the state counts, up to 16 positions
  task automatic reach(input logic [2:0] target);
    for (int i = 0; i < 16 && state != target; i++) begin
      case (state)
        LOCK: both(TS_LOCK, TS_LOCK);
        LANE: both(TS_LANE, TS_LANE);
        default: i = 16;
      endcase
    end
    check(state == target, $sformatf("setup did not reach state %0d (state %0d)", target, state));
  endtask

  // Lock: lanes aligned and 8 training blocks received
  task automatic lock_both_lanes();
    begin_case();
    for (int i = 0; i < 3; i++) begin
      both(TS_LOCK, TS_LOCK);
    end
    lane0_alone(TS_LOCK);
    hold(LOCK, "left lock after 7 blocks");
    lane1_alone(TS_LOCK);
    leave(LANE, "stayed in lock after the 8th block, on lane 1");
    end_case("lock_both_lanes");
  endtask

  task automatic lock_lane1_alone();
    begin_case();
    for (int i = 0; i < 7; i++) begin
      lane1_alone(TS_LOCK);
    end
    hold(LOCK, "left lock after 7 blocks on lane 1");
    lane1_alone(TS_LOCK);
    leave(LANE, "stayed in lock after 8 blocks on lane 1");
    end_case("lock_lane1_alone");
  endtask

  task automatic lock_any_code();
    begin_case();
    both(TS_LANE, TS_FEC);
    both(TS_FEC, TS_LOCK);
    both(TS_LOCK, TS_LANE);
    lane1_alone(TS_FEC, 8'd0);
    hold(LOCK, "left lock after 7 blocks of mixed codes");
    lane0_alone(TS_LANE, 8'd1);
    leave(LANE, "stayed in lock after 8 blocks of mixed codes");
    end_case("lock_any_code");
  endtask

  task automatic lock_needs_alignment();
    begin_case();
    aligned = 1'b0;
    for (int i = 0; i < 8; i++) begin
      both(TS_LOCK, TS_LOCK);
    end
    hold(LOCK, "left lock with the lanes not aligned");
    aligned = 1'b1;
    for (int i = 0; i < 4; i++) begin
      both(TS_LOCK, TS_LOCK);
    end
    leave(LANE, "stayed in lock after alignment and 8 blocks");
    end_case("lock_needs_alignment");
  endtask

  // Lane: 8 of code 2 or 3, each with the number of its own lane
  task automatic lane_wrong_numbers();
    begin_case();
    reach(LANE);
    for (int i = 0; i < 4; i++) begin
      position(2'b11, TS_LANE, 8'd1, TS_LANE, 8'd0);
      position(2'b11, TS_FEC, 8'd2, TS_FEC, 8'd3);
      position(2'b11, TS_LANE, 8'h80, TS_FEC, 8'h81);
      both(TS_LOCK, TS_LOCK);
    end
    hold(LANE, "left lane on blocks with wrong lane numbers or code 1");
    for (int i = 0; i < 3; i++) begin
      both(TS_LANE, TS_FEC);
    end
    lane0_alone(TS_LANE);
    hold(LANE, "left lane after 7 own-lane blocks");
    lane1_alone(TS_LANE);
    leave(FEC, "stayed in lane after the 8th own-lane block, on lane 1");
    end_case("lane_wrong_numbers");
  endtask

  task automatic lane_lane1_alone();
    begin_case();
    reach(LANE);
    for (int i = 0; i < 4; i++) begin
      lane1_alone(TS_LANE);
    end
    for (int i = 0; i < 3; i++) begin
      lane1_alone(TS_FEC);
    end
    hold(LANE, "left lane after 7 own-lane blocks on lane 1");
    lane1_alone(TS_FEC);
    leave(FEC, "stayed in lane after 8 own-lane blocks on lane 1");
    end_case("lane_lane1_alone");
  endtask

  task automatic lane_mixed_positions();
    begin_case();
    reach(LANE);
    for (int i = 0; i < 7; i++) begin
      position(2'b11, TS_LANE, 8'd1, TS_LANE, 8'd1);
    end
    hold(LANE, "left lane after 7 own-lane blocks on lane 1 beside wrong ones on lane 0");
    position(2'b11, TS_FEC, 8'd1, TS_FEC, 8'd1);
    leave(FEC, "stayed in lane after 8 own-lane blocks on lane 1 beside wrong ones on lane 0");
    end_case("lane_mixed_positions");
  endtask

  // FEC: 16 sent, 8 on each lane, and 8 of code 3 received, or a non-training
  // block after one of code 3
  task automatic fec_both_lanes();
    begin_case();
    reach(FEC);
    for (int i = 0; i < 8; i++) begin
      sent_pair();
    end
    for (int i = 0; i < 3; i++) begin
      both(TS_LANE, TS_LANE);
    end
    both(TS_LOCK, TS_LOCK);
    for (int i = 0; i < 3; i++) begin
      both(TS_FEC, TS_FEC);
    end
    lane0_alone(TS_FEC);
    hold(FEC, "left FEC after 7 blocks of code 3");
    lane1_alone(TS_FEC);
    leave(ACTIVE, "stayed in FEC after the 8th block of code 3, on lane 1");
    end_case("fec_both_lanes");
  endtask

  task automatic fec_lane1_alone();
    begin_case();
    reach(FEC);
    for (int i = 0; i < 8; i++) begin
      sent_pair();
    end
    for (int i = 0; i < 7; i++) begin
      lane1_alone(TS_FEC);
    end
    hold(FEC, "left FEC after 7 blocks of code 3 on lane 1");
    lane1_alone(TS_FEC);
    leave(ACTIVE, "stayed in FEC after 8 blocks of code 3 on lane 1");
    end_case("fec_lane1_alone");
  endtask

  task automatic fec_needs_sent();
    begin_case();
    reach(FEC);
    for (int i = 0; i < 4; i++) begin
      both(TS_FEC, TS_FEC);
    end
    for (int i = 0; i < 7; i++) begin
      sent_pair();
    end
    hold(FEC, "left FEC with 14 sent");
    sent_pair();
    leave(ACTIVE, "stayed in FEC with 16 sent and 8 received");
    end_case("fec_needs_sent");
  endtask

  task automatic fec_other_after_code3();
    begin_case();
    reach(FEC);
    for (int i = 0; i < 8; i++) begin
      sent_pair();
    end
    other_block(2'b11);
    hold(FEC, "left FEC on a non-training block before any of code 3");
    lane1_alone(TS_FEC);
    hold(FEC, "left FEC after one block of code 3 alone");
    other_block(2'b01);
    leave(ACTIVE, "stayed in FEC on a non-training block after one of code 3");
    end_case("fec_other_after_code3");
  endtask

  initial begin
    lock_both_lanes();
    lock_lane1_alone();
    lock_any_code();
    lock_needs_alignment();
    lane_wrong_numbers();
    lane_lane1_alone();
    lane_mixed_positions();
    fec_both_lanes();
    fec_lane1_alone();
    fec_needs_sent();
    fec_other_after_code3();

    if (failed_cases == 0) begin
      $display("PASS train_count_tb (%0d cases)", cases);
      $finish;
    end else begin
      $display("FAIL train_count_tb (%0d of %0d cases)", failed_cases, cases);
      $fatal(1, "train_count_tb failed");
    end
  end

  initial begin
    #100000;
    $display("FAIL train_count_tb: time-out");
    $fatal(1, "train_count_tb time-out");
  end

endmodule
