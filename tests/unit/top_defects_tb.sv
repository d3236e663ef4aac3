`timescale 1ns/1ps
// pcs_top against four defects of release 1.5, one +test a run
module top_defects_tb;
  import pcs_tb_pkg::*;

  localparam int PORTS = 4;
  localparam real PCS_PERIOD_NS = 0.969697;
  localparam real FAB_PERIOD_NS = 1.25;
  localparam int PCS_RESET_CYCLES = 64;
  localparam int FAB_RESET_CYCLES = 64;

  // Register addresses and values
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] TX_DISCARDED = 8'h13;
  localparam logic [15:0] ID_VALUE = 16'h7B05;
  localparam logic [15:0] CONTROL_RESET = 16'h0003;

  // Packet types
  localparam logic [3:0] PKT_LINK = 4'h1;
  localparam logic [3:0] PKT_READ = 4'h2;
  localparam logic [3:0] PKT_RESPONSE = 4'h4;

  logic        pcs_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        pcs_rst_n;
  logic        fab_rst_n;
  logic [39:0] phy_rx_data [PORTS];
  logic [39:0] phy_tx_data [PORTS];
  logic        fab_tx_valid [PORTS];
  logic [63:0] fab_tx_data [PORTS];
  logic        fab_tx_start [PORTS];
  logic        fab_tx_end [PORTS];
  logic        fab_tx_ready [PORTS];
  logic        fab_rx_valid [PORTS];
  logic [63:0] fab_rx_data [PORTS];
  logic        fab_rx_start [PORTS];
  logic        fab_rx_end [PORTS];
  logic        fab_rx_error [PORTS];
  logic        fab_rx_ready [PORTS];
  logic [39:0] scan_out;

  pcs_top dut (
    .pcs_clk(pcs_clk),
    .pcs_rst_n(pcs_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .phy0_rx_data(phy_rx_data[0]),
    .phy0_tx_data(phy_tx_data[0]),
    .fab0_tx_valid(fab_tx_valid[0]),
    .fab0_tx_data(fab_tx_data[0]),
    .fab0_tx_start(fab_tx_start[0]),
    .fab0_tx_end(fab_tx_end[0]),
    .fab0_tx_ready(fab_tx_ready[0]),
    .fab0_rx_valid(fab_rx_valid[0]),
    .fab0_rx_data(fab_rx_data[0]),
    .fab0_rx_start(fab_rx_start[0]),
    .fab0_rx_end(fab_rx_end[0]),
    .fab0_rx_error(fab_rx_error[0]),
    .fab0_rx_ready(fab_rx_ready[0]),
    .phy1_rx_data(phy_rx_data[1]),
    .phy1_tx_data(phy_tx_data[1]),
    .fab1_tx_valid(fab_tx_valid[1]),
    .fab1_tx_data(fab_tx_data[1]),
    .fab1_tx_start(fab_tx_start[1]),
    .fab1_tx_end(fab_tx_end[1]),
    .fab1_tx_ready(fab_tx_ready[1]),
    .fab1_rx_valid(fab_rx_valid[1]),
    .fab1_rx_data(fab_rx_data[1]),
    .fab1_rx_start(fab_rx_start[1]),
    .fab1_rx_end(fab_rx_end[1]),
    .fab1_rx_error(fab_rx_error[1]),
    .fab1_rx_ready(fab_rx_ready[1]),
    .phy2_rx_data(phy_rx_data[2]),
    .phy2_tx_data(phy_tx_data[2]),
    .fab2_tx_valid(fab_tx_valid[2]),
    .fab2_tx_data(fab_tx_data[2]),
    .fab2_tx_start(fab_tx_start[2]),
    .fab2_tx_end(fab_tx_end[2]),
    .fab2_tx_ready(fab_tx_ready[2]),
    .fab2_rx_valid(fab_rx_valid[2]),
    .fab2_rx_data(fab_rx_data[2]),
    .fab2_rx_start(fab_rx_start[2]),
    .fab2_rx_end(fab_rx_end[2]),
    .fab2_rx_error(fab_rx_error[2]),
    .fab2_rx_ready(fab_rx_ready[2]),
    .phy3_rx_data(phy_rx_data[3]),
    .phy3_tx_data(phy_tx_data[3]),
    .fab3_tx_valid(fab_tx_valid[3]),
    .fab3_tx_data(fab_tx_data[3]),
    .fab3_tx_start(fab_tx_start[3]),
    .fab3_tx_end(fab_tx_end[3]),
    .fab3_tx_ready(fab_tx_ready[3]),
    .fab3_rx_valid(fab_rx_valid[3]),
    .fab3_rx_data(fab_rx_data[3]),
    .fab3_rx_start(fab_rx_start[3]),
    .fab3_rx_end(fab_rx_end[3]),
    .fab3_rx_error(fab_rx_error[3]),
    .fab3_rx_ready(fab_rx_ready[3]),
    .scan_en(1'b0),
    .scan_in(40'h0),
    .scan_out(scan_out)
  );

  // Partition pins and handshake states, read but never driven
  logic       link_active [PORTS];
  logic [1:0] pcs_state;
  logic [1:0] fab_state;

  assign link_active[0] = dut.u_port0.tp_link_active;
  assign link_active[1] = dut.u_port1.tp_link_active;
  assign link_active[2] = dut.u_port2.tp_link_active;
  assign link_active[3] = dut.u_port3.tp_link_active;
  assign pcs_state = dut.u_pcs_handshake.state;
  assign fab_state = dut.u_fab_handshake.state;

  string    test_name;
  string    case_name;
  int       seed;
  tb_random rng;
  int       errors;
  string    first_error;

  function automatic void fail(string text);
    errors++;
    if (errors == 1) begin
      first_error = text;
    end
    if (errors <= 20) begin
      $display("ERROR [%0.1f ns] %s", $realtime, text);
    end
  endfunction

  // Clocks
  initial begin
    forever begin
      #(PCS_PERIOD_NS / 2.0);
      pcs_clk = ~pcs_clk;
    end
  end

  initial begin
    #(0.31);
    forever begin
      #(FAB_PERIOD_NS / 2.0);
      fab_clk = ~fab_clk;
    end
  end

  //--------------------------------------------------------------------------
  // Reset pins
  //--------------------------------------------------------------------------
  realtime pcs_fall_time;
  realtime fab_fall_time;

  always @(negedge pcs_rst_n) pcs_fall_time = $realtime;
  always @(negedge fab_rst_n) fab_fall_time = $realtime;

  // The fabric ports may stay open only while the reset is on its way in:
  // four fab_clk cycles after fab_rst_n falls, and after pcs_rst_n falls the
  // crossing of the specification's reset table (synchronizer 4 pcs, hold 1
  // pcs, the fabric side's sync_2ff and state 4 fab)
  function automatic bit ports_must_be_closed();
    bit fab_closed;
    bit pcs_closed;
    fab_closed = !fab_rst_n && ($realtime - fab_fall_time > 4.0 * FAB_PERIOD_NS);
    pcs_closed = !pcs_rst_n && ($realtime - pcs_fall_time > 5.0 * PCS_PERIOD_NS + 4.0 * FAB_PERIOD_NS);
    return fab_closed || pcs_closed;
  endfunction

  bit reported_open [PORTS];

  always @(posedge fab_clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (ports_must_be_closed() && (fab_tx_ready[port] || fab_rx_valid[port]) && !reported_open[port]) begin
        reported_open[port] = 1'b1;
        fail($sformatf("port %0d: fabric port open in reset (tx ready %0d, rx valid %0d; pcs_rst_n %0d, fab_rst_n %0d)",
                       port, fab_tx_ready[port], fab_rx_valid[port], pcs_rst_n, fab_rst_n));
      end
    end
  end

  //--------------------------------------------------------------------------
  // Line side: quiet, loopback or link partner, and the transmit line decoded
  //--------------------------------------------------------------------------
  localparam int LINE_QUIET = 0;
  localparam int LINE_LOOP = 1;
  localparam int LINE_PARTNER = 2;

  localparam int PARTNER_TRAINING = 0;
  localparam int PARTNER_ACTIVE = 1;

  longint      pcs_cycle;
  int          line_mode [PORTS];
  bit          monitor_on [PORTS];
  port_monitor monitor [PORTS];
  partner_lane partner_tx [PORTS][2];
  int          partner_state [PORTS];
  int          partner_seq [PORTS];
  longint      partner_pairs [PORTS];
  logic [65:0] partner_queue [PORTS][$];

  function automatic logic [65:0] control_block(logic [63:0] payload);
    return {payload, 2'b01};
  endfunction

  function automatic logic [65:0] data_block(logic [63:0] word);
    return {word, 2'b10};
  endfunction

  // FEC training blocks until the port's own line leaves training, then the
  // queued blocks with idle blocks between
  function automatic logic [65:0] partner_block(int port, int lane);
    if (partner_state[port] == PARTNER_TRAINING) begin
      return control_block({32'h0, 7'h00, 1'b1, 8'(lane), 8'h03, 8'h2D});
    end
    if (partner_queue[port].size() > 0) begin
      return partner_queue[port].pop_front();
    end
    return control_block(64'h1E);
  endfunction

  function automatic void partner_send_pair(int port);
    logic [65:0] blocks [2][23];
    for (int j = 0; j < 46; j++) begin
      blocks[j % 2][j / 2] = partner_block(port, j % 2);
    end
    partner_tx[port][0].push_codeword(blocks[0], partner_seq[port]);
    partner_tx[port][1].push_codeword(blocks[1], partner_seq[port]);
    partner_seq[port] = (partner_seq[port] + 1) % 65536;
    partner_pairs[port]++;
  endfunction

  // Packets seen on a port's transmit line
  class line_packet;
    logic [63:0] words[$];
    longint      end_cycle;
  endclass

  line_packet line_packets [PORTS][$];
  line_packet line_open [PORTS];
  bit         line_left_training [PORTS];

  // Idle share windows of the credit test
  longint window_from [PORTS];
  longint window_until [PORTS];
  longint window_slots [PORTS];
  longint window_idle [PORTS];
  longint window_other [PORTS];

  function automatic void handle_pair(int port, pair_rec pair);
    longint cycle;
    cycle = pair.start_bit / 20;
    for (int j = 0; j < 46; j++) begin
      line_block_t blk;
      blk = pair.blocks[j];
      if (blk.kind != LK_TRAIN && blk.kind != LK_INVALID) begin
        line_left_training[port] = 1'b1;
      end
      if (cycle >= window_from[port] && cycle < window_until[port]) begin
        window_slots[port]++;
        if (blk.kind == LK_IDLE) begin
          window_idle[port]++;
        end else if (blk.kind != LK_DATA && blk.kind != LK_START && blk.kind != LK_END) begin
          window_other[port]++;
        end
      end
      case (blk.kind)
        LK_START: begin
          line_open[port] = new();
        end
        LK_DATA: begin
          if (line_open[port] != null) begin
            line_open[port].words.push_back(blk.data);
          end
        end
        LK_END: begin
          if (line_open[port] != null) begin
            line_open[port].end_cycle = blk.first_bit / 20;
            line_packets[port].push_back(line_open[port]);
            line_open[port] = null;
          end
        end
        default: begin
        end
      endcase
    end
  endfunction

  always @(posedge pcs_clk) begin
    pcs_cycle = pcs_cycle + 1;
    for (int port = 0; port < PORTS; port++) begin
      if (monitor_on[port]) begin
        monitor[port].push_word(phy_tx_data[port]);
        while (monitor[port].pairs.size() > 0) begin
          handle_pair(port, monitor[port].pairs.pop_front());
        end
      end
      case (line_mode[port])
        LINE_LOOP: begin
          phy_rx_data[port] <= phy_tx_data[port];
        end
        LINE_PARTNER: begin
          if (partner_state[port] == PARTNER_TRAINING && line_left_training[port]) begin
            partner_state[port] = PARTNER_ACTIVE;
          end
          if (partner_tx[port][0].bits.size() < 40 || partner_tx[port][1].bits.size() < 40) begin
            partner_send_pair(port);
          end
          phy_rx_data[port] <= {partner_tx[port][1].next_word(), partner_tx[port][0].next_word()};
        end
        default: begin
          phy_rx_data[port] <= 40'h0;
        end
      endcase
    end
  end

  //--------------------------------------------------------------------------
  // Fabric side
  //--------------------------------------------------------------------------
  typedef struct {
    logic [63:0] data;
    bit          first;
    bit          last;
    int          id;
  } fabric_word_t;

  class delivered_packet;
    logic [63:0] words[$];
    bit          error;
    realtime     end_time;
  endclass

  fabric_word_t    tx_queue [PORTS][$];
  bit              tx_stream [PORTS];
  int              stream_tag [PORTS];
  realtime         accepted_at [int];
  longint          ready_low_cycles [PORTS];
  longint          rx_word_count [PORTS];
  delivered_packet rx_open [PORTS];
  delivered_packet delivered [PORTS][$];

  function automatic void queue_word(int port, logic [63:0] data, bit first, bit last, int id);
    fabric_word_t word;
    word.data = data;
    word.first = first;
    word.last = last;
    word.id = id;
    tx_queue[port].push_back(word);
  endfunction

  // A link packet with its HEC left to the transmit framing; the id marks its
  // last word
  function automatic void queue_link_packet(int port, int tag, int length, int id, ref logic [63:0] words[$]);
    words.delete();
    words.push_back({PKT_LINK, 4'h0, 8'(length), 8'h00, 16'h0000, 16'(tag), 8'h00});
    for (int i = 0; i < length; i++) begin
      words.push_back({8'(port), 16'(tag), 8'(i), 32'(rng.next64())});
    end
    foreach (words[i]) begin
      queue_word(port, words[i], i == 0, i == words.size() - 1, (i == words.size() - 1) ? id : -1);
    end
  endfunction

  function automatic logic [63:0] read_word(logic [7:0] address, logic [15:0] tag);
    return with_hec({PKT_READ, 4'h0, 8'h00, address, 16'h0000, tag, 8'h00});
  endfunction

  always @(posedge fab_clk) begin
    for (int port = 0; port < PORTS; port++) begin
      // transmit: valid is held with its word until it is taken
      if (fab_tx_valid[port] && fab_tx_ready[port] && tx_queue[port].size() > 0) begin
        fabric_word_t word;
        word = tx_queue[port].pop_front();
        if (word.id >= 0) begin
          accepted_at[word.id] = $realtime;
        end
      end
      if (!fab_tx_ready[port] && pcs_cycle >= window_from[port] && pcs_cycle < window_until[port]) begin
        ready_low_cycles[port]++;
      end
      if (tx_queue[port].size() == 0 && tx_stream[port]) begin
        logic [63:0] words[$];
        queue_link_packet(port, stream_tag[port], rng.range(0, 32), -1, words);
        stream_tag[port] = (stream_tag[port] + 1) % 65536;
      end
      if (tx_queue[port].size() > 0) begin
        fab_tx_valid[port] <= 1'b1;
        fab_tx_data[port] <= tx_queue[port][0].data;
        fab_tx_start[port] <= tx_queue[port][0].first;
        fab_tx_end[port] <= tx_queue[port][0].last;
      end else begin
        fab_tx_valid[port] <= 1'b0;
        fab_tx_start[port] <= 1'b0;
        fab_tx_end[port] <= 1'b0;
      end

      // receive, always ready; with a pin low a word is either an error of the
      // reset check or comes in the allowance before the reset arrives
      if (fab_rx_valid[port] && fab_rx_ready[port] && pcs_rst_n && fab_rst_n) begin
        rx_word_count[port]++;
        if (fab_rx_start[port] || rx_open[port] == null) begin
          rx_open[port] = new();
        end
        rx_open[port].words.push_back(fab_rx_data[port]);
        rx_open[port].error |= fab_rx_error[port];
        if (fab_rx_end[port]) begin
          rx_open[port].end_time = $realtime;
          delivered[port].push_back(rx_open[port]);
          rx_open[port] = null;
        end
      end
      fab_rx_ready[port] <= 1'b1;
    end
  end

  //--------------------------------------------------------------------------
  // Steps
  //--------------------------------------------------------------------------
  task automatic pcs_step(int count);
    repeat (count) @(negedge pcs_clk);
  endtask

  task automatic fab_step(int count);
    repeat (count) @(negedge fab_clk);
  endtask

  task automatic wait_ports_open(real limit_ns, string what);
    realtime start;
    bit all_open;
    start = $realtime;
    all_open = 1'b0;
    while (!all_open && $realtime - start < limit_ns) begin
      fab_step(1);
      all_open = 1'b1;
      for (int port = 0; port < PORTS; port++) begin
        all_open &= fab_tx_ready[port];
      end
    end
    if (!all_open) begin
      fail($sformatf("%s: fabric ports not open within %0.0f ns of the reset", what, limit_ns));
    end
  endtask

  task automatic wait_links(bit [PORTS-1:0] ports, real limit_ns, string what);
    realtime start;
    bit all_up;
    start = $realtime;
    all_up = 1'b0;
    while (!all_up && $realtime - start < limit_ns) begin
      pcs_step(16);
      all_up = 1'b1;
      for (int port = 0; port < PORTS; port++) begin
        if (ports[port] && !link_active[port]) begin
          all_up = 1'b0;
        end
      end
    end
    if (!all_up) begin
      fail($sformatf("%s: link not active within %0.0f ns", what, limit_ns));
    end
  endtask

  // Both pins from time 0, each released after its minimum
  task automatic first_reset();
    fork
      begin
        #(PCS_RESET_CYCLES * PCS_PERIOD_NS + 0.01);
        pcs_rst_n = 1'b1;
      end
      begin
        #(FAB_RESET_CYCLES * FAB_PERIOD_NS + 0.01);
        fab_rst_n = 1'b1;
      end
    join
  endtask

  // The first packet of type 4 with this tag delivered on the port, or null
  function automatic delivered_packet find_response(int port, logic [15:0] tag);
    foreach (delivered[port][i]) begin
      if (delivered[port][i].words[0][63:60] == PKT_RESPONSE && delivered[port][i].words[0][23:8] == tag) begin
        return delivered[port][i];
      end
    end
    return null;
  endfunction

  // A read response as the interface gives it, header only with a good HEC
  function automatic bit response_matches(delivered_packet pkt, logic [7:0] address, logic [15:0] value,
                                          output string problem);
    logic [63:0] header;
    header = pkt.words[0];
    problem = "";
    if (pkt.words.size() != 1) begin
      problem = $sformatf("%0d words", pkt.words.size());
    end else if (header[7:0] != hec_of(header)) begin
      problem = $sformatf("HEC %h, expected %h", header[7:0], hec_of(header));
    end else if (header[59:56] != 4'h0 || header[55:48] != 8'h00 || header[47:40] != address || pkt.error) begin
      problem = $sformatf("header %h for address %h", header, address);
    end else if (header[39:24] != value) begin
      problem = $sformatf("data %h, expected %h", header[39:24], value);
    end
    return problem == "";
  endfunction

  // A read on one port, answered within the limit after its word was taken
  task automatic read_register(int port, logic [7:0] address, logic [15:0] tag, real limit_ns, bit check_value,
                               logic [15:0] value, output logic [15:0] result, output real latency_ns);
    int id;
    realtime start;
    delivered_packet response;
    string problem;
    id = 100000 * (port + 1) + int'(tag);
    accepted_at.delete(id);
    queue_word(port, read_word(address, tag), 1'b1, 1'b1, id);
    start = $realtime;
    response = null;
    result = 16'hDEAD;
    latency_ns = -1.0;
    while (response == null && $realtime - start < limit_ns + 3000.0) begin
      fab_step(1);
      response = find_response(port, tag);
    end
    if (!accepted_at.exists(id)) begin
      fail($sformatf("port %0d: read of %h (tag %h) never taken by the fabric port", port, address, tag));
      return;
    end
    if (response == null) begin
      fail($sformatf("port %0d: no response to the read of %h (tag %h) in %0.0f ns", port, address, tag,
                     $realtime - accepted_at[id]));
      return;
    end
    result = response.words[0][39:24];
    latency_ns = response.end_time - accepted_at[id];
    if (!response_matches(response, address, check_value ? value : result, problem)) begin
      fail($sformatf("port %0d: response to the read of %h: %s", port, address, problem));
    end
    if (latency_ns > limit_ns) begin
      fail($sformatf("port %0d: response to the read of %h after %0.1f ns, limit %0.1f ns", port, address,
                     latency_ns, limit_ns));
    end
  endtask

  //--------------------------------------------------------------------------
  // Overlapping resets: pcs_rst_n falls 24 to 66 ns after fab_rst_n, and a
  // read is offered to every port through the resets
  //--------------------------------------------------------------------------
  task automatic test_d1_overlap();
    real offsets[$] = '{24.0, 30.0, 35.0, 40.0, 45.0, 50.0, 55.0, 60.0, 66.0};
    logic [63:0] word;
    case_name = "pcs_rst_n 24 to 66 ns after fab_rst_n";
    word = read_word(ID, 16'h0042);
    if (word != 64'h2000000000004268) begin
      fail($sformatf("read of ID encodes as %h", word));
    end
    for (int port = 0; port < PORTS; port++) begin
      line_mode[port] = LINE_LOOP;
    end
    first_reset();
    wait_ports_open(2000.0, "first reset");
    wait_links('1, 20000.0, "first reset");
    foreach (offsets[round]) begin
      int id_base;
      int answered;
      realtime both_high;
      id_base = 1000 * (round + 1);
      for (int port = 0; port < PORTS; port++) begin
        delivered[port].delete();
        rx_word_count[port] = 0;
      end

      // the read is offered once the ports have closed, until it is taken
      @(negedge fab_clk);
      fab_rst_n = 1'b0;
      fork
        begin
          #(FAB_RESET_CYCLES * FAB_PERIOD_NS + 0.01);
          fab_rst_n = 1'b1;
        end
        begin
          #(offsets[round]);
          pcs_rst_n = 1'b0;
          #(PCS_RESET_CYCLES * PCS_PERIOD_NS + 0.01);
          pcs_rst_n = 1'b1;
        end
        begin
          fab_step(5);
          for (int port = 0; port < PORTS; port++) begin
            accepted_at.delete(id_base + port);
            queue_word(port, word, 1'b1, 1'b1, id_base + port);
          end
        end
      join
      both_high = $realtime;
      wait_ports_open(2000.0, $sformatf("offset %0.0f ns", offsets[round]));

      // one response on every port, and nothing else delivered
      while ($realtime - both_high < 3000.0) begin
        bit all_answered;
        fab_step(8);
        all_answered = 1'b1;
        for (int port = 0; port < PORTS; port++) begin
          all_answered &= (find_response(port, 16'h0042) != null);
        end
        if (all_answered) begin
          break;
        end
      end
      fab_step(200);
      for (int port = 0; port < PORTS; port++) begin
        delivered_packet response;
        string problem;
        response = find_response(port, 16'h0042);
        if (!accepted_at.exists(id_base + port)) begin
          fail($sformatf("offset %0.0f ns: port %0d never took the read offered through the resets",
                         offsets[round], port));
        end else if (response == null) begin
          fail($sformatf("offset %0.0f ns: port %0d took the read offered through the resets at %0.1f ns and never answered it",
                         offsets[round], port, accepted_at[id_base + port]));
        end else if (!response_matches(response, ID, ID_VALUE, problem)) begin
          fail($sformatf("offset %0.0f ns: port %0d answered the read of ID: %s", offsets[round], port, problem));
        end
        if (delivered[port].size() != 1 || rx_word_count[port] != 1) begin
          fail($sformatf("offset %0.0f ns: port %0d delivered %0d packets and %0d words after the resets, expected the response alone",
                         offsets[round], port, delivered[port].size(), rx_word_count[port]));
        end
      end
      answered = 0;
      for (int port = 0; port < PORTS; port++) begin
        answered += (find_response(port, 16'h0042) != null) ? 1 : 0;
      end
      $display("offset %0.1f ns: reads answered on %0d of %0d ports", offsets[round], answered, PORTS);
      wait_links('1, 20000.0, $sformatf("offset %0.0f ns", offsets[round]));
    end
  endtask

  //--------------------------------------------------------------------------
  // Start states: every pair of handshake states at time 0 with both pins
  // low, a stale transmit entry behind port 0's read pointer and a stale
  // commit walker on its receive side
  //--------------------------------------------------------------------------
  int  pcs_start_state;
  int  fab_start_state;
  bit  pcs_seen_cleared;
  bit  fab_seen_cleared;
  bit  order_checked;
  logic [1:0] pcs_state_before;
  logic [1:0] fab_state_before;

  // The synchronizers hold the reset pins and the other side's state, as if
  // they had been there for a while, unless +sync=random leaves them at random
  initial begin
    string sync;
    if (!$value$plusargs("pcs_state=%d", pcs_start_state)) begin
      pcs_start_state = -1;
    end
    if (!$value$plusargs("fab_state=%d", fab_start_state)) begin
      fab_start_state = -1;
    end
    if (!$value$plusargs("sync=%s", sync)) begin
      sync = "settled";
    end
    if (pcs_start_state >= 0 && fab_start_state >= 0) begin
      dut.u_pcs_handshake.state = 2'(pcs_start_state);
      dut.u_fab_handshake.state = 2'(fab_start_state);
      if (sync != "random") begin
        dut.u_pcs_handshake.u_sync.stage1 = 2'(fab_start_state);
        dut.u_pcs_handshake.u_sync.stage2 = 2'(fab_start_state);
        dut.u_fab_handshake.u_sync.stage1 = 2'(pcs_start_state);
        dut.u_fab_handshake.u_sync.stage2 = 2'(pcs_start_state);
        dut.u_pcs_reset.u_sync.stage1 = 1'b0;
        dut.u_pcs_reset.u_sync.stage2 = 1'b0;
        dut.u_pcs_reset.sampled_n[1] = 1'b0;
        dut.u_pcs_reset.rst_q = 1'b1;
        dut.u_fab_reset.u_sync.stage1 = 1'b0;
        dut.u_fab_reset.u_sync.stage2 = 1'b0;
        dut.u_fab_reset.sampled_n[1] = 1'b0;
        dut.u_fab_reset.rst_q = 1'b1;
      end
      dut.u_transport0.u_tx_buffer.u_read_pointer.binary = 8'd4;
      dut.u_transport0.u_tx_buffer.u_read_pointer.gray = 8'd6;
      dut.u_transport0.u_tx_buffer.u_sram.u_macro.mem[4] = 64'h3000010000000000;
      dut.u_transport0.u_tx_buffer.end_marks[4] = 1'b1;
      dut.u_transport0.u_rx_framing.u_commit_walker.binary = 8'd3;
      dut.u_transport0.u_rx_framing.u_commit_walker.gray = 8'd2;
    end
    pcs_state_before = 2'(pcs_start_state);
    fab_state_before = 2'(fab_start_state);
  end

  // Neither side may enter run before both have been through cleared. Both
  // pins are low from time 0, and the order counts from the end of their
  // allowance, before which the internal resets need not have arrived.
  function automatic bit order_judged();
    return order_checked && $realtime > 5.0 * PCS_PERIOD_NS + 4.0 * FAB_PERIOD_NS;
  endfunction

  always @(posedge pcs_clk) begin
    if (order_judged()) begin
      if (pcs_state == 2'b11) begin
        pcs_seen_cleared = 1'b1;
      end
      if (pcs_state == 2'b00 && pcs_state_before != 2'b00 && !(pcs_seen_cleared && fab_seen_cleared)) begin
        fail($sformatf("pcs side entered run from %b with cleared seen on the pcs side %0d and the fabric side %0d",
                       pcs_state_before, pcs_seen_cleared, fab_seen_cleared));
      end
    end
    pcs_state_before = pcs_state;
  end

  always @(posedge fab_clk) begin
    if (order_judged()) begin
      if (fab_state == 2'b11) begin
        fab_seen_cleared = 1'b1;
      end
      if (fab_state == 2'b00 && fab_state_before != 2'b00 && !(pcs_seen_cleared && fab_seen_cleared)) begin
        fail($sformatf("fabric side entered run from %b with cleared seen on the pcs side %0d and the fabric side %0d",
                       fab_state_before, pcs_seen_cleared, fab_seen_cleared));
      end
    end
    fab_state_before = fab_state;
  end

  task automatic test_d1_start();
    string order;
    string sync;
    int pcs_cycles;
    realtime both_high;
    logic [15:0] value;
    real latency;
    if (pcs_start_state < 0 || pcs_start_state > 3 || fab_start_state < 0 || fab_start_state > 3) begin
      fail("d1_start needs +pcs_state= and +fab_state= from 0 to 3");
      return;
    end
    if (!$value$plusargs("order=%s", order)) begin
      order = "pcs_first";
    end
    if (!$value$plusargs("pcs_cycles=%d", pcs_cycles)) begin
      pcs_cycles = PCS_RESET_CYCLES;
    end
    if (!$value$plusargs("sync=%s", sync)) begin
      sync = "settled";
    end
    case_name = $sformatf("pcs %b fab %b %s", 2'(pcs_start_state), 2'(fab_start_state), order);
    if (order == "late_pcs") begin
      case_name = $sformatf("%s %0d", case_name, pcs_cycles);
    end
    case_name = $sformatf("%s, %s synchronizers", case_name, sync);
    order_checked = 1'b1;

    case (order)
      "pcs_first": begin
        #(PCS_RESET_CYCLES * PCS_PERIOD_NS + 0.01);
        pcs_rst_n = 1'b1;
        #(10 * FAB_PERIOD_NS);
        fab_rst_n = 1'b1;
      end
      "fab_first": begin
        #(FAB_RESET_CYCLES * FAB_PERIOD_NS + 0.01);
        fab_rst_n = 1'b1;
        #(10 * PCS_PERIOD_NS);
        pcs_rst_n = 1'b1;
      end
      "late_pcs": begin
        if (pcs_cycles < 65 || pcs_cycles > 144) begin
          fail($sformatf("late_pcs takes +pcs_cycles= from 65 to 144, not %0d", pcs_cycles));
        end
        fork
          begin
            #(FAB_RESET_CYCLES * FAB_PERIOD_NS + 0.01);
            fab_rst_n = 1'b1;
          end
          begin
            #(pcs_cycles * PCS_PERIOD_NS + 0.01);
            pcs_rst_n = 1'b1;
          end
        join
      end
      default: begin
        fail($sformatf("unknown order %s", order));
        return;
      end
    endcase
    both_high = $realtime;

    // both sides run and the ports open, with nothing delivered
    wait_ports_open(300.0, case_name);
    if (pcs_state != 2'b00 || fab_state != 2'b00) begin
      fail($sformatf("handshake at %b (pcs) and %b (fabric) with the ports open", pcs_state, fab_state));
    end
    fab_step(400);
    for (int port = 0; port < PORTS; port++) begin
      if (rx_word_count[port] != 0) begin
        fail($sformatf("port %0d delivered %0d words with no traffic written", port, rx_word_count[port]));
      end
    end

    // no stale request reached the configuration decoder; port 0's register is
    // also read inside the partition, in case its response is lost
    if ({dut.u_port0.u_port_regs.counters_hold, dut.u_port0.u_port_regs.fec_enable,
         dut.u_port0.u_port_regs.port_enable} != 3'b011) begin
      fail($sformatf("port 0 CONTROL holds hold %0d, fec_enable %0d, port_enable %0d in the partition",
                     dut.u_port0.u_port_regs.counters_hold, dut.u_port0.u_port_regs.fec_enable,
                     dut.u_port0.u_port_regs.port_enable));
    end
    for (int port = 0; port < PORTS; port++) begin
      read_register(port, TX_DISCARDED, 16'h0100, 1000.0, 1'b1, 16'h0000, value, latency);
      read_register(port, CONTROL, 16'h0101, 1000.0, 1'b1, CONTROL_RESET, value, latency);
      fab_step(20);
      if (rx_word_count[port] != 2) begin
        fail($sformatf("port %0d delivered %0d words for two reads", port, rx_word_count[port]));
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Transmit credits: fabric resets with every transmit buffer full of link
  // packets
  //--------------------------------------------------------------------------
  task automatic test_d2_credits();
    int resets;
    int idle_allowance;
    int failed_windows;
    real worst_share;
    if (!$value$plusargs("resets=%d", resets)) begin
      resets = 40;
    end
    // With all eight credits the framing keeps the line busy: it sends a
    // block a cycle, start and end blocks included, against the line's 0.58
    // slots a cycle, and eight credits cover the credit loop. So no idle slot
    // is allowed while packets wait.
    if (!$value$plusargs("idle_allowance=%d", idle_allowance)) begin
      idle_allowance = 0;
    end
    case_name = $sformatf("%0d resets", resets);
    for (int port = 0; port < PORTS; port++) begin
      line_mode[port] = LINE_LOOP;
      monitor_on[port] = 1'b1;
      window_from[port] = -1;
      window_until[port] = -1;
    end
    first_reset();
    wait_ports_open(2000.0, "first reset");
    wait_links('1, 20000.0, "first reset");
    for (int port = 0; port < PORTS; port++) begin
      tx_stream[port] = 1'b1;
    end
    pcs_step(2000);

    failed_windows = 0;
    worst_share = 0.0;
    for (int round = 1; round <= resets; round++) begin
      longint rise_cycle;
      longint gap;
      @(negedge fab_clk);
      fab_rst_n = 1'b0;
      fab_step(FAB_RESET_CYCLES);
      fab_rst_n = 1'b1;
      rise_cycle = pcs_cycle;
      gap = rng.range(1900, 2600);

      // idle share from 300 cycles after the reset until the last codeword
      // pair that ends before the next one
      for (int port = 0; port < PORTS; port++) begin
        window_from[port] = rise_cycle + 300;
        window_until[port] = rise_cycle + gap - 100;
        window_slots[port] = 0;
        window_idle[port] = 0;
        window_other[port] = 0;
        ready_low_cycles[port] = 0;
      end
      pcs_step(int'(gap));
      for (int port = 0; port < PORTS; port++) begin
        real share;
        share = (window_slots[port] == 0) ? 1.0 : real'(window_idle[port]) / real'(window_slots[port]);
        worst_share = (share > worst_share) ? share : worst_share;
        if (!link_active[port] || window_other[port] != 0) begin
          fail($sformatf("reset %0d: port %0d link active %0d, %0d training or invalid blocks on the line", round,
                         port, link_active[port], window_other[port]));
        end
        // a codeword pair of 46 slots takes 79.2 cycles, and a pair is
        // counted when it starts inside the window
        if (real'(window_slots[port]) < 46.0 * (real'(gap - 400) / 79.2 - 2.0)) begin
          fail($sformatf("reset %0d: port %0d window holds only %0d slots", round, port, window_slots[port]));
        end
        if (ready_low_cycles[port] == 0) begin
          fail($sformatf("reset %0d: port %0d transmit buffer never filled, so no packet was seen waiting", round,
                         port));
        end
        if (window_idle[port] > idle_allowance) begin
          failed_windows++;
          fail($sformatf("reset %0d: port %0d sent %0d idle blocks in %0d slots (%0.1f%%) with packets waiting",
                         round, port, window_idle[port], window_slots[port], 100.0 * share));
        end
      end
      $display("reset %0d: idle blocks %0d %0d %0d %0d in %0d %0d %0d %0d slots", round,
               window_idle[0], window_idle[1], window_idle[2], window_idle[3],
               window_slots[0], window_slots[1], window_slots[2], window_slots[3]);
    end
    $display("%0d windows of %0d with idle slots while packets waited, worst idle share %0.1f%%",
             failed_windows, resets * PORTS, 100.0 * worst_share);
  endtask

  //--------------------------------------------------------------------------
  // Open packet: a packet from the far end on port 1 without its end block
  //--------------------------------------------------------------------------
  task automatic test_d3_open();
    localparam int PORT = 1;
    int payload;
    string shape;
    int wait_cycles;
    int bound_pcs;
    int bound_fab;
    real bound_ns;
    longint last_pair;
    logic [63:0] header;
    logic [15:0] value;
    real latency;
    int link_ids[3];
    int link_tags[3];
    logic [63:0] link_words[3][$];

    if (!$value$plusargs("payload=%d", payload)) begin
      payload = 1;
    end
    if (!$value$plusargs("shape=%s", shape)) begin
      shape = "open";
    end
    if (!$value$plusargs("wait_cycles=%d", wait_cycles)) begin
      wait_cycles = 30000;
    end
    if (!$value$plusargs("bound_pcs=%d", bound_pcs)) begin
      bound_pcs = 200;
    end
    if (!$value$plusargs("bound_fab=%d", bound_fab)) begin
      bound_fab = 64;
    end

    // The bound counts from the request leaving the transmit buffer, and the
    // bench times it from the fabric taking the word, so the buffer's
    // crossing (input register, Gray pointer, SRAM read) is added
    bound_ns = bound_pcs * PCS_PERIOD_NS + bound_fab * FAB_PERIOD_NS + 6.0 * PCS_PERIOD_NS + FAB_PERIOD_NS;
    case (shape)
      "open": case_name = $sformatf("open packet, %0d payload blocks", payload);
      "start_alone": case_name = "start block alone";
      "start_inside": case_name = "start block inside a packet";
      default: case_name = shape;
    endcase
    if (shape == "open" && (payload < 1 || payload > 6)) begin
      fail($sformatf("+payload= takes 1 to 6, not %0d", payload));
      return;
    end

    line_mode[PORT] = LINE_PARTNER;
    monitor_on[PORT] = 1'b1;
    first_reset();
    wait_ports_open(2000.0, "first reset");
    wait_links(4'b0010, 20000.0, "first reset");
    pcs_step(400);
    if (partner_state[PORT] != PARTNER_ACTIVE) begin
      fail("the partner never saw the port's line leave training");
    end

    // start, header of a 12-word link packet, then the shape's blocks and no end
    header = with_hec({PKT_LINK, 4'h0, 8'd12, 8'h00, 16'h0000, 16'h7001, 8'h00});
    case (shape)
      "open": begin
        partner_queue[PORT].push_back(control_block(64'h78));
        partner_queue[PORT].push_back(data_block(header));
        for (int i = 0; i < payload; i++) begin
          partner_queue[PORT].push_back(data_block({32'h7001_0000, 32'(i)}));
        end
      end
      "start_alone": begin
        partner_queue[PORT].push_back(control_block(64'h78));
      end
      "start_inside": begin
        partner_queue[PORT].push_back(control_block(64'h78));
        partner_queue[PORT].push_back(data_block(header));
        for (int i = 0; i < 3; i++) begin
          partner_queue[PORT].push_back(data_block({32'h7001_0000, 32'(i)}));
        end
        partner_queue[PORT].push_back(control_block(64'h78));
      end
      default: begin
        fail($sformatf("unknown +shape=%s", shape));
        return;
      end
    endcase
    while (partner_queue[PORT].size() > 0) begin
      pcs_step(1);
    end
    last_pair = partner_pairs[PORT];
    while (partner_pairs[PORT] < last_pair + 4) begin
      pcs_step(1);
    end

    // read of ID, four pairs later
    read_register(PORT, ID, 16'h0042, bound_ns, 1'b1, ID_VALUE, value, latency);
    $display("read of ID answered after %0.1f ns, bound %0.1f ns", latency, bound_ns);

    // after the wait, a read of CONTROL and three link packets
    pcs_step(wait_cycles);
    fork
      read_register(PORT, CONTROL, 16'h0043, bound_ns, 1'b1, CONTROL_RESET, value, latency);
      begin
        // behind the read in the transmit buffer
        fab_step(1);
        for (int k = 0; k < 3; k++) begin
          link_tags[k] = 16'h7100 + k;
          link_ids[k] = 200000 + k;
          queue_link_packet(PORT, link_tags[k], 2, link_ids[k], link_words[k]);
        end
      end
    join
    $display("read of CONTROL answered after %0.1f ns, bound %0.1f ns", latency, bound_ns);
    pcs_step(5000);

    // the three packets on the line, each within 5000 cycles of being taken
    for (int k = 0; k < 3; k++) begin
      bit found;
      found = 1'b0;
      foreach (line_packets[PORT][i]) begin
        line_packet pkt;
        pkt = line_packets[PORT][i];
        if (pkt.words.size() == 3 && pkt.words[0][23:8] == 16'(link_tags[k])) begin
          found = 1'b1;
          if (pkt.words[0][63:8] != link_words[k][0][63:8] || pkt.words[0][7:0] != hec_of(pkt.words[0])
              || pkt.words[1] != link_words[k][1] || pkt.words[2] != link_words[k][2]) begin
            fail($sformatf("link packet %h differs on the line", link_tags[k]));
          end
          if (!accepted_at.exists(link_ids[k])) begin
            fail($sformatf("link packet %h on the line before the fabric port took it", link_tags[k]));
          end else if (real'(pkt.end_cycle) * PCS_PERIOD_NS - accepted_at[link_ids[k]] > 5000.0 * PCS_PERIOD_NS) begin
            fail($sformatf("link packet %h reached the line %0.0f cycles after it was taken", link_tags[k],
                           (real'(pkt.end_cycle) * PCS_PERIOD_NS - accepted_at[link_ids[k]]) / PCS_PERIOD_NS));
          end
        end
      end
      if (!found) begin
        fail($sformatf("link packet %h (taken %0d) never reached the line", link_tags[k],
                       accepted_at.exists(link_ids[k])));
      end
    end
    if (!link_active[PORT]) begin
      fail("port 1 link dropped");
    end

    // the receive side takes whole packets again
    header = with_hec({PKT_LINK, 4'h0, 8'd2, 8'h00, 16'h0000, 16'h7002, 8'h00});
    partner_queue[PORT].push_back(control_block(64'h78));
    partner_queue[PORT].push_back(data_block(header));
    partner_queue[PORT].push_back(data_block(64'h7002_0000_0000_0000));
    partner_queue[PORT].push_back(data_block(64'h7002_0000_0000_0001));
    partner_queue[PORT].push_back(control_block(64'h87));
    pcs_step(2000);
    begin
      bit found;
      found = 1'b0;
      foreach (delivered[PORT][i]) begin
        if (delivered[PORT][i].words.size() == 3 && delivered[PORT][i].words[0] == header
            && delivered[PORT][i].words[1] == 64'h7002_0000_0000_0000
            && delivered[PORT][i].words[2] == 64'h7002_0000_0000_0001) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        fail("a whole packet from the partner after the open one was not delivered on fab1_rx");
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------
  initial begin
    gf_init();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng = new(longint'(seed) * 7919 + 17);
    errors = 0;
    case_name = "";
    pcs_cycle = 0;
    pcs_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    pcs_fall_time = 0.0;
    fab_fall_time = 0.0;
    order_checked = 1'b0;
    pcs_seen_cleared = 1'b0;
    fab_seen_cleared = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      phy_rx_data[port] = 40'h0;
      fab_tx_valid[port] = 1'b0;
      fab_tx_data[port] = 64'h0;
      fab_tx_start[port] = 1'b0;
      fab_tx_end[port] = 1'b0;
      fab_rx_ready[port] = 1'b1;
      line_mode[port] = LINE_QUIET;
      monitor_on[port] = 1'b0;
      monitor[port] = new();
      partner_tx[port][0] = new(0, longint'(seed) * 97 + port * 2);
      partner_tx[port][1] = new(1, longint'(seed) * 97 + port * 2 + 1);
      partner_state[port] = PARTNER_TRAINING;
      partner_seq[port] = 0;
      partner_pairs[port] = 0;
      line_open[port] = null;
      line_left_training[port] = 1'b0;
      window_from[port] = -1;
      window_until[port] = -1;
      tx_stream[port] = 1'b0;
      stream_tag[port] = 16'h1000 * (port + 1);
      rx_open[port] = null;
      rx_word_count[port] = 0;
      ready_low_cycles[port] = 0;
      reported_open[port] = 1'b0;
    end

    case (test_name)
      "d1_overlap": test_d1_overlap();
      "d1_start": test_d1_start();
      "d2_credits": test_d2_credits();
      "d3_open": test_d3_open();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (errors > 0) begin
      $display("FAIL top_defects_tb %s (%s): %0d errors, first: %s", test_name, case_name, errors, first_error);
    end else begin
      $display("PASS top_defects_tb %s (%s)", test_name, case_name);
    end
    $finish;
  end

  // The design's assertions compare with the cycle before, which a random or
  // forced start state does not have, so they are off for the first cycles
  initial begin
    $assertoff(0, top_defects_tb.dut);
    #(10.0);
    $asserton(0, top_defects_tb.dut);
  end

  // Watchdog
  initial begin
    #(400000.0);
    $display("FAIL top_defects_tb %s (%s): watchdog at %0.0f ns", test_name, case_name, $realtime);
    $finish;
  end

endmodule
