// Unit testbench of the top's transport logic for one port, with the partition
// side modelled here
`timescale 1ps/1ps
module top_units_tb;
  import pcs_pkg::*;

  // Clocks and resets
  logic pcs_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic pcs_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  always #485 pcs_clk = ~pcs_clk;
  always #625 fab_clk = ~fab_clk;

  logic pcs_rst;
  logic fab_rst;
  logic pcs_flush;
  logic pcs_cleared;
  logic pcs_running;
  logic pcs_pointer_clear;
  logic fab_flush;
  logic fab_cleared;
  logic fab_running;
  logic fab_pointer_clear;

  reset_sync u_pcs_reset (.clk(pcs_clk), .rst_n_in(pcs_rst_n), .rst(pcs_rst));
  reset_sync u_fab_reset (.clk(fab_clk), .rst_n_in(fab_rst_n), .rst(fab_rst));

  reset_handshake u_pcs_handshake (
    .clk(pcs_clk), .rst(pcs_rst), .peer_flush_in(fab_flush), .peer_cleared_in(fab_cleared),
    .flush(pcs_flush), .cleared(pcs_cleared), .running(pcs_running), .pointer_clear(pcs_pointer_clear)
  );

  reset_handshake u_fab_handshake (
    .clk(fab_clk), .rst(fab_rst), .peer_flush_in(pcs_flush), .peer_cleared_in(pcs_cleared),
    .flush(fab_flush), .cleared(fab_cleared), .running(fab_running), .pointer_clear(fab_pointer_clear)
  );

  // Partition side
  logic        tp_rx_valid = 1'b0;
  logic [63:0] tp_rx_data = '0;
  logic [1:0]  tp_rx_kind = '0;
  logic        tp_rx_verdict_valid = 1'b0;
  logic        tp_rx_verdict_good = 1'b0;
  logic        tp_link_active = 1'b0;
  logic        tp_tx_valid;
  logic [63:0] tp_tx_data;
  logic [1:0]  tp_tx_kind;
  logic        tp_tx_credit = 1'b0;
  logic        reg_req_valid;
  logic        reg_req_write;
  logic [7:0]  reg_req_addr;
  logic [15:0] reg_req_wdata;
  logic        reg_rsp_valid = 1'b0;
  logic [15:0] reg_rsp_rdata = '0;

  // Fabric side
  logic        fab_tx_valid = 1'b0;
  logic [63:0] fab_tx_data = '0;
  logic        fab_tx_start = 1'b0;
  logic        fab_tx_end = 1'b0;
  logic        fab_tx_ready;
  logic        fab_rx_valid;
  logic [63:0] fab_rx_data;
  logic        fab_rx_start;
  logic        fab_rx_end;
  logic        fab_rx_error;
  logic        fab_rx_ready = 1'b1;

  port_transport dut (
    .pcs_clk(pcs_clk), .pcs_rst(pcs_rst), .pcs_running(pcs_running), .pcs_pointer_clear(pcs_pointer_clear),
    .fab_clk(fab_clk), .fab_running(fab_running), .fab_pointer_clear(fab_pointer_clear),
    .tp_rx_valid(tp_rx_valid), .tp_rx_data(tp_rx_data), .tp_rx_kind(tp_rx_kind),
    .tp_rx_verdict_valid(tp_rx_verdict_valid), .tp_rx_verdict_good(tp_rx_verdict_good),
    .tp_link_active(tp_link_active), .tp_tx_valid(tp_tx_valid), .tp_tx_data(tp_tx_data),
    .tp_tx_kind(tp_tx_kind), .tp_tx_credit(tp_tx_credit),
    .reg_req_valid(reg_req_valid), .reg_req_write(reg_req_write), .reg_req_addr(reg_req_addr),
    .reg_req_wdata(reg_req_wdata), .reg_rsp_valid(reg_rsp_valid), .reg_rsp_rdata(reg_rsp_rdata),
    .fab_tx_valid(fab_tx_valid), .fab_tx_data(fab_tx_data), .fab_tx_start(fab_tx_start),
    .fab_tx_end(fab_tx_end), .fab_tx_ready(fab_tx_ready),
    .fab_rx_valid(fab_rx_valid), .fab_rx_data(fab_rx_data), .fab_rx_start(fab_rx_start),
    .fab_rx_end(fab_rx_end), .fab_rx_error(fab_rx_error), .fab_rx_ready(fab_rx_ready)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // Packet contents
  function automatic logic [63:0] make_header(input logic [3:0] kind, input int length,
                                              input logic [7:0] address, input logic [15:0] data,
                                              input logic [15:0] tag);
    logic [63:0] header;
    header = {kind, 3'd0, 1'b0, 8'(length), address, data, tag, 8'd0};
    return {header[63:8], header_hec(header)};
  endfunction

  function automatic logic [63:0] payload_word(input int id, input int index);
    return {16'hA5C3, 16'(id), 16'(index), 16'(id * 7 + index)};
  endfunction

  // ---------------------------------------------------------------------------
  // Receive model: blocks and verdicts into the transport logic
  // ---------------------------------------------------------------------------
  int rx_pending[$];        // accepted, uncommitted packets, oldest first
  bit rx_complete[int];     // pending packet has its end block
  bit rx_alive[int];        // packet still judged by the framing
  int rx_length[int];
  int rx_expected[$];       // committed link packets, in order
  bit rx_maybe = 0;         // after a reset, committed packets may be lost
  int exp_hec = 0;
  int exp_framing = 0;
  int exp_dropped = 0;
  int rx_next_id = 1;
  bit model_link = 0;
  bit model_fenced = 0;
  int pair_blocks = 0;
  int pair_length = 30;
  int rx_bad_percent = 10;
  int rx_corrupt_percent = 10;
  int rx_gap_percent = 40;
  bit rx_auto_verdict = 1;

  task automatic rx_kill();
    foreach (rx_pending[i]) begin
      exp_dropped++;
      rx_alive[rx_pending[i]] = 0;
    end
    rx_pending.delete();
  endtask

  task automatic rx_verdict_model(input bit good);
    if (!good) begin
      rx_kill();
    end else begin
      while (rx_pending.size() > 0 && rx_complete[rx_pending[0]]) begin
        rx_expected.push_back(rx_pending[0]);
        rx_alive[rx_pending[0]] = 0;
        void'(rx_pending.pop_front());
      end
    end
  endtask

  // One pcs_clk cycle on tp_rx: an optional block and an optional verdict
  // Stimulus changes away from the clock edge: just after the last edge when
  // cycles follow each other, else at the falling edge
  time rx_drive_time = 0;

  task automatic rx_align();
    if ($time != rx_drive_time) begin
      @(negedge pcs_clk);
    end
  endtask

  task automatic rx_cycle(input bit valid, input logic [1:0] kind, input logic [63:0] data,
                          input bit verdict, input bit good);
    rx_align();
    tp_rx_valid = valid;
    tp_rx_kind = kind;
    tp_rx_data = data;
    tp_rx_verdict_valid = verdict;
    tp_rx_verdict_good = good;
    @(posedge pcs_clk);
    #10;
    tp_rx_valid = 1'b0;
    tp_rx_verdict_valid = 1'b0;
    rx_drive_time = $time;
  endtask

  // Sends one block, with a verdict in the same cycle when the pair is full
  task automatic rx_block(input logic [1:0] kind, input logic [63:0] data, input int id,
                          input int role);
    bit verdict;
    bit good;
    verdict = 0;
    good = 1;
    while (($urandom % 100) < rx_gap_percent) begin
      rx_idle_cycle();
    end
    if (rx_auto_verdict && pair_blocks >= pair_length) begin
      verdict = 1;
      good = (($urandom % 100) >= rx_bad_percent);
      if (model_link) begin
        rx_verdict_model(good);
        model_fenced = 1;
      end
      pair_blocks = 0;
      pair_length = 10 + ($urandom % 37);
    end
    // role: 0 start, 1 header, 2 payload, 3 end, 4 bad header, 5 framing fault
    if (role == 0) begin
      if (model_link && (model_fenced || verdict)) begin
        rx_pending.push_back(id);
        rx_complete[id] = 0;
        rx_alive[id] = 1;
      end else begin
        exp_dropped++;
        rx_alive[id] = 0;
      end
    end else if (rx_alive.exists(id) && rx_alive[id]) begin
      if (role == 3) begin
        rx_complete[id] = 1;
      end else if (role >= 4) begin
        if (role == 4) exp_hec++;
        else exp_framing++;
        rx_alive[id] = 0;
        rx_pending.delete(rx_pending.size() - 1);
      end
    end
    pair_blocks++;
    rx_cycle(1'b1, kind, data, verdict, good);
  endtask

  task automatic rx_idle_cycle();
    bit verdict;
    bit good;
    verdict = 0;
    good = 1;
    if (rx_auto_verdict && pair_blocks >= pair_length) begin
      verdict = 1;
      good = (($urandom % 100) >= rx_bad_percent);
      if (model_link) begin
        rx_verdict_model(good);
        model_fenced = 1;
      end
      pair_blocks = 0;
      pair_length = 10 + ($urandom % 37);
    end else begin
      pair_blocks++;
    end
    rx_cycle(1'b0, TP_DATA, 64'd0, verdict, good);
  endtask

  // A verdict on its own, for directed cases
  task automatic rx_verdict_now(input bit good);
    if (model_link) begin
      rx_verdict_model(good);
      model_fenced = 1;
    end
    pair_blocks = 0;
    rx_cycle(1'b0, TP_DATA, 64'd0, 1'b1, good);
  endtask

  task automatic rx_set_link(input bit active);
    if (model_link && !active) begin
      rx_kill();
      model_fenced = 0;
    end
    if (!active) begin
      model_fenced = 0;
    end
    model_link = active;
    rx_align();
    tp_link_active = active;
    rx_drive_time = $time;
  endtask

  // corruption: 0 none, 1 HEC, 2 errored payload block, 3 short payload
  task automatic rx_packet(input int length, input int corruption);
    int id;
    logic [63:0] header;
    id = rx_next_id++;
    rx_length[id] = length;
    header = make_header(PKT_LINK, length, 8'h00, 16'h1234, 16'(id));
    rx_block(TP_START, 64'd0, id, 0);
    if (corruption == 1) begin
      rx_block(TP_DATA, header ^ 64'h0000_0100_0000_0000, id, 4);
    end else begin
      rx_block(TP_DATA, header, id, 1);
    end
    for (int k = 0; k < length; k++) begin
      if (corruption == 2 && k == length / 2) begin
        rx_block(TP_ERROR, 64'd0, id, 5);
      end else if (corruption == 3 && k == length - 1) begin
        rx_block(TP_END, 64'd0, id, 5);
        return;
      end else begin
        rx_block(TP_DATA, payload_word(id, k), id, 2);
      end
    end
    rx_block(TP_END, 64'd0, id, 3);
  endtask

  task automatic rx_random_packet();
    int corruption;
    int length;
    length = $urandom % 33;
    corruption = 0;
    if (($urandom % 100) < rx_corrupt_percent) begin
      corruption = 1 + ($urandom % 3);
      if (length == 0 && corruption != 1) begin
        corruption = 1;
      end
    end
    rx_packet(length, corruption);
  endtask

  // ---------------------------------------------------------------------------
  // Fabric receive monitor
  // ---------------------------------------------------------------------------
  logic [63:0] rx_words[$];
  int rx_delivered = 0;
  int responses_seen = 0;
  int rx_ready_percent = 100;

  typedef struct {
    logic [15:0] tag;
    logic [7:0]  address;
    bit          check_data;
    logic [15:0] data;
    bit          error;
  } response_t;

  response_t expected_responses[$];
  time read_accept_times[$];
  time response_worst = 0;
  bit  response_bound_on = 1;

  // From the decoder taking a read (sampled half a pcs_clk cycle early) to the
  // fabric taking its response: five pcs_clk cycles to the request flop, then
  // three fab_clk edges through the synchronizer, 32 payload words of a packet
  // already under way and the output register, and the fabric's take.
  localparam time RESPONSE_LIMIT = 485 + 5 * 970 + 37 * 1250;
  logic [15:0] bus_read_data[$];

  task automatic check_rx_packet();
    logic [63:0] header;
    int id;
    header = rx_words[0];
    if (header[7:0] != header_hec(header)) begin
      fail($sformatf("fabric packet with a bad HEC %h", header));
    end
    if (header[63:60] == PKT_CFG_RESPONSE) begin
      response_t expected;
      responses_seen++;
      if (rx_words.size() != 1) begin
        fail("response longer than its header");
      end
      if (expected_responses.size() == 0) begin
        fail($sformatf("unexpected response %h", header));
        return;
      end
      if (read_accept_times.size() > 0) begin
        time delay;
        delay = $time - read_accept_times.pop_front();
        if (delay > response_worst) response_worst = delay;
        if (response_bound_on && delay > RESPONSE_LIMIT) begin
          fail($sformatf("response took %0t, bound %0t", delay, RESPONSE_LIMIT));
        end
      end
      expected = expected_responses.pop_front();
      while (rx_maybe && header[23:8] != expected.tag && expected_responses.size() > 0) begin
        expected = expected_responses.pop_front();
      end
      if (header[23:8] != expected.tag || header[47:40] != expected.address ||
          header[56] != expected.error || header[55:48] != 8'd0) begin
        fail($sformatf("response %h, expected tag %h address %h", header, expected.tag, expected.address));
      end
      if (expected.address < 8'h10) begin
        if (bus_read_data.size() == 0) begin
          fail("response to a port register without a bus read");
        end else begin
          expected.data = bus_read_data.pop_front();
          expected.check_data = 1;
        end
      end
      if (expected.check_data && header[39:24] != expected.data) begin
        fail($sformatf("response data %h, expected %h", header[39:24], expected.data));
      end
      return;
    end
    id = int'(header[23:8]);
    if (rx_expected.size() == 0) begin
      fail($sformatf("packet %0d delivered but not expected", id));
      return;
    end
    while (rx_maybe && rx_expected.size() > 1 && rx_expected[0] != id) begin
      void'(rx_expected.pop_front());
    end
    if (rx_expected[0] != id) begin
      fail($sformatf("packet %0d delivered, expected %0d", id, rx_expected[0]));
      return;
    end
    void'(rx_expected.pop_front());
    if (rx_words.size() != rx_length[id] + 1) begin
      fail($sformatf("packet %0d has %0d words", id, rx_words.size()));
    end
    for (int k = 1; k < rx_words.size(); k++) begin
      if (rx_words[k] != payload_word(id, k - 1)) begin
        fail($sformatf("packet %0d word %0d is %h", id, k, rx_words[k]));
      end
    end
    rx_delivered++;
  endtask

  always @(posedge fab_clk) begin
    if (fab_rx_valid && fab_rx_ready && $time > 20000) begin
      if (fab_rx_start) begin
        if (rx_words.size() != 0 && !rx_maybe) begin
          fail("start inside a fabric packet");
        end
        rx_words.delete();
      end
      if (rx_words.size() == 0 && !fab_rx_start) begin
        if (!rx_maybe) begin
          fail("fabric word outside a packet");
        end
      end else begin
        rx_words.push_back(fab_rx_data);
        if (fab_rx_error != (fab_rx_start && fab_rx_data[63:60] == PKT_CFG_RESPONSE && fab_rx_data[56])) begin
          fail("error flag disagrees with the header");
        end
        if (fab_rx_end) begin
          check_rx_packet();
          rx_words.delete();
        end
      end
    end
    fab_rx_ready <= (($urandom % 100) < rx_ready_percent);
  end

  // ---------------------------------------------------------------------------
  // Fabric transmit driver
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [63:0] data;
    bit          start;
    bit          last;
  } word_t;

  word_t tx_words[$];
  int tx_valid_percent = 80;
  int tx_link_sent = 0;
  int tx_other_sent = 0;
  int tx_next_id = 1;
  int tx_length[int];
  logic [15:0] next_tag = 16'h0100;

  always @(posedge fab_clk) begin
    if (fab_tx_valid && fab_tx_ready) begin
      if (!fab_running) begin
        fail("word taken while the fabric side is not running");
      end
      void'(tx_words.pop_front());
    end
    if (tx_words.size() > 0 && (($urandom % 100) < tx_valid_percent)) begin
      fab_tx_valid <= 1'b1;
      fab_tx_data <= tx_words[0].data;
      fab_tx_start <= tx_words[0].start;
      fab_tx_end <= tx_words[0].last;
    end else begin
      fab_tx_valid <= 1'b0;
    end
  end

  // End mark crossing
  // Each mark taken into head_end must equal the fab_clk copy of the same entry
  // at the moment of the read, so the synchronized marks are never stale.
  logic mark_expected;
  bit   mark_check = 0;
  int   marks_checked = 0;

  always @(posedge pcs_clk) begin
    if (mark_check) begin
      marks_checked++;
      if (dut.u_tx_buffer.head_end !== mark_expected) begin
        fail("transmit end mark differs from the written mark");
      end
    end
    mark_check <= dut.u_tx_buffer.issue;
    mark_expected <= dut.u_tx_buffer.end_marks[dut.u_tx_buffer.read_binary[6:0]];
  end

  // Response crossing
  // The header that the fabric register loads must hold still on the pcs_clk
  // side from the first cycle of busy until busy ends, and a load may only come
  // while the pcs_clk side is busy or flushing.
  logic [63:0] held_header;
  bit   held_valid = 0;
  int   responses_taken = 0;

  always @(negedge pcs_clk) begin
    if (dut.response_busy && held_valid && dut.response_header !== held_header) begin
      fail("response header changed while busy");
    end
    held_valid = dut.response_busy;
    held_header = dut.response_header;
  end

  always @(negedge fab_clk) begin
    if (dut.u_rx_buffer.take) begin
      responses_taken++;
      if (!(dut.response_busy || !pcs_running)) begin
        fail("response loaded while the pcs_clk side holds none");
      end else if (held_valid && dut.response_header !== held_header) begin
        fail("response loaded with a header other than the held one");
      end
    end
  end

  task automatic tx_link_packet(input int length);
    int id;
    logic [63:0] header;
    id = tx_next_id++;
    tx_length[id] = length;
    // The HEC field is wrong on purpose; the framing recomputes it
    header = {PKT_LINK, 4'd0, 8'(length), 8'h00, 16'hBEEF, 16'(id), 8'h00};
    tx_words.push_back('{header, 1'b1, length == 0});
    for (int k = 0; k < length; k++) begin
      tx_words.push_back('{payload_word(id, k) ^ 64'hFFFF, 1'b0, k == length - 1});
    end
    tx_link_sent++;
  endtask

  task automatic tx_config(input bit write, input logic [7:0] address, input logic [15:0] data,
                           input int extra_words, input bit check_data, input logic [15:0] expected);
    logic [63:0] header;
    header = {write ? PKT_CFG_WRITE : PKT_CFG_READ, 4'd0, 8'd0, address, data, next_tag, 8'h00};
    header[7:0] = header_hec(header);
    tx_words.push_back('{header, 1'b1, extra_words == 0});
    for (int k = 0; k < extra_words; k++) begin
      tx_words.push_back('{64'(k), 1'b0, k == extra_words - 1});
    end
    if (!write) begin
      expected_responses.push_back('{next_tag, address, check_data, expected, address >= 8'h20});
    end
    next_tag++;
  endtask

  // ---------------------------------------------------------------------------
  // Partition model: striping buffer with credits, line monitor, register bus
  // ---------------------------------------------------------------------------
  int stripe_count = 0;
  int stripe_drain_percent = 60;
  int line_complete = 0;
  int line_next_id = 1;
  logic [63:0] line_words[$];
  bit line_open = 0;
  bit line_maybe = 0;
  int link_down_age = 0;
  logic [15:0] port_regs[256];
  logic [2:0]  rsp_pipe_valid = '0;
  logic [15:0] rsp_pipe_data[3];

  task automatic check_line_packet();
    int id;
    logic [63:0] header;
    header = line_words[0];
    if (header[63:60] != PKT_LINK) begin
      fail($sformatf("non-link packet on the line %h", header));
      return;
    end
    if (header[7:0] != header_hec(header)) begin
      fail($sformatf("line header HEC not recomputed %h", header));
    end
    id = int'(header[23:8]);
    if (id < line_next_id || (!line_maybe && id != line_next_id)) begin
      fail($sformatf("line packet %0d out of order, expected %0d", id, line_next_id));
    end
    line_next_id = id + 1;
    if (line_words.size() != tx_length[id] + 1) begin
      fail($sformatf("line packet %0d has %0d words", id, line_words.size()));
    end
    for (int k = 1; k < line_words.size(); k++) begin
      if (line_words[k] != (payload_word(id, k - 1) ^ 64'hFFFF)) begin
        fail($sformatf("line packet %0d word %0d wrong", id, k));
      end
    end
    line_complete++;
  endtask

  always @(posedge pcs_clk) begin
    int returned;
    returned = 0;
    if (tp_tx_valid && !pcs_rst && $time > 20000) begin
      stripe_count++;
      if (stripe_count > TX_CREDITS) begin
        fail("transmit credits exceeded");
      end
      case (tp_tx_kind)
        TP_START: begin
          // The framing sees the link through the boundary registers
          if (link_down_age > 3) begin
            fail("packet started on the line while the link is down");
          end
          line_words.delete();
          line_open = 1;
        end
        TP_DATA: begin
          if (!line_open) begin
            fail("data block outside a packet on the line");
          end
          line_words.push_back(tp_tx_data);
        end
        TP_END: begin
          if (line_open) begin
            check_line_packet();
          end else begin
            fail("end block outside a packet on the line");
          end
          line_open = 0;
        end
        default: fail("reserved block kind on the line");
      endcase
    end
    // One freed entry a cycle at most; everything drains while the link is down
    if (stripe_count > 0 && (!tp_link_active || (($urandom % 100) < stripe_drain_percent))) begin
      stripe_count--;
      returned = 1;
    end
    tp_tx_credit <= returned[0];
    link_down_age <= tp_link_active ? 0 : link_down_age + 1;

    // Register bus, answered two cycles after the request at the pins
    rsp_pipe_valid <= {rsp_pipe_valid[1:0], 1'b0};
    rsp_pipe_data[1] <= rsp_pipe_data[0];
    if (reg_req_valid && !pcs_rst && $time > 20000) begin
      if (reg_req_addr >= 8'h10) begin
        fail($sformatf("top register %h sent to the partition", reg_req_addr));
      end
      rsp_pipe_valid[0] <= 1'b1;
      if (reg_req_write) begin
        port_regs[reg_req_addr] = reg_req_wdata;
        rsp_pipe_data[0] <= 16'd0;
      end else begin
        rsp_pipe_data[0] <= port_regs[reg_req_addr];
        bus_read_data.push_back(port_regs[reg_req_addr]);
      end
    end
    reg_rsp_valid <= rsp_pipe_valid[0];
    reg_rsp_rdata <= rsp_pipe_data[0];
  end

  // Reads taken by the configuration decoder, sampled away from the clock edge
  always @(negedge pcs_clk) begin
    if (dut.request_accept && !dut.request_write && $time > 20000) begin
      read_accept_times.push_back($time);
    end
  end

  // ---------------------------------------------------------------------------
  // Reset checks
  // ---------------------------------------------------------------------------
  int pcs_reset_age = 0;
  logic pcs_rst_late = 1'b0;

  always @(posedge pcs_clk) begin
    pcs_rst_late <= pcs_rst;
    if (pcs_rst && pcs_rst_late && (tp_tx_valid || reg_req_valid)) begin
      fail("partition transfer while the top is in reset");
    end
  end

  always @(posedge fab_clk) begin
    pcs_reset_age <= pcs_rst ? pcs_reset_age + 1 : 0;
    if (fab_rst && (fab_tx_ready || fab_rx_valid)) begin
      fail("fabric transfer offered while the fabric side is in reset");
    end
    // The pcs reset reaches the fabric side through the handshake synchronizer
    if (pcs_reset_age > 6 && (fab_tx_ready || fab_rx_valid)) begin
      fail("fabric transfer offered while the pcs side is in reset");
    end
  end

  // ---------------------------------------------------------------------------
  // Register access through configuration packets
  // ---------------------------------------------------------------------------
  task automatic wait_tx_drained();
    int guard;
    guard = 0;
    while (tx_words.size() > 0 && guard < 200000) begin
      @(posedge fab_clk);
      guard++;
    end
    if (guard >= 200000) begin
      fail("transmit words never taken");
    end
  endtask

  task automatic wait_responses(input int limit);
    int guard;
    guard = 0;
    while ((expected_responses.size() > 0 || rx_expected.size() > 0) && guard < limit) begin
      @(posedge pcs_clk);
      guard++;
    end
  endtask

  // Reads a register and waits for its response; the value is checked when asked
  task automatic read_register(input logic [7:0] address, input bit check, input logic [15:0] expected);
    tx_config(1'b0, address, 16'd0, 0, check, expected);
    wait_tx_drained();
    wait_responses(2000);
    if (expected_responses.size() > 0) begin
      fail($sformatf("no response to the read of %h", address));
      expected_responses.delete();
    end
  endtask

  task automatic check_counters(input int tx_discarded);
    read_register(REG_RX_HEC_ERRORS, 1, 16'(exp_hec));
    read_register(REG_RX_DROPPED, 1, 16'(exp_dropped));
    read_register(REG_RX_OVERFLOW, 1, 16'd0);
    read_register(REG_RX_FRAMING_ERRORS, 1, 16'(exp_framing));
    if (tx_discarded >= 0) begin
      read_register(REG_TX_DISCARDED, 1, 16'(tx_discarded));
    end
  endtask

  task automatic quiesce(input int cycles);
    repeat (cycles) begin
      rx_idle_cycle();
    end
  endtask

  task automatic settle_rx();
    // Verdicts for every open pair, then time to reach the fabric
    pair_blocks = pair_length;
    rx_idle_cycle();
    quiesce(400);
    if (rx_expected.size() != 0 && !rx_maybe) begin
      fail($sformatf("%0d committed packets never delivered", rx_expected.size()));
    end
  endtask

  task automatic reset_pins(input bit pcs, input bit fab, input int cycles);
    if (pcs) pcs_rst_n = 1'b0;
    if (fab) fab_rst_n = 1'b0;
    repeat (cycles) @(posedge (pcs ? pcs_clk : fab_clk));
    pcs_rst_n = 1'b1;
    fab_rst_n = 1'b1;
  endtask

  task automatic wait_running();
    int guard;
    guard = 0;
    while (!(pcs_running && fab_running) && guard < 1000) begin
      @(posedge pcs_clk);
      guard++;
    end
    if (guard >= 1000) begin
      fail("handshake never completed");
    end
  endtask

  // With the line quiet, every credit must be back
  task automatic check_credits(input string name);
    repeat (20) @(posedge pcs_clk);
    if (stripe_count != 0) begin
      fail($sformatf("%s: striping model still holds %0d blocks", name, stripe_count));
    end else if (dut.u_tx_framing.credits != 4'(TX_CREDITS)) begin
      fail($sformatf("%s: %0d transmit credits left of %0d", name, dut.u_tx_framing.credits, TX_CREDITS));
    end
  endtask

  // Fabric resets while link packets go to the line, so that the flush begins
  // in a cycle with a block ready to send
  task automatic reset_during_transmit();
    int guard;
    stripe_drain_percent = 100;
    for (int n = 0; n < 8; n++) begin
      for (int k = 0; k < 3; k++) begin
        tx_link_packet(32);
      end
      guard = 0;
      while (!tp_tx_valid && guard < 2000) begin
        @(posedge pcs_clk);
        guard++;
      end
      repeat ($urandom % 8) @(posedge pcs_clk);
      line_maybe = 1;
      reset_pins(1'b0, 1'b1, 64);
      wait_running();
      wait_tx_drained();
      repeat (400) @(posedge pcs_clk);
      check_credits($sformatf("fabric reset %0d during transmission", n));
    end
    stripe_drain_percent = 60;
    line_maybe = 0;
    line_next_id = tx_next_id;
    if (line_open && stripe_count == 0) begin
      line_open = 0;
    end
  endtask

  // Resets one or both domains in mid-traffic, at the minimum length
  task automatic reset_in_traffic(input bit pcs, input bit fab);
    int tx_before;
    for (int n = 0; n < 6; n++) begin
      tx_link_packet($urandom % 33);
    end
    rx_packet(20, 0);
    rx_block(TP_START, 64'd0, rx_next_id, 0);
    rx_length[rx_next_id] = 5;
    rx_block(TP_DATA, make_header(PKT_LINK, 5, 0, 0, 16'(rx_next_id)), rx_next_id, 1);
    rx_next_id++;
    repeat ($urandom % 40) @(posedge pcs_clk);
    // Uncommitted packets are emptied without a count
    foreach (rx_pending[i]) rx_alive[rx_pending[i]] = 0;
    rx_pending.delete();
    model_fenced = 0;
    rx_maybe = 1;
    line_maybe = 1;
    expected_responses.delete();
    bus_read_data.delete();
    read_accept_times.delete();
    reset_pins(pcs, fab, 64);
    if (pcs) begin
      exp_hec = 0;
      exp_dropped = 0;
      exp_framing = 0;
      stripe_count = 0;
    end
    // An access in the first cycle after the reset ends
    tx_link_packet(3);
    wait_running();
    wait_tx_drained();
    // The rest of the cut packet is ignored
    rx_block(TP_DATA, payload_word(0, 0), 0, 2);
    rx_block(TP_END, 64'd0, 0, 3);
    settle_rx();
    rx_expected.delete();
    rx_words.delete();
    rx_maybe = 0;
    tx_before = line_complete;
    repeat (400) @(posedge pcs_clk);
    line_maybe = 0;
    line_next_id = tx_next_id;
    if (line_open && stripe_count == 0) begin
      line_open = 0;
    end
    check_credits($sformatf("reset (pcs %0d, fab %0d) in traffic", pcs, fab));
  endtask

  // Transmit traffic, produced beside the receive sequence
  int tx_job = 0;
  int tx_job_mode = 0;

  initial begin
    forever begin
      @(posedge fab_clk);
      if (tx_job > 0) begin
        if (tx_job_mode == 1 && ($urandom % 8) == 0) begin
          tx_config(1'b0, 8'($urandom % 16), 16'd0, $urandom % 3, 0, 16'd0);
        end else if (tx_job_mode == 1 && ($urandom % 8) == 0) begin
          tx_config(1'b1, 8'($urandom % 16), 16'($urandom), $urandom % 2, 0, 16'd0);
        end else begin
          tx_link_packet($urandom % 33);
          if (tx_job_mode == 2 && ($urandom % 10) == 0) tx_config(1'b0, 8'h01, 16'd0, 0, 0, 16'd0);
          if (tx_job_mode == 3 && ($urandom % 6) == 0) tx_config(1'b0, 8'($urandom % 16), 16'd0, 0, 0, 16'd0);
        end
        while (tx_words.size() > 40) @(posedge fab_clk);
        tx_job--;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------
  int tx_discard_base;
  int responses_base;
  int delivered_base;
  int line_base;
  int open_id;

  initial begin
    // Pointers are arbitrary until the first handshake has cleared them
    $assertoff;
    for (int i = 0; i < 256; i++) port_regs[i] = 16'(i * 3 + 1);
    repeat (70) @(posedge pcs_clk);
    pcs_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    wait_running();
    $asserton;
    rx_set_link(1'b1);
    repeat (10) @(posedge pcs_clk);

    // Traffic both ways with bad verdicts and damaged packets
    $display("phase: traffic");
    tx_job_mode = 1;
    tx_job = 200;
    for (int n = 0; n < 300; n++) rx_random_packet();
    wait (tx_job == 0);
    wait_tx_drained();
    settle_rx();
    repeat (300) @(posedge pcs_clk);
    if (line_complete != tx_link_sent) begin
      fail($sformatf("%0d link packets on the line, %0d sent", line_complete, tx_link_sent));
    end
    check_counters(0);
    $display("  %0d packets received, %0d sent, %0d responses", rx_delivered, line_complete, responses_seen);

    // A read response goes to the fabric while the packet ahead of it on the
    // receive side waits for its verdict, and the packet is judged as before
    $display("phase: response beside an uncommitted packet at %0t", $time);
    rx_auto_verdict = 0;
    rx_gap_percent = 0;
    rx_verdict_now(1'b1);
    rx_packet(4, 0);
    responses_base = responses_seen;
    delivered_base = rx_delivered;
    tx_config(1'b0, 8'h05, 16'd0, 0, 1, port_regs[5]);
    wait_tx_drained();
    repeat (100) rx_cycle(1'b0, TP_DATA, 64'd0, 1'b0, 1'b1);
    if (responses_seen != responses_base + 1) begin
      fail("response held behind an uncommitted packet");
    end
    if (rx_delivered != delivered_base) begin
      fail("packet delivered before its verdict");
    end
    rx_verdict_now(1'b0);
    wait_responses(300);
    if (expected_responses.size() != 0) begin
      fail("response lost beside a bad verdict");
    end
    // Then the same with a good verdict
    rx_packet(2, 0);
    tx_config(1'b0, 8'h12, 16'd0, 0, 1, 16'd0);
    wait_tx_drained();
    repeat (100) rx_cycle(1'b0, TP_DATA, 64'd0, 1'b0, 1'b1);
    if (responses_seen != responses_base + 2) begin
      fail("response held behind an uncommitted packet");
    end
    rx_verdict_now(1'b1);
    wait_responses(300);
    if (expected_responses.size() != 0 || rx_expected.size() != 0) begin
      fail("response or packet lost beside a good verdict");
    end

    // The far end leaves a packet open and sends only idle blocks after it.
    // Reads are answered, and link packets behind them reach the line.
    $display("phase: open packet from the line at %0t", $time);
    rx_verdict_now(1'b1);
    open_id = rx_next_id++;
    rx_length[open_id] = 8;
    rx_block(TP_START, 64'd0, open_id, 0);
    rx_block(TP_DATA, make_header(PKT_LINK, 8, 8'h00, 16'h0000, 16'(open_id)), open_id, 1);
    for (int k = 0; k < 3; k++) begin
      rx_block(TP_DATA, payload_word(open_id, k), open_id, 2);
    end
    responses_base = responses_seen;
    line_base = line_complete;
    tx_config(1'b0, 8'h00, 16'd0, 0, 1, port_regs[0]);
    tx_link_packet(5);
    tx_config(1'b0, REG_RX_OVERFLOW, 16'd0, 0, 1, 16'd0);
    tx_link_packet(2);
    tx_config(1'b0, 8'h04, 16'd0, 1, 1, port_regs[4]);
    wait_tx_drained();
    repeat (300) rx_cycle(1'b0, TP_DATA, 64'd0, 1'b0, 1'b1);
    if (responses_seen != responses_base + 3) begin
      fail($sformatf("%0d of 3 read responses behind an open packet", responses_seen - responses_base));
    end
    if (line_complete != line_base + 2) begin
      fail($sformatf("%0d of 2 link packets sent behind an open packet", line_complete - line_base));
    end
    // A bad verdict then drops the open packet and counts it
    rx_verdict_now(1'b0);
    wait_responses(300);
    rx_auto_verdict = 1;
    rx_gap_percent = 40;

    // Link drops in mid-packet, both ways
    $display("phase: link drops at %0t (%0d received, %0d sent, %0d responses)", $time, rx_delivered, line_complete, responses_seen);
    line_maybe = 1;
    tx_discard_base = tx_link_sent - line_complete;
    tx_job_mode = 2;
    tx_job = 120;
    begin
      begin
        for (int n = 0; n < 8; n++) begin
          for (int m = 0; m < 10; m++) rx_random_packet();
          rx_block(TP_START, 64'd0, rx_next_id, 0);
          rx_length[rx_next_id] = 8;
          rx_block(TP_DATA, make_header(PKT_LINK, 8, 0, 0, 16'(rx_next_id)), rx_next_id, 1);
          rx_block(TP_DATA, payload_word(rx_next_id, 0), rx_next_id, 2);
          rx_next_id++;
          rx_set_link(1'b0);
          repeat (20 + $urandom % 100) rx_idle_cycle();
          // Blocks while the link is down, then packets before the first verdict
          rx_packet(3, 0);
          rx_set_link(1'b1);
          rx_packet(2, 0);
        end
      end
    end
    wait (tx_job == 0);
    wait_tx_drained();
    settle_rx();
    repeat (300) @(posedge pcs_clk);
    read_register(REG_TX_DISCARDED, 1, 16'(tx_link_sent - line_complete));
    check_counters(-1);

    // A lane that never locks: no link, no verdicts
    $display("phase: link never active");
    rx_set_link(1'b0);
    rx_auto_verdict = 0;
    repeat (20) @(posedge pcs_clk);
    for (int n = 0; n < 20; n++) tx_link_packet($urandom % 33);
    tx_config(1'b1, 8'h03, 16'h0077, 2, 0, 16'd0);
    tx_config(1'b0, 8'h03, 16'd0, 0, 1, 16'h0077);
    tx_config(1'b0, 8'h00, 16'd0, 0, 1, port_regs[0]);
    tx_config(1'b1, REG_RX_HEC_ERRORS, 16'h1000, 0, 0, 16'd0);
    tx_config(1'b0, REG_RX_HEC_ERRORS, 16'd0, 0, 1, 16'h1000);
    tx_config(1'b0, 8'h17, 16'd0, 0, 1, 16'h0000);
    tx_config(1'b0, 8'h42, 16'd0, 0, 1, 16'h0000);
    wait_tx_drained();
    wait_responses(3000);
    if (expected_responses.size() != 0) begin
      fail("register access failed with the link down");
    end
    exp_hec = 16'h1000;
    read_register(REG_TX_DISCARDED, 1, 16'(tx_link_sent - line_complete));
    rx_set_link(1'b1);
    rx_auto_verdict = 1;

    // Receive buffer overflow while the fabric holds off
    $display("phase: overflow");
    response_bound_on = 0;
    rx_ready_percent = 0;
    rx_bad_percent = 0;
    rx_corrupt_percent = 0;
    rx_maybe = 1;
    for (int n = 0; n < 12; n++) rx_packet(32, 0);
    settle_rx();
    rx_ready_percent = 100;
    quiesce(400);
    rx_maybe = 0;
    if (rx_delivered == 0) fail("nothing delivered");
    rx_expected.delete();
    rx_bad_percent = 10;
    rx_corrupt_percent = 10;
    read_register(REG_RX_OVERFLOW, 0, 16'd0);

    // Each reset alone, then both, in mid-traffic
    $display("phase: resets at %0t (%0d received, %0d sent, %0d responses)", $time, rx_delivered, line_complete, responses_seen);
    reset_in_traffic(1'b1, 1'b0);
    reset_in_traffic(1'b0, 1'b1);
    reset_in_traffic(1'b1, 1'b1);
    reset_during_transmit();

    // Normal traffic after the resets, checked strictly
    $display("phase: traffic after resets");
    response_bound_on = 1;
    rx_set_link(1'b1);
    rx_verdict_now(1'b1);
    tx_discard_base = tx_link_sent - line_complete;
    line_maybe = 0;
    line_next_id = tx_next_id;
    tx_job_mode = 3;
    tx_job = 60;
    for (int n = 0; n < 100; n++) rx_random_packet();
    wait (tx_job == 0);
    wait_tx_drained();
    settle_rx();
    repeat (300) @(posedge pcs_clk);
    read_register(REG_TX_DISCARDED, 1, 16'd0);
    if (tx_link_sent - line_complete != tx_discard_base) begin
      fail("link packets lost after the resets");
    end

    if (marks_checked == 0) fail("no transmit end mark was checked");
    if (responses_taken == 0) fail("no response crossing was checked");
    $display("FIGURE response_ns %0.1f (worst, from the decoder taking the request to the fabric)",
             real'(response_worst) / 1000.0);
    if (errors == 0) begin
      $display("PASS top_units_tb (%0d packets received, %0d sent, %0d responses)",
               rx_delivered, line_complete, responses_seen);
    end else begin
      $display("FAIL top_units_tb with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000000;
    $display("FAIL top_units_tb: timeout");
    $finish;
  end

endmodule
