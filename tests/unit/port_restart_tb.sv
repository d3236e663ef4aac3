// pcs_port after a restart: port disable, FEC change, reset without traffic, loss of lock
`timescale 1ns / 1ps

module port_restart_tb;
  import pcs_pkg::*;

  localparam int HISTORY = 8192;
  localparam int PAIR_SLOTS = 64;
  localparam int SERIAL_SLOTS = 8192;
  localparam int RESET_CYCLES = 16;
  localparam int LOCK_CYCLES = 200;
  localparam int TX_START_LIMIT = 30;

  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_CASE = 1;
  localparam int SOURCE_LOOP = 2;

  localparam int INJECT_NONE = 0;
  localparam int INJECT_PARITY = 1;
  localparam int INJECT_MIXED = 2;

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
  logic        tp_tx_valid = 1'b0;
  logic [63:0] tp_tx_data = 64'h0;
  logic [1:0]  tp_tx_kind = 2'd0;
  logic        tp_tx_credit;
  logic        reg_req_valid = 1'b0;
  logic        reg_req_write = 1'b0;
  logic [7:0]  reg_req_addr = 8'h0;
  logic [15:0] reg_req_wdata = 16'h0;
  logic        reg_rsp_valid;
  logic [15:0] reg_rsp_rdata;
  logic [7:0]  scan_out;

  int    cycle = 0;
  int    errors = 0;
  int    checks = 0;
  string test_name = "reset_idle";
  string phase = "start";
  string cases_dir = "tests/cases";

  // GF(2^8) generator polynomial, x^0 term first, and products by its terms
  logic [7:0] generator [0:4];
  logic [7:0] generator_product [0:3][0:255];

  // Model cases
  logic [39:0] case_words [$];
  logic [71:0] case_events [$];
  logic [23:0] case_counters [$];
  logic [39:0] tx_reset_words [$];
  logic [39:0] tx_reset_words_fec_off [$];

  // CONTROL as written
  bit control_fec = 1'b1;
  int fec_write_cycle [$];
  bit fec_write_value [$];

  // Monitors
  bit x_check = 1'b0;
  int quiet_from = 0;
  int quiet_until = -1;
  int errored_seen = 0;
  bit tx_silent = 1'b0;

  // Transmit line
  bit            tx_history [0:1][0:HISTORY-1];
  longint        flip_tag [0:1][0:HISTORY-1];
  longint        tx_total = 0;
  bit            tx_armed = 1'b0;
  bit            tx_seen_zero = 1'b0;
  bit            tx_running = 1'b0;
  int            tx_armed_cycle = 0;
  int            tx_start_cycle = 0;
  int            tx_starts = 0;
  longint        epoch_start = 0;
  bit            epoch_fec = 1'b1;
  int            tx_reset_index = 0;
  logic [1603:0] tx_buffer [0:1];
  int            tx_fill = 0;
  int            tx_codeword = 0;
  logic [57:0]   tx_scrambler [0:1];

  // Pair records, bonded position j = 2 x block + lane
  logic [2:0]    pair_kind [0:PAIR_SLOTS-1][0:45];
  logic [63:0]   pair_data [0:PAIR_SLOTS-1][0:45];
  int            pair_number [0:PAIR_SLOTS-1];
  int            pair_injected [0:PAIR_SLOTS-1][0:1];
  int            arrival_cycle [0:PAIR_SLOTS-1][0:1];
  int            arrival_number [0:PAIR_SLOTS-1][0:1];
  int            last_arrival [0:1];
  logic [63:0]   serial_word [0:SERIAL_SLOTS-1];
  int            serial_pair [0:SERIAL_SLOTS-1];
  bit            serial_valid [0:SERIAL_SLOTS-1];
  int            inject_mode = INJECT_NONE;
  bit            inject_lane1 = 1'b0;

  // Receive line
  int          source = SOURCE_IDLE;
  logic [19:0] idle_word = 20'h0;
  int          case_position = 0;
  int          loop_delay [0:1];
  bit          lane_stopped [0:1];
  int          corrupt_headers [0:1];

  // Case replay
  bit          case_checking = 1'b0;
  bit          case_synced = 1'b0;
  int          case_event = 0;
  logic [65:0] case_block [0:63];
  int          case_block_count = 0;

  // Transport traffic
  int          credits = TX_CREDITS;
  bit          started = 1'b0;
  bit          after_reset = 1'b0;
  int          request_cycle = -10;
  bit          sending = 1'b0;
  bit          link_seen = 1'b0;
  int          serial = 1;
  int          packet_left = 0;
  logic [66:0] sent [$];
  bit          tx_matching = 1'b0;
  bit          link_before = 1'b0;
  int          link_falls = 0;

  // Loopback check
  bit          loop_checking = 1'b0;
  bit          strict = 1'b0;
  int          settle_after = 0;
  int          last_pair = -1;
  int          last_good_pair = -1;
  bit          previous_bad [0:1];
  logic [65:0] group [0:63];
  int          group_size = 0;
  int          pairs_checked = 0;
  int          good_pairs = 0;
  int          bad_pairs = 0;
  int          loose_verdicts = 0;
  bit          counters_known = 1'b1;
  int          expected_corrected = 0;
  int          expected_symbols = 0;
  int          expected_uncorrectable = 0;
  logic [65:0] expected_blocks [0:63];
  int          expected_size = 0;

  // Line breaks
  int falls_before = 0;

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
      if (errors <= 40) begin
        $display("ERROR cycle %0d [%s]: %s", cycle, phase, message);
      end
    end
  endtask

  task automatic fatal(input string message);
    errors++;
    $display("ERROR cycle %0d [%s]: %s", cycle, phase, message);
    $display("FAIL port_restart_tb %s", test_name);
    $finish;
  endtask

  task automatic step(input int count = 1);
    repeat (count) @(negedge pcs_clk);
  endtask

  // Everything is driven and sampled on the falling edge, so a value set in
  // cycle c is on the pins in cycle c and the port samples it at the next
  // rising edge. Write cycles and codeword arrivals use that same count.

  //--------------------------------------------------------------------------
  // Reference code: GF(2^8) and RS parity
  //--------------------------------------------------------------------------
  function automatic logic [7:0] field_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  task automatic make_generator();
    logic [7:0] root;
    logic [7:0] next [0:4];
    generator[0] = 8'h01;
    for (int i = 1; i < 5; i++) begin
      generator[i] = 8'h00;
    end
    root = 8'h01;
    for (int r = 0; r < 4; r++) begin
      next[0] = field_multiply(root, generator[0]);
      for (int i = 1; i < 5; i++) begin
        next[i] = generator[i - 1] ^ field_multiply(root, generator[i]);
      end
      for (int i = 0; i < 5; i++) begin
        generator[i] = next[i];
      end
      root = field_multiply(root, 8'h02);
    end
    for (int term = 0; term < 4; term++) begin
      for (int value = 0; value < 256; value++) begin
        generator_product[term][value] = field_multiply(8'(value), generator[term]);
      end
    end
  endtask

  // Parity symbols 194 to 197 of a codeword, symbol 194 in bits 7:0
  function automatic logic [31:0] rs_parity(input logic [1583:0] codeword);
    logic [7:0] remainder [0:3];
    logic [7:0] feedback;
    for (int i = 0; i < 4; i++) begin
      remainder[i] = 8'h00;
    end
    for (int m = 0; m < CW_PARITY_FIRST; m++) begin
      feedback = codeword[8 * m +: 8] ^ remainder[3];
      remainder[3] = remainder[2] ^ generator_product[3][feedback];
      remainder[2] = remainder[1] ^ generator_product[2][feedback];
      remainder[1] = remainder[0] ^ generator_product[1][feedback];
      remainder[0] = generator_product[0][feedback];
    end
    return {remainder[0], remainder[1], remainder[2], remainder[3]};
  endfunction

  //--------------------------------------------------------------------------
  // Case files written by the reference model
  //--------------------------------------------------------------------------
  task automatic open_case(input string file, output int handle);
    handle = $fopen({cases_dir, "/", file}, "r");
    if (handle == 0) begin
      fatal($sformatf("cannot open %s/%s", cases_dir, file));
    end
  endtask

  // One hex value per line; comment lines are skipped
  task automatic next_value(input int handle, input int digits, output bit found, output logic [1583:0] value);
    string text;
    found = 0;
    value = '0;
    while (!found && !$feof(handle)) begin
      if ($fgets(text, handle) == 0) begin
        break;
      end
      if (text.len() >= digits && text.substr(0, 1) != "//") begin
        found = ($sscanf(text, "%h", value) == 1);
      end
    end
  endtask

  task automatic load_case(input string name);
    int handle;
    bit found;
    logic [1583:0] value;
    while (case_words.size() > 0) begin
      void'(case_words.pop_front());
    end
    open_case({name, "_phy.hex"}, handle);
    found = 1;
    while (found) begin
      next_value(handle, 10, found, value);
      if (found) begin
        case_words.push_back(value[39:0]);
      end
    end
    $fclose(handle);
    while (case_events.size() > 0) begin
      void'(case_events.pop_front());
    end
    while (case_counters.size() > 0) begin
      void'(case_counters.pop_front());
    end
    open_case({name, "_events.hex"}, handle);
    found = 1;
    while (found) begin
      next_value(handle, 18, found, value);
      if (found) begin
        case_events.push_back(value[71:0]);
      end
    end
    $fclose(handle);
    open_case({name, "_counters.hex"}, handle);
    found = 1;
    while (found) begin
      next_value(handle, 6, found, value);
      if (found && value[23:16] <= REG_TRAIN_RESTARTS) begin
        case_counters.push_back(value[23:0]);
      end
    end
    $fclose(handle);
    value[71:0] = case_events[case_events.size() - 1];
    if (case_words.size() < 1000 || case_events.size() < 100 || value[71:68] != 4'hF || case_counters.size() != 7) begin
      fatal($sformatf("case %s: %0d words, %0d events, %0d port counters", name, case_words.size(), case_events.size(),
                      case_counters.size()));
    end
  endtask

  // The bench's own parity against the model's encoder cases
  task automatic check_reference();
    int handle;
    bit found;
    int count;
    logic [1583:0] codeword;
    make_generator();
    open_case("rs_encode.hex", handle);
    count = 0;
    found = 1;
    while (found) begin
      next_value(handle, 396, found, codeword);
      if (found) begin
        check(rs_parity(codeword) == codeword[8 * CW_PARITY_FIRST +: 32], $sformatf("bench parity of encoder case %0d", count));
        count++;
      end
    end
    $fclose(handle);
    if (count < 10) begin
      fatal("rs_encode.hex holds too few codewords");
    end
    open_case("tx_reset_phy.hex", handle);
    found = 1;
    while (found) begin
      next_value(handle, 10, found, codeword);
      if (found) begin
        tx_reset_words.push_back(codeword[39:0]);
      end
    end
    $fclose(handle);
    open_case("tx_reset_fec_off_phy.hex", handle);
    found = 1;
    while (found) begin
      next_value(handle, 10, found, codeword);
      if (found) begin
        tx_reset_words_fec_off.push_back(codeword[39:0]);
      end
    end
    $fclose(handle);
    if (tx_reset_words.size() < 100 || tx_reset_words_fec_off.size() != tx_reset_words.size()) begin
      fatal("tx_reset_phy.hex or tx_reset_fec_off_phy.hex holds too few words");
    end
  endtask

  //--------------------------------------------------------------------------
  // Control state as written, for the FEC boundaries
  //--------------------------------------------------------------------------
  task automatic note_control(input logic [15:0] value);
    fec_write_cycle.push_back(cycle);
    fec_write_value.push_back(value[1]);
    control_fec = value[1];
    if (!value[0]) begin
      tx_running = 1'b0;
    end
  endtask

  //--------------------------------------------------------------------------
  // Register bus
  //--------------------------------------------------------------------------
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [15:0] wdata, output logic [15:0] rdata);
    reg_req_valid = 1'b1;
    request_cycle = cycle;
    reg_req_write = write;
    reg_req_addr = address;
    reg_req_wdata = wdata;
    if (write && address == REG_CONTROL) begin
      note_control(wdata);
    end
    step();
    reg_req_valid = 1'b0;
    check(reg_rsp_valid === 1'b0, "no response one cycle after a request");
    step();
    check(reg_rsp_valid === 1'b1, $sformatf("response two cycles after the request to %02h", address));
    rdata = reg_rsp_rdata;
    step();
    check(reg_rsp_valid === 1'b0, "response lasts one cycle");
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [15:0] rdata);
    reg_access(1'b0, address, 16'h0, rdata);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] wdata);
    logic [15:0] unused;
    reg_access(1'b1, address, wdata, unused);
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [15:0] value, input string what);
    logic [15:0] rdata;
    reg_read(address, rdata);
    check(rdata === value, $sformatf("%s: register %02h reads %04h, expected %04h", what, address, rdata, value));
  endtask

  task automatic zero_counters();
    for (int address = REG_CW_CORRECTED; address <= REG_TRAIN_RESTARTS; address++) begin
      reg_write(8'(address), 16'h0000);
    end
    errored_seen = 0;
    expected_corrected = 0;
    expected_symbols = 0;
    expected_uncorrectable = 0;
    counters_known = 1'b1;
  endtask

  // STATUS: bits 3:0 locks, 4 aligned, 7:5 training state, 8 link active
  task automatic expect_unlocked(input string what);
    logic [15:0] status;
    reg_read(REG_STATUS, status);
    check(status[4:0] == 5'b00000, $sformatf("%s: STATUS %04h shows lock or alignment", what, status));
    check(status[7:5] == 3'd1 && status[8] == 1'b0, $sformatf("%s: STATUS %04h, training not in lock", what, status));
  endtask

  //--------------------------------------------------------------------------
  // Monitors: unknown outputs, quiet windows, errored blocks
  //--------------------------------------------------------------------------
  always @(negedge pcs_clk) begin
    if (x_check) begin
      check((^{tp_rx_valid, tp_rx_kind, tp_rx_data, tp_rx_verdict_valid, tp_rx_verdict_good, tp_link_active}) !== 1'bx,
            "tp_rx and tp_link_active known");
      check((^{tp_tx_credit, reg_rsp_valid, reg_rsp_rdata, scan_out, phy_tx_data}) !== 1'bx, "other outputs known");
    end
    if (cycle >= quiet_from && cycle <= quiet_until) begin
      check(tp_rx_valid !== 1'b1 && tp_rx_verdict_valid !== 1'b1 && tp_link_active !== 1'b1,
            $sformatf("tp_rx quiet until cycle %0d: block %b kind %0d verdict %b link %b",
                      quiet_until, tp_rx_valid, tp_rx_kind, tp_rx_verdict_valid, tp_link_active));
    end
    // The striping buffer is empty after a reset, so a credit then is stale
    if (after_reset && cycle >= quiet_from && cycle <= quiet_until) begin
      check(tp_tx_credit !== 1'b1, "no credit returned after a reset");
    end
    if (started && cycle > request_cycle + 2) begin
      check(reg_rsp_valid !== 1'b1, "register response without a request two cycles before");
    end
    if (tx_silent) begin
      check(phy_tx_data === 40'h0, $sformatf("phy_tx_data %h while the lanes are held", phy_tx_data));
    end
    if (tp_rx_valid === 1'b1 && tp_rx_kind == TP_ERROR) begin
      errored_seen++;
    end
  end

  //--------------------------------------------------------------------------
  // Transmit line: capture, restart check against the model, decode
  //--------------------------------------------------------------------------
  task automatic arm_tx();
    tx_armed = 1'b1;
    tx_seen_zero = 1'b0;
    tx_running = 1'b0;
    tx_armed_cycle = cycle;
  endtask

  task automatic start_epoch();
    tx_running = 1'b1;
    tx_armed = 1'b0;
    tx_start_cycle = cycle;
    tx_starts++;
    epoch_start = tx_total;
    epoch_fec = control_fec;
    tx_reset_index = 0;
    tx_fill = 0;
    tx_codeword = 0;
    tx_buffer[0] = '0;
    tx_buffer[1] = '0;
    tx_scrambler[0] = '1;
    tx_scrambler[1] = '1;
    for (int s = 0; s < PAIR_SLOTS; s++) begin
      pair_number[s] = -1;
      arrival_number[s][0] = -1;
      arrival_number[s][1] = -1;
    end
    for (int s = 0; s < SERIAL_SLOTS; s++) begin
      serial_valid[s] = 1'b0;
    end
    check(cycle - tx_armed_cycle <= TX_START_LIMIT, $sformatf("transmit restarts %0d cycles after the lanes were released", cycle - tx_armed_cycle));
    check(phy_tx_data[19:0] != 20'h0 && phy_tx_data[39:20] != 20'h0, "both transmit lanes start in the same cycle");
    rx_epoch_started();
    inject_codeword(0);
  endtask

  // FEC setting a pair uses: the value loaded by the pair before it, which
  // takes a write at the pins no later than its later lane's first bit
  function automatic bit fec_for_pair(input int number);
    int slot;
    int loaded;
    bit value;
    slot = (number + PAIR_SLOTS - 1) % PAIR_SLOTS;
    if (number == 0 || arrival_number[slot][0] != number - 1 || arrival_number[slot][1] != number - 1) begin
      return epoch_fec;
    end
    loaded = (arrival_cycle[slot][0] > arrival_cycle[slot][1]) ? arrival_cycle[slot][0] : arrival_cycle[slot][1];
    value = epoch_fec;
    for (int i = 0; i < fec_write_cycle.size(); i++) begin
      if (fec_write_cycle[i] > tx_start_cycle && fec_write_cycle[i] <= loaded) begin
        value = fec_write_value[i];
      end
    end
    return value;
  endfunction

  task automatic flip_symbol(input int lane, input int number, input int symbol, input logic [7:0] value);
    longint index;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (value[bit_index]) begin
        index = epoch_start + longint'(CW_BITS) * number + 8 * symbol + bit_index;
        flip_tag[lane][int'(index % HISTORY)] = index;
      end
    end
  endtask

  // Symbol errors for codeword `number`, placed before its first bit reaches
  // the receive side. Symbols 189 to 193 hold the FEC block's sync header and
  // marker, which are compared raw, so they are left alone. Data symbols are
  // hit only when the pair is certain to be corrected.
  task automatic inject_codeword(input int number);
    bit fec;
    int slot;
    int count;
    int symbol;
    int first_symbol;
    slot = number % PAIR_SLOTS;
    fec = fec_for_pair(number);
    for (int lane = 0; lane < 2; lane++) begin
      count = 0;
      if (inject_mode == INJECT_PARITY && lane == 0) begin
        count = 1;
      end else if (inject_mode == INJECT_MIXED && lane == 0) begin
        count = (number % 3 == 0) ? 2 : 1;
      end else if (inject_mode == INJECT_MIXED && inject_lane1 && number % 2 == 1) begin
        count = 1;
      end
      pair_injected[slot][lane] = count;
      first_symbol = -1;
      for (int e = 0; e < count; e++) begin
        do begin
          if (fec && inject_mode == INJECT_MIXED && ($urandom % 2 == 0)) begin
            symbol = $urandom % (CW_MARKER_FIRST - 1);
          end else begin
            symbol = CW_PARITY_FIRST + ($urandom % 4);
          end
        end while (symbol == first_symbol);
        first_symbol = symbol;
        flip_symbol(lane, number, symbol, 8'(1 + ($urandom % 255)));
      end
    end
  endtask

  function automatic logic [63:0] descramble(input int lane, input logic [63:0] payload);
    logic [63:0] clear;
    for (int i = 0; i < 64; i++) begin
      clear[i] = payload[i] ^ tx_scrambler[lane][38] ^ tx_scrambler[lane][57];
      tx_scrambler[lane] = {tx_scrambler[lane][56:0], payload[i]};
    end
    return clear;
  endfunction

  // One transmitted codeword of one lane into the pair record
  task automatic decode_tx_codeword(input int lane, input logic [1583:0] codeword);
    logic [65:0] block;
    logic [63:0] clear;
    logic [2:0]  kind;
    logic [7:0]  block_type;
    logic [31:0] parity;
    int slot;
    slot = tx_codeword % PAIR_SLOTS;
    for (int b = 0; b < CW_BLOCKS - 1; b++) begin
      block = codeword[BLOCK_BITS * b +: BLOCK_BITS];
      clear = descramble(lane, block[65:2]);
      block_type = clear[7:0];
      kind = KIND_ERROR;
      if (block[1:0] == SYNC_DATA) begin
        kind = KIND_DATA;
      end else if (block[1:0] == SYNC_CONTROL) begin
        case (block_type)
          TYPE_IDLE: kind = (clear[63:8] == 56'h0) ? KIND_IDLE : KIND_ERROR;
          TYPE_START: kind = (clear[63:8] == 56'h0) ? KIND_START : KIND_ERROR;
          TYPE_END: kind = (clear[63:8] == 56'h0) ? KIND_END : KIND_ERROR;
          TYPE_TRAIN: kind = (clear[15:8] >= TS_LOCK && clear[15:8] <= TS_FEC && clear[23:16] == 8'(lane)
                              && clear[63:25] == 39'h0) ? KIND_TRAIN : KIND_ERROR;
          default: kind = KIND_ERROR;
        endcase
      end
      check(kind != KIND_ERROR, $sformatf("transmit lane %0d codeword %0d block %0d is invalid: %h", lane, tx_codeword, b, block));
      pair_kind[slot][2 * b + lane] = kind;
      pair_data[slot][2 * b + lane] = (kind == KIND_DATA || kind == KIND_TRAIN) ? clear : 64'h0;
    end
    block = codeword[BLOCK_BITS * (CW_BLOCKS - 1) +: BLOCK_BITS];
    check(block[1:0] == SYNC_CONTROL && block[9:2] == TYPE_MARKER && block[17:10] == 8'(lane) && block[33:18] == 16'(tx_codeword),
          $sformatf("transmit lane %0d codeword %0d FEC block %h, expected sequence %0d", lane, tx_codeword, block, tx_codeword & 16'hFFFF));
    parity = rs_parity(codeword);
    check(parity == codeword[8 * CW_PARITY_FIRST +: 32],
          $sformatf("transmit lane %0d codeword %0d parity %h, expected %h", lane, tx_codeword, codeword[8 * CW_PARITY_FIRST +: 32], parity));
  endtask

  task automatic finish_tx_pair();
    int slot;
    int serial;
    slot = tx_codeword % PAIR_SLOTS;
    pair_number[slot] = tx_codeword;
    for (int j = 0; j < 46; j++) begin
      if (pair_kind[slot][j] == KIND_DATA) begin
        serial = int'(pair_data[slot][j][63:32] % SERIAL_SLOTS);
        serial_word[serial] = pair_data[slot][j];
        serial_pair[serial] = tx_codeword;
        serial_valid[serial] = 1'b1;
      end
      if (pair_kind[slot][j] == KIND_DATA || pair_kind[slot][j] == KIND_START || pair_kind[slot][j] == KIND_END) begin
        match_sent(pair_kind[slot][j], pair_data[slot][j]);
      end
    end
  endtask

  task automatic capture_tx();
    longint index;
    logic [39:0] expected_word;
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < LANE_BITS; i++) begin
        index = tx_total + i;
        tx_history[lane][int'(index % HISTORY)] = phy_tx_data[LANE_BITS * lane + i];
      end
    end
    if (tx_armed && phy_tx_data === 40'h0) begin
      tx_seen_zero = 1'b1;
    end else if (tx_armed && tx_seen_zero && (^phy_tx_data) !== 1'bx) begin
      start_epoch();
    end
    if (tx_running) begin
      // restart against the model's first two pairs
      if (tx_reset_index < tx_reset_words.size()) begin
        expected_word = epoch_fec ? tx_reset_words[tx_reset_index] : tx_reset_words_fec_off[tx_reset_index];
        check(phy_tx_data === expected_word,
              $sformatf("transmit word %0d after the restart (FEC %0d) is %h, the model gives %h", tx_reset_index,
                        epoch_fec, phy_tx_data, expected_word));
        tx_reset_index++;
      end
      for (int lane = 0; lane < 2; lane++) begin
        tx_buffer[lane][tx_fill +: LANE_BITS] = phy_tx_data[LANE_BITS * lane +: LANE_BITS];
      end
      tx_fill += LANE_BITS;
      if (tx_fill >= CW_BITS) begin
        decode_tx_codeword(0, tx_buffer[0][CW_BITS-1:0]);
        decode_tx_codeword(1, tx_buffer[1][CW_BITS-1:0]);
        finish_tx_pair();
        tx_buffer[0] = tx_buffer[0] >> CW_BITS;
        tx_buffer[1] = tx_buffer[1] >> CW_BITS;
        tx_fill -= CW_BITS;
        tx_codeword++;
        inject_codeword(tx_codeword);
      end
    end
    tx_total += LANE_BITS;
  endtask

  //--------------------------------------------------------------------------
  // Receive line: idle, a model case, or the transmit line looped back
  //--------------------------------------------------------------------------
  initial begin
    loop_delay[0] = 80;
    loop_delay[1] = 80;
    lane_stopped[0] = 1'b0;
    lane_stopped[1] = 1'b0;
    corrupt_headers[0] = 0;
    corrupt_headers[1] = 0;
    last_arrival[0] = 0;
    last_arrival[1] = 0;
    for (int i = 0; i < HISTORY; i++) begin
      flip_tag[0][i] = -1;
      flip_tag[1][i] = -1;
    end
  end

  // One word of a looped-back lane, with the bench's symbol errors and
  // header corruption, noting when each codeword's first bit is at the pins
  task automatic loop_word(input int lane, output logic [19:0] word);
    longint first;
    longint index;
    longint offset;
    int number;
    int slot;
    first = tx_total - LANE_BITS - loop_delay[lane];
    for (int i = 0; i < LANE_BITS; i++) begin
      index = first + i;
      if (index < 0 || lane_stopped[lane]) begin
        word[i] = 1'b0;
      end else begin
        word[i] = tx_history[lane][int'(index % HISTORY)];
        if (flip_tag[lane][int'(index % HISTORY)] == index) begin
          word[i] = !word[i];
        end
        offset = index - epoch_start;
        if (tx_running && offset >= 0 && (offset % CW_BITS) % BLOCK_BITS == 0 && offset % CW_BITS < BLOCK_BITS * (CW_BLOCKS - 1)
            && corrupt_headers[lane] > 0) begin
          word[i] = !word[i];
          corrupt_headers[lane]--;
        end
        if (tx_running && offset >= 0 && offset % CW_BITS == 0) begin
          number = int'(offset / CW_BITS);
          slot = number % PAIR_SLOTS;
          if (arrival_number[slot][lane] != number) begin
            arrival_number[slot][lane] = number;
            arrival_cycle[slot][lane] = cycle;
            last_arrival[lane] = cycle;
          end
        end
      end
    end
  endtask

  always @(negedge pcs_clk) begin
    logic [19:0] word0;
    logic [19:0] word1;
    capture_tx();
    if (source == SOURCE_CASE && case_position < case_words.size()) begin
      phy_rx_data = case_words[case_position];
      case_position++;
    end else if (source == SOURCE_LOOP) begin
      loop_word(0, word0);
      loop_word(1, word1);
      phy_rx_data = {word1, word0};
    end else begin
      phy_rx_data = {idle_word, idle_word};
    end
  end

  //--------------------------------------------------------------------------
  // Model case replay: tp_rx against the events from the first start block
  //--------------------------------------------------------------------------
  // One pair at a time, between verdicts
  task automatic case_pair(input bit good);
    logic [71:0] expected;
    int first;
    int count;
    bit model_good;
    first = case_event;
    count = 0;
    expected = 72'h0;
    while (case_event < case_events.size()) begin
      expected = case_events[case_event];
      if (expected[71:68] != 4'h0) begin
        break;
      end
      count++;
      case_event++;
    end
    if (expected[71:68] == 4'hF) begin
      case_event = first;
      case_block_count = 0;
      return;
    end
    model_good = expected[0];
    case_event++;
    check(good == model_good, $sformatf("case events %0d to %0d: verdict %0d, the model gives %0d", first, case_event - 1, good, model_good));
    check(count == case_block_count, $sformatf("case events %0d to %0d: %0d blocks, the model gives %0d", first, case_event - 1,
                                               case_block_count, count));
    for (int i = 0; i < count && i < case_block_count; i++) begin
      expected = case_events[first + i];
      if (expected[67:64] != {2'b00, case_block[i][65:64]} || expected[63:0] != case_block[i][63:0]) begin
        check(0, $sformatf("case event %0d: block kind %0d data %h, the model gives %h", first + i, case_block[i][65:64],
                           case_block[i][63:0], expected));
      end
    end
    case_block_count = 0;
  endtask

  always @(negedge pcs_clk) begin
    if (case_checking) begin
      if (tp_rx_verdict_valid === 1'b1 && case_synced) begin
        case_pair(tp_rx_verdict_good);
      end
      if (tp_rx_valid === 1'b1) begin
        if (tp_rx_kind == TP_START) begin
          case_synced = 1'b1;
        end
        if (case_synced && case_block_count < 64) begin
          case_block[case_block_count] = {tp_rx_kind, tp_rx_data};
          case_block_count++;
        end
      end
    end
  end

  // Drives a case from its first word and checks it. Counters must read as
  // the model's totals when the port was reset or zeroed before the case.
  // After a loss of lock the lanes hunt from wherever they were, so the
  // errored blocks of training are then held only to what tp_rx carried.
  // Returns with the case's idle tail still on the line.
  task automatic replay_case(input string name, input bit lanes_from_reset);
    int limit;
    logic [15:0] value;
    logic [23:0] counter;
    phase = $sformatf("%s: case %s", phase, name);
    load_case(name);
    case_event = 0;
    case_synced = 1'b0;
    case_block_count = 0;
    case_checking = 1'b1;
    case_position = 0;
    source = SOURCE_CASE;
    limit = case_words.size();
    while (case_event < case_events.size() - 1 && case_position < limit) begin
      step();
    end
    check(case_event == case_events.size() - 1,
          $sformatf("%0d of %0d case events seen before the case ended", case_event, case_events.size() - 1));
    case_checking = 1'b0;
    for (int i = 0; i < case_counters.size(); i++) begin
      counter = case_counters[i];
      reg_read(counter[23:16], value);
      if (counter[23:16] == REG_ERROR_BLOCKS && !lanes_from_reset) begin
        check(value == 16'(errored_seen), $sformatf("ERROR_BLOCKS %0d, %0d errored blocks on tp_rx", value, errored_seen));
      end else begin
        check(value == counter[15:0], $sformatf("counter %02h reads %0d, the model gives %0d", counter[23:16], value, counter[15:0]));
      end
    end
    check(tp_link_active === 1'b1, "link active at the end of the case");
    check(case_position < limit, "counters read before the case ended");
  endtask

  task automatic finish_case();
    while (source == SOURCE_CASE && case_position < case_words.size()) begin
      step();
    end
    source = SOURCE_IDLE;
  endtask

  //--------------------------------------------------------------------------
  // Transport traffic for the loopback: credits, packets with unique words
  //--------------------------------------------------------------------------
  always @(posedge pcs_clk) begin
    link_seen <= tp_link_active;
    if (tp_tx_credit === 1'b1) begin
      credits <= credits + 1 - ((tp_tx_valid) ? 1 : 0);
    end else if (tp_tx_valid) begin
      credits <= credits - 1;
    end
  end

  always @(negedge pcs_clk) begin
    logic [1:0] kind;
    logic [63:0] data;
    if (credits > TX_CREDITS && started) begin
      check(0, $sformatf("%0d credits returned, more than the striping buffer holds", credits));
      credits = TX_CREDITS;
    end
    if (link_before && tp_link_active !== 1'b1) begin
      link_falls++;
      for (int i = 0; i < sent.size(); i++) begin
        logic [66:0] entry;
        entry = sent[i];
        entry[0] = 1'b1;
        sent[i] = entry;
      end
    end
    // Training outlasts the transmit decode, so once the link is up again
    // every block held at the fall has either reached the line or is gone
    if (!link_before && tp_link_active === 1'b1) begin
      for (int i = sent.size() - 1; i >= 0; i--) begin
        logic [66:0] entry;
        entry = sent[i];
        if (entry[0]) begin
          sent.delete(i);
        end
      end
    end
    link_before = (tp_link_active === 1'b1);
    tp_tx_valid = 1'b0;
    if (sending && link_seen && credits > 0 && ($urandom % 4 != 0)) begin
      if (packet_left == 0) begin
        kind = TP_START;
        packet_left = 2 + ($urandom % 20);
      end else if (packet_left == 1) begin
        kind = TP_END;
        packet_left = 0;
      end else begin
        kind = ($urandom % 50 == 0) ? TP_ERROR : TP_DATA;
        packet_left--;
      end
      data = {32'(serial), $urandom};
      serial++;
      tp_tx_valid = 1'b1;
      tp_tx_kind = kind;
      tp_tx_data = data;
      sent.push_back({kind, data, tp_link_active !== 1'b1});
    end
  end

  // Line blocks in transmit order against what tp_tx sent. Blocks held in
  // the striping buffer when the link fell are discarded, so they may be
  // missing; anything else must match in order.
  task automatic match_sent(input logic [2:0] kind, input logic [63:0] data);
    logic [66:0] entry;
    if (!tx_matching) begin
      return;
    end
    while (sent.size() > 0) begin
      entry = sent[0];
      if (entry[66:65] == TP_ERROR) begin
        void'(sent.pop_front());
      end else if (entry[66:65] == kind[1:0] && (kind != KIND_DATA || entry[64:1] == data)) begin
        void'(sent.pop_front());
        return;
      end else if (entry[0]) begin
        void'(sent.pop_front());
      end else begin
        check(0, $sformatf("transmit line block kind %0d data %h, tp_tx sent kind %0d data %h next", kind, data, entry[66:65], entry[64:1]));
        void'(sent.pop_front());
        return;
      end
    end
    check(0, $sformatf("transmit line block kind %0d data %h was never sent", kind, data));
  endtask

  //--------------------------------------------------------------------------
  // Loopback receive check, one group of blocks per pair verdict
  //--------------------------------------------------------------------------
  // Strict: every pair is the one after the last, with the blocks, verdict
  // and counts the line gives. Loose (from a restart or a break until the
  // link has settled): a good pair must still be exact and newer than the
  // last good one, and a bad pair may carry errored blocks and line garbage
  // but no word of a pair older than the last good one.

  task automatic rx_epoch_started();
    strict = 1'b0;
    settle_after = 0;
    last_pair = -1;
    last_good_pair = -1;
    group_size = 0;
  endtask

  task automatic loosen(input int settle_cycles);
    strict = 1'b0;
    settle_after = (settle_cycles > 0) ? cycle + settle_cycles : 0;
  endtask

  // Pair number of the first known data word of the group, or -1
  task automatic identify(output int number, output bit unknown_word);
    int slot;
    number = -1;
    unknown_word = 1'b0;
    for (int i = 0; i < group_size; i++) begin
      if (group[i][65:64] == TP_DATA) begin
        slot = int'(group[i][63:32] % SERIAL_SLOTS);
        if (serial_valid[slot] && serial_word[slot] == group[i][63:0]) begin
          if (number < 0) begin
            number = serial_pair[slot];
          end
        end else begin
          unknown_word = 1'b1;
        end
      end
    end
  endtask

  // Blocks that pair `number` must give on tp_rx, with the first block of a
  // lane errored after a bad codeword on that lane

  task automatic expected_group(input int number, input bit first_errored0, input bit first_errored1);
    int slot;
    logic [2:0] kind;
    slot = number % PAIR_SLOTS;
    expected_size = 0;
    for (int j = 0; j < 46; j++) begin
      kind = pair_kind[slot][j];
      if ((j == 0 && first_errored0) || (j == 1 && first_errored1)) begin
        kind = KIND_ERROR;
      end
      if (kind == KIND_DATA || kind == KIND_START || kind == KIND_END || kind == KIND_ERROR) begin
        expected_blocks[expected_size] = {kind[1:0], (kind == KIND_DATA) ? pair_data[slot][j] : 64'h0};
        expected_size++;
      end
    end
  endtask

  task automatic group_matches(input int number, input bit first_errored0, input bit first_errored1, output bit same);
    expected_group(number, first_errored0, first_errored1);
    same = (expected_size == group_size);
    for (int i = 0; i < expected_size && same; i++) begin
      same = (expected_blocks[i] == group[i]);
    end
  endtask

  task automatic report_group(input int number, input bit first_errored0, input bit first_errored1);
    if (errors > 40) begin
      return;
    end
    expected_group(number, first_errored0, first_errored1);
    $display("  pair %0d: %0d blocks delivered, %0d expected", number, group_size, expected_size);
    for (int i = 0; i < 46 && (i < expected_size || i < group_size); i++) begin
      $display("    %2d delivered %h expected %h", i, (i < group_size) ? group[i] : 66'h0,
               (i < expected_size) ? expected_blocks[i] : 66'h0);
    end
  endtask

  task automatic close_strict(input bit good, input int found);
    int number;
    int slot;
    bit fec;
    logic [1:0] lane_bad;
    bit same;
    bit any_errored;
    bit expected_good;
    number = (last_pair < 0) ? found : last_pair + 1;
    if (found >= 0 && found != number) begin
      check(0, $sformatf("pair %0d delivered where pair %0d was due", found, number));
      number = found;
    end
    slot = number % PAIR_SLOTS;
    if (number < 0 || pair_number[slot] != number) begin
      check(0, $sformatf("verdict for pair %0d, which the transmit side has not sent", number));
      return;
    end
    fec = fec_for_pair(number);
    for (int lane = 0; lane < 2; lane++) begin
      lane_bad[lane] = (pair_injected[slot][lane] > 0) && !fec;
      if (fec) begin
        expected_corrected += (pair_injected[slot][lane] > 0) ? 1 : 0;
        expected_symbols += pair_injected[slot][lane];
      end else begin
        expected_uncorrectable += lane_bad[lane] ? 1 : 0;
      end
    end

    // The first strict pair may follow a bad one, which the bench cannot know
    if (last_pair < 0) begin
      same = 1'b0;
      for (int option = 0; option < 4 && !same; option++) begin
        group_matches(number, option[0], option[1], same);
        if (same) begin
          previous_bad[0] = option[0];
          previous_bad[1] = option[1];
        end
      end
    end else begin
      group_matches(number, previous_bad[0], previous_bad[1], same);
    end
    if (!same) begin
      check(0, $sformatf("pair %0d blocks differ from the transmit line (FEC %0d, first block errored %0d%0d)",
                         number, fec, previous_bad[0], previous_bad[1]));
      report_group(number, previous_bad[0], previous_bad[1]);
    end
    any_errored = 1'b0;
    for (int i = 0; i < group_size; i++) begin
      any_errored = any_errored || (group[i][65:64] == TP_ERROR);
    end
    expected_good = !lane_bad[0] && !lane_bad[1] && !any_errored;
    check(good == expected_good, $sformatf("pair %0d verdict %0d, expected %0d (FEC %0d, errors %0d and %0d symbols)",
                                           number, good, expected_good, fec, pair_injected[slot][0], pair_injected[slot][1]));
    previous_bad[0] = lane_bad[0];
    previous_bad[1] = lane_bad[1];
    last_pair = number;
    if (good) begin
      last_good_pair = number;
    end
  endtask

  task automatic close_loose(input bit good, input int found, input bit unknown_word);
    int slot;
    bit same;
    for (int i = 0; i < group_size; i++) begin
      if (group[i][65:64] == TP_DATA) begin
        slot = int'(group[i][63:32] % SERIAL_SLOTS);
        if (serial_valid[slot] && serial_word[slot] == group[i][63:0]) begin
          check(serial_pair[slot] >= last_good_pair,
                $sformatf("word of pair %0d delivered after good pair %0d", serial_pair[slot], last_good_pair));
        end
      end
    end
    if (good) begin
      if (found >= 0) begin
        group_matches(found, 1'b0, 1'b0, same);
        check(same && !unknown_word, $sformatf("good pair %0d differs from the transmit line", found));
        if (!same) begin
          report_group(found, 1'b0, 1'b0);
        end
        check(found > last_good_pair, $sformatf("good pair %0d after good pair %0d", found, last_good_pair));
        last_good_pair = found;
      end else begin
        for (int i = 0; i < group_size; i++) begin
          check(group[i][65:64] != TP_ERROR && group[i][65:64] != TP_DATA, "good pair with errored or unknown blocks");
        end
      end
    end

    // A pair whose codewords all carried the same errors counts the same
    loose_verdicts++;
    if (inject_mode == INJECT_PARITY && !inject_lane1) begin
      if (epoch_fec) begin
        expected_corrected++;
        expected_symbols++;
      end else begin
        expected_uncorrectable++;
      end
    end else if (inject_mode != INJECT_NONE) begin
      counters_known = 1'b0;
    end
  endtask

  task automatic close_group(input bit good);
    int found;
    bit unknown_word;
    identify(found, unknown_word);
    pairs_checked++;
    if (good) begin
      good_pairs++;
    end else begin
      bad_pairs++;
    end
    if (!strict && found >= 0 && settle_after > 0 && cycle >= settle_after) begin
      strict = 1'b1;
      last_pair = -1;
    end
    if (strict) begin
      check(!unknown_word, "data word that the transmit side never sent");
      close_strict(good, found);
    end else begin
      close_loose(good, found, unknown_word);
    end
    group_size = 0;
  endtask

  always @(negedge pcs_clk) begin
    if (loop_checking) begin
      if (tp_rx_verdict_valid === 1'b1) begin
        close_group(tp_rx_verdict_good);
      end
      if (tp_rx_valid === 1'b1) begin
        if (group_size < 64) begin
          group[group_size] = {tp_rx_kind, tp_rx_data};
          group_size++;
        end else begin
          check(0, "more than 46 blocks without a verdict");
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // Test steps
  //--------------------------------------------------------------------------
  task automatic apply_reset(input int length);
    pcs_rst_n = 1'b0;
    tx_running = 1'b0;
    tx_armed = 1'b0;
    tx_silent = 1'b0;
    after_reset = 1'b1;
    quiet_from = cycle + 5;
    quiet_until = cycle + length + 4 + LOCK_CYCLES;
    step(length / 2);
    request_in_reset();
    step(length - length / 2 - 3);
    pcs_rst_n = 1'b1;
    control_fec = 1'b1;
    credits = TX_CREDITS;
    errored_seen = 0;
    expected_corrected = 0;
    expected_symbols = 0;
    expected_uncorrectable = 0;
    counters_known = 1'b1;
    arm_tx();
    step(4);
  endtask

  // A request sampled under reset gets no response
  task automatic request_in_reset();
    reg_req_valid = 1'b1;
    reg_req_write = 1'b0;
    reg_req_addr = REG_ID;
    request_cycle = cycle - 3;
    step();
    reg_req_valid = 1'b0;
    step(2);
    check(reg_rsp_valid !== 1'b1, "no response to a request in reset");
  endtask

  // Every register at its reset value, the first access right after the
  // internal reset ends
  task automatic expect_reset_state(input string what);
    logic [15:0] status;
    expect_reg(REG_ID, 16'h7B05, what);
    expect_reg(REG_CONTROL, 16'h0003, what);
    reg_read(REG_STATUS, status);
    check(status == 16'h0020, $sformatf("%s: STATUS %04h, expected training in lock and nothing else", what, status));
    expect_reg(REG_TRAIN_TIMEOUT, 16'h0040, what);
    for (int address = REG_CW_CORRECTED; address <= REG_TRAIN_RESTARTS; address++) begin
      expect_reg(8'(address), 16'h0000, what);
    end
    expect_reg(8'h0B, 16'h0000, what);
  endtask

  // The transmit side restarts with the model's first two pairs
  task automatic wait_tx_restart(input string what);
    int start;
    start = cycle;
    while (!tx_running && cycle - start < 60) begin
      step();
    end
    check(tx_running, $sformatf("%s: transmit restarted", what));
    while (tx_running && tx_reset_index < tx_reset_words.size()) begin
      step();
    end
  endtask

  // Blocks already in the merge may still leave, so tp_rx is quiet from the
  // sixth cycle after the write request
  task automatic disable_port(input logic [15:0] control);
    after_reset = 1'b0;
    reg_write(REG_CONTROL, control);
    step(2);
    check(tp_link_active === 1'b0, "link drops when the port is disabled");
    step();
    quiet_from = cycle;
    quiet_until = 32'h7FFFFFFF;
    tx_silent = 1'b1;
  endtask

  // No lane can hold lock within 64 blocks of its restart, so STATUS shows
  // none and tp_rx stays quiet meanwhile
  task automatic enable_port(input logic [15:0] control);
    after_reset = 1'b0;
    tx_silent = 1'b0;
    quiet_until = cycle + LOCK_CYCLES;
    arm_tx();
    reg_write(REG_CONTROL, control);
    for (int i = 0; i < 6; i++) begin
      expect_unlocked("as the lanes restart");
    end
    step(12);
    expect_unlocked("after the lanes restart");
  endtask

  task automatic check_disabled(input string what);
    logic [15:0] first [0:6];
    logic [15:0] value;
    expect_unlocked(what);
    for (int i = 0; i < 7; i++) begin
      reg_read(8'(REG_CW_CORRECTED + i), value);
      first[i] = value;
    end
    step(300);
    for (int i = 0; i < 7; i++) begin
      reg_read(8'(REG_CW_CORRECTED + i), value);
      check(value == first[i], $sformatf("%s: counter %02h moved from %0d to %0d", what, REG_CW_CORRECTED + i, first[i], value));
    end
    check(credits == TX_CREDITS, $sformatf("%s: %0d credits back", what, credits));
  endtask

  task automatic wait_link(input int limit, input string what);
    int start;
    start = cycle;
    while (tp_link_active !== 1'b1 && cycle - start < limit) begin
      step();
    end
    check(tp_link_active === 1'b1, $sformatf("link active %s", what));
  endtask

  // A FEC write away from every codeword start, so that which pair first
  // uses it is fixed by the specification's rule
  task automatic write_fec(input bit value);
    int guard;
    guard = 0;
    while (guard < 200 && (cycle - last_arrival[0] < 6 || cycle - last_arrival[0] > 68
                           || cycle - last_arrival[1] < 6 || cycle - last_arrival[1] > 68)) begin
      step();
      guard++;
    end
    check(guard < 200, "found a cycle for the FEC write");
    check(strict, "FEC changed only while every pair is read");
    reg_write(REG_CONTROL, {14'h0, value, 1'b1});
  endtask

  task automatic expect_fec_status(input bit value);
    logic [15:0] status;
    reg_read(REG_STATUS, status);
    check(status[9] == value && status[8], $sformatf("STATUS %04h, FEC applied should be %0d", status, value));
  endtask

  // Loopback from a disabled port, which restarts both directions together
  task automatic start_loopback(input int delay0, input int delay1, input int settle_cycles);
    disable_port(16'h0002);
    source = SOURCE_LOOP;
    loop_delay[0] = delay0;
    loop_delay[1] = delay1;
    zero_counters();
    while (sent.size() > 0) begin
      void'(sent.pop_front());
    end
    tx_matching = 1'b1;
    loop_checking = 1'b1;
    enable_port(16'h0003);
    wait_link(20000, "in loopback");
    loosen(settle_cycles);
    sending = 1'b1;
  endtask

  task automatic wait_strict(input int limit, input string what);
    int start;
    start = cycle;
    while (!strict && cycle - start < limit) begin
      step();
    end
    check(strict, $sformatf("every pair read again %s", what));
  endtask

  // Counters against the bench's accounting, with the line clean for a while
  task automatic check_counters(input string what, input int lock_loss, input int mismatch_low, input int mismatch_high);
    logic [15:0] value;
    int saved_mode;
    saved_mode = inject_mode;
    inject_mode = INJECT_NONE;
    step(400);
    if (counters_known) begin
      reg_read(REG_CW_CORRECTED, value);
      check(value == 16'(expected_corrected), $sformatf("%s: CW_CORRECTED %0d, expected %0d", what, value, expected_corrected));
      reg_read(REG_SYMBOLS_CORRECTED, value);
      check(value == 16'(expected_symbols), $sformatf("%s: SYMBOLS_CORRECTED %0d, expected %0d", what, value, expected_symbols));
      reg_read(REG_CW_UNCORRECTABLE, value);
      check(value == 16'(expected_uncorrectable), $sformatf("%s: CW_UNCORRECTABLE %0d, expected %0d", what, value, expected_uncorrectable));
    end
    reg_read(REG_LOCK_LOSS, value);
    check(value == 16'(lock_loss), $sformatf("%s: LOCK_LOSS %0d, expected %0d", what, value, lock_loss));
    reg_read(REG_MARKER_MISMATCH, value);
    check(value >= 16'(mismatch_low) && value <= 16'(mismatch_high),
          $sformatf("%s: MARKER_MISMATCH %0d, expected %0d to %0d", what, value, mismatch_low, mismatch_high));
    reg_read(REG_ERROR_BLOCKS, value);
    check(value == 16'(errored_seen), $sformatf("%s: ERROR_BLOCKS %0d, %0d errored blocks on tp_rx", what, value, errored_seen));
    reg_read(REG_TRAIN_RESTARTS, value);
    check(value == 16'h0, $sformatf("%s: TRAIN_RESTARTS %0d", what, value));
    $display("%s: %0d pairs checked, %0d bad, %0d before every pair was read; corrected %0d, uncorrectable %0d, errored blocks %0d",
             what, pairs_checked, bad_pairs, loose_verdicts, expected_corrected, expected_uncorrectable, errored_seen);
    inject_mode = saved_mode;
  endtask

  // Kind 3 goes out as idle, so a trailing one stays queued
  task automatic drain(input string what);
    int left;
    logic [66:0] entry;
    sending = 1'b0;
    step(400);
    check(credits == TX_CREDITS, $sformatf("%s: %0d credits back", what, credits));
    left = 0;
    for (int i = 0; i < sent.size(); i++) begin
      entry = sent[i];
      left += (entry[66:65] != TP_ERROR) ? 1 : 0;
    end
    check(left == 0, $sformatf("%s: %0d blocks sent on tp_tx never reached the line", what, left));
  endtask

  //--------------------------------------------------------------------------
  // Tests
  //--------------------------------------------------------------------------
  task automatic power_up();
    source = SOURCE_IDLE;
    idle_word = 20'h0;
    step(6);
    x_check = 1'b1;
    after_reset = 1'b1;
    quiet_from = cycle;
    quiet_until = cycle + RESET_CYCLES + 4 + LOCK_CYCLES;
    step(RESET_CYCLES - 6);
    pcs_rst_n = 1'b1;
    credits = TX_CREDITS;
    started = 1'b1;
    arm_tx();
    step(4);
  endtask

  // Reset with no blocks arriving: from power-up, with locked lanes whose
  // line has just stopped, and with the port disabled and FEC off
  task automatic test_reset_idle();
    phase = "power-up with the PHY idle";
    power_up();
    expect_reset_state(phase);
    wait_tx_restart(phase);
    step(200);
    expect_unlocked(phase);
    replay_case("rx_fec_on_skew0", 1'b1);

    phase = "reset as the line stops";
    source = SOURCE_IDLE;
    apply_reset(RESET_CYCLES);
    expect_reset_state(phase);
    wait_tx_restart(phase);
    step(200);
    expect_unlocked(phase);
    expect_reg(REG_LOCK_LOSS, 16'h0000, phase);
    replay_case("rx_fec_on_lane1_late32", 1'b1);

    phase = "reset with the port disabled and FEC off";
    reg_write(REG_CONTROL, 16'h0000);
    step(20);
    source = SOURCE_IDLE;
    idle_word = 20'hFFFFF;
    apply_reset(RESET_CYCLES);
    expect_reset_state(phase);
    wait_tx_restart(phase);
    step(200);
    expect_unlocked(phase);
    idle_word = 20'h0;
    reg_write(REG_CONTROL, 16'h0001);
    replay_case("rx_fec_off", 1'b1);
    finish_case();
  endtask

  task automatic test_enable();
    phase = "after reset";
    power_up();
    wait_tx_restart(phase);
    replay_case("rx_fec_on_skew0", 1'b1);
    finish_case();

    // The far end keeps sending while the port is disabled
    phase = "disabled in mid-stream";
    load_case("rx_fec_on_lane0_late32");
    case_position = 0;
    source = SOURCE_CASE;
    step(1900);
    disable_port(16'h0002);
    check_disabled(phase);
    zero_counters();
    expect_reg(REG_ERROR_BLOCKS, 16'h0000, "counter written while disabled");
    finish_case();
    phase = "enabled again";
    enable_port(16'h0003);
    wait_tx_restart(phase);
    replay_case("rx_fec_on_skew0", 1'b1);
    finish_case();

    phase = "loopback";
    start_loopback(3 * LANE_BITS + 7, 14 * LANE_BITS + 13, 300);
    wait_strict(3000, phase);
    step(3000);
    drain(phase);
    check_counters(phase, 0, 0, 0);

    // FEC off while disabled and on again with the enable: the lanes must
    // take the new setting from their first pair
    phase = "disabled in mid-traffic, FEC on with the enable";
    sending = 1'b1;
    step(777);
    disable_port(16'h0000);
    check_disabled(phase);
    zero_counters();
    inject_mode = INJECT_PARITY;
    enable_port(16'h0003);
    wait_tx_restart(phase);
    wait_link(20000, phase);
    loosen(300);
    wait_strict(3000, phase);
    step(3000);
    drain(phase);
    check_counters(phase, 0, 0, 0);

    phase = "disabled for three cycles";
    inject_mode = INJECT_NONE;
    zero_counters();
    sending = 1'b1;
    step(1234);
    reg_write(REG_CONTROL, 16'h0002);
    quiet_from = cycle + 3;
    enable_port(16'h0003);
    wait_tx_restart(phase);
    wait_link(20000, phase);
    loosen(300);
    wait_strict(3000, phase);
    step(2000);
    drain(phase);
    check_counters(phase, 0, 0, 0);

    // Disabled again while training, then enabled with FEC off: every pair
    // with a parity error is bad and spoils the next pair's first block
    phase = "disabled while training, FEC off with the enable";
    disable_port(16'h0002);
    step(50);
    enable_port(16'h0003);
    step(700);
    disable_port(16'h0002);
    zero_counters();
    inject_mode = INJECT_PARITY;
    enable_port(16'h0001);
    wait_tx_restart(phase);
    wait_link(20000, phase);
    loosen(300);
    sending = 1'b1;
    wait_strict(3000, phase);
    step(2000);
    write_fec(1'b1);
    step(2000);
    expect_fec_status(1'b1);
    drain(phase);
    check_counters(phase, 0, 0, 0);
  endtask

  task automatic test_fec();
    phase = "FEC off from reset";
    power_up();
    wait_tx_restart(phase);
    reg_write(REG_CONTROL, 16'h0001);
    replay_case("rx_fec_off", 1'b1);
    finish_case();

    phase = "FEC on after the line stopped";
    step(600);
    reg_write(REG_CONTROL, 16'h0003);
    zero_counters();
    replay_case("rx_fec_on_skew0", 1'b0);
    finish_case();

    phase = "FEC off again";
    step(600);
    reg_write(REG_CONTROL, 16'h0001);
    zero_counters();
    replay_case("rx_fec_off", 1'b0);
    finish_case();

    // Toggles under traffic with symbol errors in every codeword of lane 0
    // and in every other one of lane 1
    phase = "FEC toggled under traffic";
    start_loopback(2 * LANE_BITS + 9, 9 * LANE_BITS + 2, 300);
    wait_strict(3000, phase);
    zero_counters();
    inject_mode = INJECT_MIXED;
    inject_lane1 = 1'b1;
    step(500);
    for (int round = 0; round < 4; round++) begin
      write_fec(1'b0);
      step(500);
      expect_fec_status(1'b0);
      step(300);
      write_fec(1'b1);
      step(500);
      expect_fec_status(1'b1);
      step(300);
    end
    check_counters(phase, 0, 0, 0);

    // Off and on within one codeword: no pair sees the off
    phase = "FEC off and on within one codeword";
    zero_counters();
    write_fec(1'b0);
    reg_write(REG_CONTROL, 16'h0003);
    step(800);
    check_counters(phase, 0, 0, 0);
    check(expected_uncorrectable == 0, "no codeword judged with FEC off");
    inject_mode = INJECT_NONE;
    drain(phase);
  endtask

  task automatic begin_break();
    loosen(0);
    falls_before = link_falls;
  endtask

  task automatic break_and_recover(input string what, input int lock_loss, input int mismatch_low, input int mismatch_high);
    int start;
    start = cycle;
    while (link_falls == falls_before && cycle - start < 3000) begin
      step();
    end
    check(link_falls > falls_before, $sformatf("%s: the link fell", what));
    wait_link(20000, {what, ": link again"});
    loosen(300);
    wait_strict(4000, what);
    step(1500);
    check_counters(what, lock_loss, mismatch_low, mismatch_high);
    zero_counters();
  endtask

  task automatic test_lock_loss();
    phase = "after reset";
    power_up();
    wait_tx_restart(phase);
    replay_case("rx_fec_on_skew0", 1'b1);

    // Both lanes stop in the idle tail, with codewords in every stage
    phase = "line stopped";
    source = SOURCE_IDLE;
    step(300);
    expect_unlocked(phase);
    expect_reg(REG_LOCK_LOSS, 16'h0002, phase);
    quiet_until = cycle + 300;
    step(300);
    zero_counters();
    replay_case("rx_fec_on_lane1_late32", 1'b0);
    finish_case();

    phase = "loopback";
    start_loopback(4 * LANE_BITS + 3, 12 * LANE_BITS + 11, 300);
    wait_strict(3000, phase);
    step(1000);
    check_counters(phase, 0, 0, 0);
    zero_counters();
    counters_known = 1'b0;

    phase = "lane 1 stopped";
    begin_break();
    lane_stopped[1] = 1'b1;
    step(600);
    lane_stopped[1] = 1'b0;
    break_and_recover(phase, 1, 0, 2);
    counters_known = 1'b0;

    phase = "lane 0 headers corrupted";
    begin_break();
    corrupt_headers[0] = 40;
    step(200);
    break_and_recover(phase, 1, 0, 0);
    counters_known = 1'b0;

    phase = "lane 0 slipped by 7 bits";
    begin_break();
    loop_delay[0] += 7;
    break_and_recover(phase, 1, 0, 3);
    counters_known = 1'b0;

    // One block repeated: block lock holds and four FEC blocks disagree
    phase = "lane 1 slipped by one block, FEC off";
    write_fec(1'b0);
    step(400);
    begin_break();
    loop_delay[1] += BLOCK_BITS;
    break_and_recover(phase, 1, 4, 4);
    write_fec(1'b1);
    step(400);
    counters_known = 1'b0;

    phase = "both lanes stopped";
    begin_break();
    lane_stopped[0] = 1'b1;
    lane_stopped[1] = 1'b1;
    step(2000);
    lane_stopped[0] = 1'b0;
    lane_stopped[1] = 1'b0;
    break_and_recover(phase, 2, 0, 4);
    drain(phase);
  endtask

  // Watchdog
  initial begin
    #(400000.0);
    fatal("watchdog expired");
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    check_reference();
    if (test_name == "reset_idle") begin
      test_reset_idle();
    end else if (test_name == "enable") begin
      test_enable();
    end else if (test_name == "fec") begin
      test_fec();
    end else if (test_name == "lock_loss") begin
      test_lock_loss();
    end else begin
      fatal($sformatf("unknown test %s", test_name));
    end
    $display("%s: %0d loopback pairs checked (%0d good, %0d bad)", test_name, pairs_checked, good_pairs, bad_pairs);
    $display("%s: %0d transmit restarts, %0d checks, %0d errors", test_name, tx_starts, checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("PASS port_restart_tb %s", test_name);
    end else begin
      $display("FAIL port_restart_tb %s", test_name);
    end
    $finish;
  end

endmodule
