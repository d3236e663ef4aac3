`timescale 1ns/1ps
// FEC request bit of the training blocks, sent and received, at the pins of pcs_port
module pcs_port_fec_request_tb;
  import pcs_tb_pkg::*;

  logic        pcs_clk;
  logic        pcs_rst_n;
  logic [39:0] phy_rx_data;
  logic [39:0] phy_tx_data;
  logic        tp_rx_valid;
  logic [63:0] tp_rx_data;
  logic [1:0]  tp_rx_kind;
  logic        tp_rx_verdict_valid;
  logic        tp_rx_verdict_good;
  logic        tp_link_active;
  logic        tp_tx_valid;
  logic [63:0] tp_tx_data;
  logic [1:0]  tp_tx_kind;
  logic        tp_tx_credit;
  logic        reg_req_valid;
  logic        reg_req_write;
  logic [7:0]  reg_req_addr;
  logic [15:0] reg_req_wdata;
  logic        reg_rsp_valid;
  logic [15:0] reg_rsp_rdata;
  logic        scan_en;
  logic [7:0]  scan_in;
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Register map
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] CW_CORRECTED = 8'h04;
  localparam logic [7:0] CW_UNCORRECTABLE = 8'h05;
  localparam logic [7:0] SYMBOLS_CORRECTED = 8'h06;

  localparam logic [15:0] CONTROL_FEC_ON = 16'h0003;
  localparam logic [15:0] CONTROL_FEC_OFF = 16'h0001;
  localparam logic [15:0] RESTART_FEC_OFF = 16'h0005;

  // Training state codes in STATUS bits 7:5
  localparam int STATE_LOCK = 1;
  localparam int STATE_LANE = 2;
  localparam int STATE_FEC = 3;
  localparam int STATE_ACTIVE = 4;

  // Partner block plans: 0 idle, 1 to 3 training blocks of that code
  localparam int PLAN_IDLE = 0;

  localparam int RESET_CYCLES = 20;
  localparam int PAIR_CYCLES = 80;

  // A training block seen on the receive pins reaches STATUS within the
  // receive latency (100 cycles), the skew (32) and the register read (3).
  localparam int RX_MARGIN = 140;

  // FEC applied follows CONTROL at the second pair boundary after a write at
  // the latest, and the pair in the decoder is one more.
  localparam int APPLIED_SETTLE = 4 * PAIR_CYCLES + RX_MARGIN;

  // The specification gives no bound for a new fec_enable to reach the
  // transmit training blocks. We allow two codewords and judge no block in
  // between, which is still far shorter than a state's hold here.
  localparam int TX_SETTLE = 2 * PAIR_CYCLES;

  localparam longint WATCHDOG_CYCLES = 40000;

  // Run control
  int       seed;
  real      period_ns;
  tb_random rng;
  int       failures;
  string    first_failure;
  string    phase;
  longint   cycle;

  function automatic void fail(string text);
    failures++;
    if (failures == 1) begin
      first_failure = text;
    end
    if (failures <= 20) begin
      $display("ERROR [cycle %0d, %s] %s", cycle, phase, text);
    end
  endfunction

  // Clock
  initial begin
    period_ns = 0.969697;
    void'($value$plusargs("period_ns=%f", period_ns));
    pcs_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      pcs_clk = ~pcs_clk;
    end
  end

  // Watchdog on simulated time, in case the clock process stops
  initial begin
    #(60000.0);
    $display("BENCH FAIL watchdog expired in phase %s", phase);
    $finish;
  end

  //--------------------------------------------------------------------------
  // Link partner
  //--------------------------------------------------------------------------
  class pair_plan;
    logic [65:0] blocks[46];
  endclass

  partner_lane partner[2];
  int          partner_code;
  bit          partner_request;
  pair_plan    partner_custom[$];
  int          partner_inject_lane;
  int          partner_seq;
  int          partner_generation;
  longint      partner_pair_end[$];
  int          partner_pair_generation[$];
  int          partner_pairs_done;

  function automatic logic [65:0] control_block(logic [7:0] block_type, logic [7:0] byte1,
                                                logic [7:0] byte2, logic [7:0] byte3);
    return {32'h0, byte3, byte2, byte1, block_type, 2'b01};
  endfunction

  function automatic logic [65:0] training_block(int code, int lane, bit request);
    return control_block(8'h2D, 8'(code), 8'(lane), {7'h00, request});
  endfunction

  function automatic logic [65:0] idle_block();
    return control_block(8'h1E, 8'h00, 8'h00, 8'h00);
  endfunction

  function automatic logic [65:0] planned_block(int code, int position, bit request);
    if (code == PLAN_IDLE) begin
      return idle_block();
    end
    return training_block(code, position % 2, request);
  endfunction

  // One codeword pair from the current plan or the next custom one. Block j
  // of the bonded stream goes to lane j mod 2.
  function automatic void partner_push_pair();
    logic [65:0] lane_blocks[2][23];
    pair_plan plan;
    longint queued;
    plan = new();
    if (partner_custom.size() > 0) begin
      plan = partner_custom.pop_front();
    end else begin
      for (int j = 0; j < 46; j++) begin
        plan.blocks[j] = planned_block(partner_code, j, partner_request);
      end
    end
    for (int j = 0; j < 46; j++) begin
      lane_blocks[j % 2][j / 2] = plan.blocks[j];
    end
    for (int lane = 0; lane < 2; lane++) begin
      partner[lane].push_codeword(lane_blocks[lane], partner_seq);
    end
    partner_seq = (partner_seq + 1) % 65536;

    // one bit error in the payload of block 5, a single symbol error
    if (partner_inject_lane >= 0) begin
      int index;
      index = partner[partner_inject_lane].bits.size() - CODEWORD_BITS + 66 * 5 + 2 + rng.below(64);
      partner[partner_inject_lane].bits[index] = ~partner[partner_inject_lane].bits[index];
      partner_inject_lane = -1;
    end

    queued = partner[0].bits.size();
    if (partner[1].bits.size() > queued) begin
      queued = partner[1].bits.size();
    end
    partner_pair_end.push_back(cycle + (queued + 19) / 20);
    partner_pair_generation.push_back(partner_generation);
  endfunction

  function automatic void partner_cycle();
    while (partner[0].bits.size() < 2 * CODEWORD_BITS || partner[1].bits.size() < 2 * CODEWORD_BITS) begin
      partner_push_pair();
    end
    while (partner_pair_end.size() > 0 && partner_pair_end[0] <= cycle) begin
      void'(partner_pair_end.pop_front());
      if (partner_pair_generation.pop_front() == partner_generation) begin
        partner_pairs_done++;
      end
    end
    phy_rx_data = {partner[1].next_word(), partner[0].next_word()};
  endfunction

  function automatic void partner_plan_change();
    partner_generation++;
    partner_pairs_done = 0;
  endfunction

  //--------------------------------------------------------------------------
  // Transmit line: the FEC request bit of every training block
  //--------------------------------------------------------------------------
  port_monitor tx_monitor;
  longint      tx_origin;
  int          tx_checked[4][2];
  int          tx_blocks_skipped;

  typedef struct {
    longint cycle;
    bit     fec;
  } fec_write_t;

  fec_write_t  fec_writes[$];
  bit          fec_setting;
  longint      fec_setting_cycle;

  // Setting for a block whose first bit is on the pins in `line_cycle`; a
  // block inside the window after a change is not judged
  function automatic bit tx_expected(longint line_cycle, output bit known);
    bit fec;
    fec = 1'b1;
    known = 1'b1;
    foreach (fec_writes[i]) begin
      if (line_cycle >= fec_writes[i].cycle + TX_SETTLE) begin
        fec = fec_writes[i].fec;
      end else if (line_cycle >= fec_writes[i].cycle + 2 && fec_writes[i].fec != fec) begin
        known = 1'b0;
      end
    end
    return fec;
  endfunction

  function automatic void check_tx_pair(pair_rec pair);
    for (int j = 0; j < 46; j++) begin
      line_block_t blk;
      int code;
      bit request;
      bit expected;
      bit known;
      longint line_cycle;
      blk = pair.blocks[j];
      if (blk.uncertain || blk.kind != LK_TRAIN) begin
        continue;
      end
      code = int'(blk.data[15:8]);
      request = blk.data[24];
      if (code < 1 || code > 3) begin
        fail($sformatf("training block of code %0d sent in pair %0d", code, pair.seq));
        continue;
      end
      if (int'(blk.data[23:16]) != j % 2) begin
        fail($sformatf("training block on lane %0d carries lane number %0d", j % 2, blk.data[23:16]));
      end
      if (blk.data[63:25] != 0) begin
        fail($sformatf("training block of code %0d has bits set beside the FEC request: %h", code, blk.data));
      end
      line_cycle = tx_origin + blk.first_bit / 20;
      expected = tx_expected(line_cycle, known);
      if (!known) begin
        tx_blocks_skipped++;
        continue;
      end
      tx_checked[code][request]++;
      if (request != expected) begin
        fail($sformatf("training block of code %0d on lane %0d sent in cycle %0d has FEC request %0d, CONTROL.fec_enable is %0d",
                       code, j % 2, line_cycle, request, expected));
      end
    end
  endfunction

  //--------------------------------------------------------------------------
  // Receive transport and register bus
  //--------------------------------------------------------------------------
  longint      verdicts_good;
  longint      verdicts_bad;
  int          reg_responses;
  logic [15:0] reg_last_rdata;

  always @(negedge pcs_clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog after %0d cycles in phase %s", cycle, phase);
      $finish;
    end
    partner_cycle();
    tx_monitor.push_word(phy_tx_data);
    while (tx_monitor.pairs.size() > 0) begin
      check_tx_pair(tx_monitor.pairs.pop_front());
    end
    if (pcs_rst_n && tp_rx_verdict_valid) begin
      if (tp_rx_verdict_good) begin
        verdicts_good++;
      end else begin
        verdicts_bad++;
      end
    end
    if (pcs_rst_n && reg_rsp_valid) begin
      reg_responses++;
      reg_last_rdata = reg_rsp_rdata;
    end
  end

  //--------------------------------------------------------------------------
  // Steps, all at the falling edge
  //--------------------------------------------------------------------------
  task automatic step(int count);
    repeat (count) begin
      @(negedge pcs_clk);
    end
  endtask

  task automatic reg_access(bit write, logic [7:0] addr, logic [15:0] wdata, output logic [15:0] rdata);
    int answered;
    int waited;
    answered = reg_responses;
    reg_req_valid = 1'b1;
    reg_req_write = write;
    reg_req_addr = addr;
    reg_req_wdata = wdata;
    step(1);
    reg_req_valid = 1'b0;
    waited = 0;
    while (reg_responses == answered && waited < 6) begin
      step(1);
      waited++;
    end
    rdata = reg_last_rdata;
    if (reg_responses != answered + 1) begin
      fail($sformatf("register %s of %h got %0d responses", write ? "write" : "read", addr,
                     reg_responses - answered));
      rdata = 16'hDEAD;
    end
  endtask

  task automatic write_control(logic [15:0] value);
    logic [15:0] unused;
    fec_write_t entry;
    entry.cycle = cycle;
    entry.fec = value[1];
    fec_writes.push_back(entry);
    if (value[1] != fec_setting) begin
      fec_setting_cycle = cycle;
    end
    fec_setting = value[1];
    reg_access(1'b1, CONTROL, value, unused);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [15:0] rdata);
    reg_access(1'b0, addr, 16'h0000, rdata);
  endtask

  // STATUS: bit 4 aligned, bits 7:5 state, bit 8 link active, bit 9 FEC
  // applied, bit 10 the partner's FEC request. FEC applied is judged only
  // once pairs have been decoded since the lanes were aligned.
  bit          request_known;
  bit          request_expected;
  int          request_checks[2];
  int          applied_checks[2];
  longint      aligned_since;

  task automatic read_status(output logic [15:0] value);
    reg_read(STATUS, value);
    if (request_known) begin
      request_checks[request_expected]++;
      if (value[10] != request_expected) begin
        fail($sformatf("STATUS %h: partner FEC request %0d, expected %0d (state %0d)",
                       value, value[10], request_expected, value[7:5]));
      end
    end
    if (!value[4]) begin
      aligned_since = -1;
    end else if (aligned_since < 0) begin
      aligned_since = cycle;
    end
    if (aligned_since >= 0 && cycle - aligned_since > APPLIED_SETTLE && cycle - fec_setting_cycle > APPLIED_SETTLE) begin
      applied_checks[fec_setting]++;
      if (value[9] != fec_setting) begin
        fail($sformatf("STATUS %h: FEC applied %0d, CONTROL.fec_enable %0d", value, value[9], fec_setting));
      end
    end
  endtask

  task automatic watch_status(int count);
    logic [15:0] value;
    longint end_cycle;
    end_cycle = cycle + count;
    while (cycle < end_cycle) begin
      read_status(value);
    end
  endtask

  task automatic expect_state(int code, string what);
    logic [15:0] value;
    read_status(value);
    if (int'(value[7:5]) != code) begin
      fail($sformatf("%s: training state %0d, expected %0d (STATUS %h)", what, value[7:5], code, value));
    end
  endtask

  task automatic wait_state(int code, int limit, string what);
    logic [15:0] value;
    longint end_cycle;
    end_cycle = cycle + limit;
    read_status(value);
    while (int'(value[7:5]) != code && cycle < end_cycle) begin
      read_status(value);
    end
    if (int'(value[7:5]) != code) begin
      fail($sformatf("%s: training state %0d after %0d cycles, expected %0d", what, value[7:5], limit, code));
    end
  endtask

  task automatic wait_aligned(int limit);
    logic [15:0] value;
    longint end_cycle;
    end_cycle = cycle + limit;
    read_status(value);
    while (!value[4] && cycle < end_cycle) begin
      read_status(value);
    end
    if (!value[4]) begin
      fail($sformatf("lanes not aligned %0d cycles after reset (STATUS %h)", limit, value));
    end
  endtask

  // New partner plan; STATUS is watched until `pairs` pairs of it have left
  // the partner and reached the registers
  task automatic send_plan(int code, bit request, int pairs);
    partner_code = code;
    partner_request = request;
    partner_plan_change();
    while (partner_pairs_done < pairs) begin
      watch_status(1);
    end
    watch_status(RX_MARGIN);
  endtask

  // Custom pairs; the partner's request is not judged while they are in flight
  task automatic send_custom(pair_plan plans[$], int after_code, bit after_request, bit settled_request);
    request_known = 1'b0;
    partner_code = after_code;
    partner_request = after_request;
    partner_plan_change();
    foreach (plans[i]) begin
      partner_custom.push_back(plans[i]);
    end
    while (partner_pairs_done < plans.size() + 1) begin
      step(1);
    end
    step(RX_MARGIN);
    request_known = 1'b1;
    request_expected = settled_request;
    watch_status(2 * PAIR_CYCLES);
  endtask

  // A pair of `background` blocks with code 3 training blocks at `positions`
  // carrying `requests`; the last in bonded order decides STATUS
  function automatic pair_plan fec_burst(int background, bit background_request,
                                         int positions[$], bit requests[$]);
    pair_plan plan;
    plan = new();
    for (int j = 0; j < 46; j++) begin
      plan.blocks[j] = planned_block(background, j, background_request);
    end
    foreach (positions[i]) begin
      plan.blocks[positions[i]] = training_block(STATE_FEC, positions[i] % 2, requests[i]);
    end
    return plan;
  endfunction

  function automatic pair_plan fec_pair(bit request);
    pair_plan plan;
    plan = new();
    for (int j = 0; j < 46; j++) begin
      plan.blocks[j] = training_block(STATE_FEC, j % 2, request);
    end
    return plan;
  endfunction

  // Own FEC setting toggled while training sits in one state, so that the
  // transmit side shows both values of the bit in that state's code
  task automatic toggle_own_fec(int code, string what);
    phase = what;
    write_control(CONTROL_FEC_OFF);
    watch_status(TX_SETTLE + 3 * PAIR_CYCLES);
    expect_state(code, what);
    write_control(CONTROL_FEC_ON);
    watch_status(TX_SETTLE + 3 * PAIR_CYCLES);
    expect_state(code, what);
  endtask

  // One single-symbol error on the line: corrected when the port's own FEC
  // is on, a bad codeword when it is off, whatever the partner requests
  task automatic check_fec_applied(bit own_fec, string what);
    logic [15:0] corrected_before;
    logic [15:0] uncorrectable_before;
    logic [15:0] symbols_before;
    logic [15:0] corrected_after;
    logic [15:0] uncorrectable_after;
    logic [15:0] symbols_after;
    longint good_before;
    longint bad_before;
    phase = what;
    write_control(own_fec ? CONTROL_FEC_ON : CONTROL_FEC_OFF);
    watch_status(APPLIED_SETTLE + 8);
    reg_read(CW_CORRECTED, corrected_before);
    reg_read(CW_UNCORRECTABLE, uncorrectable_before);
    reg_read(SYMBOLS_CORRECTED, symbols_before);
    good_before = verdicts_good;
    bad_before = verdicts_bad;
    partner_inject_lane = rng.below(2);
    step(3 * PAIR_CYCLES + RX_MARGIN + 80);
    reg_read(CW_CORRECTED, corrected_after);
    reg_read(CW_UNCORRECTABLE, uncorrectable_after);
    reg_read(SYMBOLS_CORRECTED, symbols_after);
    if (verdicts_good - good_before < 2) begin
      fail($sformatf("%s: %0d good verdicts while waiting for the errored pair", what, verdicts_good - good_before));
    end
    if (own_fec) begin
      if (verdicts_bad != bad_before || corrected_after != corrected_before + 1
          || symbols_after != symbols_before + 1 || uncorrectable_after != uncorrectable_before) begin
        fail($sformatf("%s: one symbol error with FEC on gave %0d bad verdicts, CW_CORRECTED +%0d, SYMBOLS_CORRECTED +%0d, CW_UNCORRECTABLE +%0d",
                       what, verdicts_bad - bad_before, corrected_after - corrected_before,
                       symbols_after - symbols_before, uncorrectable_after - uncorrectable_before));
      end
    end else begin
      if (verdicts_bad == bad_before || uncorrectable_after != uncorrectable_before + 1
          || corrected_after != corrected_before) begin
        fail($sformatf("%s: one symbol error with FEC off gave %0d bad verdicts, CW_UNCORRECTABLE +%0d, CW_CORRECTED +%0d",
                       what, verdicts_bad - bad_before, uncorrectable_after - uncorrectable_before,
                       corrected_after - corrected_before));
      end
    end
    expect_state(STATE_ACTIVE, what);
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------
  // First training, own FEC on after reset. The partner sends code 1 and 2
  // blocks with the request set, which must leave STATUS bit 10 at its reset
  // value, and holds training in each state while the own setting toggles.
  task automatic first_training();
    phase = "reset";
    request_known = 1'b1;
    request_expected = 1'b0;
    wait_aligned(2000);
    expect_state(STATE_LOCK, "aligned, no training received");
    watch_status(2 * PAIR_CYCLES);
    toggle_own_fec(STATE_LOCK, "lock, partner idle");

    phase = "lock, partner code 1 with request";
    send_plan(STATE_LOCK, 1'b1, 2);
    expect_state(STATE_LANE, phase);
    toggle_own_fec(STATE_LANE, "lane, partner code 1 with request");

    phase = "lane, partner code 2 with request";
    send_plan(STATE_LANE, 1'b1, 2);
    expect_state(STATE_FEC, phase);
    toggle_own_fec(STATE_FEC, "FEC, partner code 2 with request");

    phase = "FEC, partner code 3 with request";
    request_known = 1'b0;
    partner_code = STATE_FEC;
    partner_request = 1'b1;
    partner_plan_change();
    wait_state(STATE_ACTIVE, 6 * PAIR_CYCLES, phase);
    while (partner_pairs_done < 1) begin
      step(1);
    end
    step(RX_MARGIN);
    request_known = 1'b1;
    request_expected = 1'b1;
    send_plan(PLAN_IDLE, 1'b0, 2);
    expect_state(STATE_ACTIVE, "active, partner idle");
  endtask

  // Active: the partner's request and the port's own setting disagree both
  // ways, and code 3 blocks received while active still set STATUS bit 10
  task automatic active_link();
    pair_plan plans[$];
    check_fec_applied(1'b0, "active, own FEC off, partner requests FEC");

    phase = "active, partner code 3 without request";
    plans = {fec_pair(1'b0), fec_pair(1'b0)};
    send_custom(plans, PLAN_IDLE, 1'b0, 1'b0);
    expect_state(STATE_ACTIVE, phase);
    check_fec_applied(1'b1, "active, own FEC on, partner requests none");

    // last code 3 block on lane 0, after a lane 1 block with the other value
    phase = "active, last code 3 block on lane 0";
    plans = {fec_burst(PLAN_IDLE, 1'b0, '{10, 11, 20, 33, 36}, '{0, 0, 1, 0, 1})};
    send_custom(plans, PLAN_IDLE, 1'b0, 1'b1);
    plans = {fec_burst(PLAN_IDLE, 1'b0, '{3, 8, 39, 40}, '{1, 1, 1, 0})};
    send_custom(plans, PLAN_IDLE, 1'b0, 1'b0);

    // and on lane 1, after lane 0's block of the same index
    phase = "active, last code 3 block on lane 1";
    plans = {fec_burst(PLAN_IDLE, 1'b0, '{14, 44, 45}, '{0, 0, 1})};
    send_custom(plans, PLAN_IDLE, 1'b0, 1'b1);
    plans = {fec_burst(PLAN_IDLE, 1'b0, '{20, 44, 45}, '{1, 1, 0})};
    send_custom(plans, PLAN_IDLE, 1'b0, 1'b0);
    plans = {fec_burst(PLAN_IDLE, 1'b0, '{7, 45}, '{0, 1})};
    send_custom(plans, PLAN_IDLE, 1'b0, 1'b1);
    expect_state(STATE_ACTIVE, phase);
  endtask

  // Second training after a restart with the own FEC off. STATUS bit 10 is
  // 1 from the active link, and code 1 and 2 blocks without the request
  // must leave it there. Short code 3 bursts in the lock and lane states
  // change it without moving training on.
  task automatic second_training();
    pair_plan plans[$];
    phase = "restart";
    partner_code = PLAN_IDLE;
    write_control(RESTART_FEC_OFF);
    wait_state(STATE_LOCK, 40, phase);
    watch_status(2 * PAIR_CYCLES);
    expect_state(STATE_LOCK, "restart, partner idle");

    phase = "lock, code 3 burst without request";
    plans = {fec_burst(PLAN_IDLE, 1'b0, '{12, 17, 30}, '{0, 0, 0})};
    send_custom(plans, PLAN_IDLE, 1'b0, 1'b0);
    expect_state(STATE_LOCK, phase);
    phase = "lock, code 3 burst with request";
    plans = {fec_burst(PLAN_IDLE, 1'b0, '{5, 22, 29}, '{1, 1, 1})};
    send_custom(plans, PLAN_IDLE, 1'b0, 1'b1);
    expect_state(STATE_LOCK, phase);

    phase = "lock, partner code 1 without request";
    send_plan(STATE_LOCK, 1'b0, 2);
    expect_state(STATE_LANE, phase);

    phase = "lane, code 3 burst without request";
    plans = {fec_burst(STATE_LOCK, 1'b0, '{6, 19, 31}, '{0, 0, 0})};
    send_custom(plans, STATE_LOCK, 1'b0, 1'b0);
    expect_state(STATE_LANE, phase);
    phase = "lane, code 3 burst with request";
    plans = {fec_burst(STATE_LOCK, 1'b0, '{2, 13, 38}, '{1, 1, 1})};
    send_custom(plans, STATE_LOCK, 1'b0, 1'b1);
    expect_state(STATE_LANE, phase);
    toggle_own_fec(STATE_LANE, "lane, partner code 1 without request");

    phase = "lane, partner code 2 without request";
    send_plan(STATE_LANE, 1'b0, 3);
    expect_state(STATE_FEC, phase);
    watch_status(3 * PAIR_CYCLES);
    expect_state(STATE_FEC, "FEC, partner code 2 without request");

    phase = "FEC, code 3 with mixed requests";
    plans = {fec_burst(STATE_LANE, 1'b0, '{1, 4, 9, 16, 25, 36, 41, 43}, '{1, 0, 1, 1, 0, 1, 1, 0})};
    for (int i = 0; i < 2; i++) begin
      plans.push_back(fec_burst(STATE_FEC, 1'b1, '{45}, '{0}));
    end
    send_custom(plans, PLAN_IDLE, 1'b0, 1'b0);
    expect_state(STATE_ACTIVE, phase);
  endtask

  // Every code carried the bit both ways on the transmit side, and every
  // STATUS check ran
  task automatic check_coverage();
    for (int code = 1; code <= 3; code++) begin
      for (int request = 0; request < 2; request++) begin
        if (tx_checked[code][request] < 16) begin
          fail($sformatf("only %0d transmit training blocks of code %0d with request %0d were judged",
                         tx_checked[code][request], code, request));
        end
      end
    end
    for (int value = 0; value < 2; value++) begin
      if (request_checks[value] < 20) begin
        fail($sformatf("only %0d STATUS reads expected partner request %0d", request_checks[value], value));
      end
      if (applied_checks[value] < 20) begin
        fail($sformatf("only %0d STATUS reads expected FEC applied %0d", applied_checks[value], value));
      end
    end
    if (tx_monitor.problems + tx_monitor.lanes[0].problems + tx_monitor.lanes[1].problems > 0) begin
      fail($sformatf("transmit line broken: %s %s %s", tx_monitor.last_problem,
                     tx_monitor.lanes[0].last_problem, tx_monitor.lanes[1].last_problem));
    end
    $display("transmit training blocks judged (code: request 0 / 1): 1: %0d / %0d, 2: %0d / %0d, 3: %0d / %0d; %0d inside a change",
             tx_checked[1][0], tx_checked[1][1], tx_checked[2][0], tx_checked[2][1],
             tx_checked[3][0], tx_checked[3][1], tx_blocks_skipped);
    $display("STATUS reads judged: partner request 0 / 1: %0d / %0d, FEC applied 0 / 1: %0d / %0d",
             request_checks[0], request_checks[1], applied_checks[0], applied_checks[1]);
  endtask

  initial begin
    int lane0_bits;
    int lane1_bits;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = new(longint'(seed));
    failures = 0;
    first_failure = "";
    phase = "start";
    cycle = 0;
    pcs_rst_n = 1'b0;
    phy_rx_data = '0;
    tp_tx_valid = 1'b0;
    tp_tx_data = '0;
    tp_tx_kind = '0;
    reg_req_valid = 1'b0;
    reg_req_write = 1'b0;
    reg_req_addr = '0;
    reg_req_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    partner_code = PLAN_IDLE;
    partner_request = 1'b0;
    partner_inject_lane = -1;
    partner_seq = 0;
    partner_generation = 0;
    partner_pairs_done = 0;
    verdicts_good = 0;
    verdicts_bad = 0;
    reg_responses = 0;
    reg_last_rdata = '0;
    request_known = 1'b0;
    request_expected = 1'b0;
    request_checks = '{0, 0};
    applied_checks = '{0, 0};
    aligned_since = -1;
    tx_blocks_skipped = 0;
    foreach (tx_checked[code, request]) begin
      tx_checked[code][request] = 0;
    end
    fec_setting = 1'b1;
    fec_setting_cycle = 0;
    gf_init();

    // lane offsets in bits, a few cycles of skew each way
    lane0_bits = rng.range(0, 19) + 20 * rng.range(0, 6);
    lane1_bits = rng.range(0, 19) + 20 * rng.range(0, 6);
    partner[0] = new(0, 64'(seed) * 17 + 1);
    partner[1] = new(1, 64'(seed) * 17 + 2);
    partner[0].delay(lane0_bits);
    partner[1].delay(lane1_bits);
    tx_monitor = new();
    tx_origin = 1;
    $display("seed %0d, period %0.6f ns, partner lane offsets %0d and %0d bits", seed, period_ns, lane0_bits, lane1_bits);

    step(RESET_CYCLES);
    pcs_rst_n = 1'b1;
    fec_setting_cycle = cycle;
    step(8);

    first_training();
    active_link();
    second_training();
    check_coverage();

    $display("cycles %0d, verdicts good %0d, bad %0d", cycle, verdicts_good, verdicts_bad);
    if (failures > 0) begin
      $display("BENCH FAIL %0d errors, first: %s", failures, first_failure);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
