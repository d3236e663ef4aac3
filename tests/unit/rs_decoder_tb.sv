// Unit testbench of rs_decoder against the vectors of rs_golden.py
module rs_decoder_tb;
  import pcs_pkg::*;

  parameter int GROUP_SIZE = RS_P;

  localparam int GROUPS = (CW_SYMBOLS + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int MAX_CODEWORDS = 1024;
  localparam int RECORD_BYTES = 3 + 2 * CW_SYMBOLS;

  logic                       clk;
  logic                       rst;
  logic                       sym_first;
  logic                       sym_last;
  logic [1:0]                 sym_count;
  logic [2:0][7:0]            sym;
  logic                       fec_enable;
  logic                       cw_ready;
  logic                       corr_start;
  logic [GROUP_SIZE-1:0][7:0] corr_in;
  logic                       corr_out_valid;
  logic [6:0]                 corr_out_group;
  logic [GROUP_SIZE-1:0][7:0] corr_out;
  logic                       verdict_valid;
  logic                       verdict_bad;
  logic [1:0]                 verdict_corrected;

  rs_decoder #(
    .GROUP_SIZE(GROUP_SIZE)
  ) dut (
    .clk(clk),
    .rst(rst),
    .test_enable(1'b0),
    .sym_first(sym_first),
    .sym_last(sym_last),
    .sym_count(sym_count),
    .sym(sym),
    .fec_enable(fec_enable),
    .cw_ready(cw_ready),
    .corr_start(corr_start),
    .corr_in(corr_in),
    .corr_out_valid(corr_out_valid),
    .corr_out_group(corr_out_group),
    .corr_out(corr_out),
    .verdict_valid(verdict_valid),
    .verdict_bad(verdict_bad),
    .verdict_corrected(verdict_corrected)
  );

  // Vectors
  logic [7:0] vectors [2 + MAX_CODEWORDS * RECORD_BYTES];
  int codewords;

  function automatic int field(int codeword, int offset);
    return int'(vectors[2 + codeword * RECORD_BYTES + offset]);
  endfunction

  function automatic logic [7:0] received(int codeword, int position);
    return vectors[2 + codeword * RECORD_BYTES + 3 + position];
  endfunction

  function automatic logic [7:0] expected(int codeword, int position);
    return vectors[2 + codeword * RECORD_BYTES + 3 + CW_SYMBOLS + position];
  endfunction

  // Run state
  string mode;
  int    cycle;
  int    errors;
  int    bits_per_cycle;
  longint bits_arrived;
  int    feed_codeword;
  int    feed_symbol;
  int    start_codeword;
  int    verdict_codeword;
  int    arrival [MAX_CODEWORDS];
  int    start_cycle [MAX_CODEWORDS];
  int    target [MAX_CODEWORDS];
  bit    dropped [MAX_CODEWORDS];
  int    dropped_count;
  int    start_at_push;
  int    max_queue;
  int    back_to_back;
  int    waited;
  int    verdict_offset_min;
  int    verdict_offset_max;
  int    checked_symbols;
  int    corrected_seen [3];
  int    bad_seen;

  initial begin
    clk = 1'b0;
    forever #500 clk = !clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Oldest pass whose corrected group is due in this cycle
  function automatic int pass_at(int offset);
    for (int k = verdict_codeword; k < start_codeword; k++) begin
      if (cycle >= start_cycle[k] + offset && cycle < start_cycle[k] + offset + GROUPS) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Observe outputs, then drive this cycle's inputs, all at the falling edge
  always @(negedge clk) begin
    int k;
    int g;
    int count;
    int complete;
    if (!rst) begin
      // corrected groups
      k = pass_at(3);
      g = (k >= 0) ? cycle - start_cycle[k] - 3 : 0;
      if (corr_out_valid !== (k >= 0)) begin
        fail($sformatf("corr_out_valid %b, expected %b", corr_out_valid, k >= 0));
      end else if (k >= 0) begin
        if (corr_out_group !== 7'(g)) begin
          fail($sformatf("codeword %0d group %0d reported as %0d", k, g, corr_out_group));
        end
        for (int i = 0; i < GROUP_SIZE; i++) begin
          if (g * GROUP_SIZE + i < CW_SYMBOLS) begin
            checked_symbols++;
            if (corr_out[i] !== expected(k, g * GROUP_SIZE + i)) begin
              fail($sformatf("codeword %0d symbol %0d: %02x, expected %02x", k, g * GROUP_SIZE + i,
                             corr_out[i], expected(k, g * GROUP_SIZE + i)));
            end
          end
        end
      end

      // verdicts, at most two cycles after the last corrected group
      while (verdict_codeword < start_codeword && dropped[verdict_codeword]) begin
        verdict_codeword++;
      end
      if (verdict_codeword < start_codeword) begin
        k = verdict_codeword;
        if (verdict_valid) begin
          g = cycle - (start_cycle[k] + 2 + GROUPS);
          if (g < 0 || g > 2) begin
            fail($sformatf("codeword %0d verdict %0d cycles after its last group", k, g));
          end
          verdict_offset_min = (g < verdict_offset_min) ? g : verdict_offset_min;
          verdict_offset_max = (g > verdict_offset_max) ? g : verdict_offset_max;
          if (verdict_bad !== (field(k, 1) != 0) || verdict_corrected !== 2'(field(k, 2))) begin
            fail($sformatf("codeword %0d verdict bad %b corrected %0d, expected %0d %0d (fec %0d)", k,
                           verdict_bad, verdict_corrected, field(k, 1), field(k, 2), field(k, 0)));
          end
          if (verdict_bad) begin
            bad_seen++;
          end else begin
            corrected_seen[verdict_corrected]++;
          end
          verdict_codeword++;
        end else if (cycle > start_cycle[k] + 4 + GROUPS) begin
          fail($sformatf("codeword %0d verdict missing", k));
          verdict_codeword++;
        end
      end else if (verdict_valid) begin
        fail("verdict without a pass");
      end

      // coverage of the queue
      if (int'(dut.queue_count) > max_queue) begin
        max_queue = int'(dut.queue_count);
      end

      // symbol stream at the arrival pattern, never two codewords in one cycle
      bits_arrived += bits_per_cycle;
      complete = int'(bits_arrived / 8) - (feed_codeword * CW_SYMBOLS + feed_symbol);
      count = 0;
      if (feed_codeword < codewords) begin
        count = complete;
        count = (count > 3) ? 3 : count;
        count = (count > CW_SYMBOLS - feed_symbol) ? CW_SYMBOLS - feed_symbol : count;
      end
      sym_count = 2'(count);
      sym_first = count > 0 && feed_symbol == 0;
      sym_last = count > 0 && feed_symbol + count == CW_SYMBOLS;
      fec_enable = sym_first ? (field(feed_codeword, 0) != 0) : 1'($urandom);
      for (int i = 0; i < 3; i++) begin
        sym[i] = (i < count) ? received(feed_codeword, feed_symbol + i) : 8'($urandom);
      end
      if (sym_last) begin
        arrival[feed_codeword] = cycle;
        target[feed_codeword] = cycle + 4;
        if (mode == "late") begin
          target[feed_codeword] = cycle + 36 + int'($urandom % 10);
        end else if (mode == "backlog") begin
          target[feed_codeword] = cycle + 4 + int'($urandom % 42);
        end else if (mode == "drop" && feed_codeword < codewords - 1) begin
          // Codewords 1 and 5 of every eight are never started, 3 is started
          // zero to three cycles before the next one is queued, and 7 one
          // cycle after, too late.
          case (feed_codeword % 8)
            0: target[feed_codeword] = cycle + 4;
            1, 3, 5, 7: target[feed_codeword] = cycle + 1000000;
            default: target[feed_codeword] = cycle + 4 + int'($urandom % 42);
          endcase
        end
        if (mode == "drop" && feed_codeword % 8 == 4) begin
          target[feed_codeword - 1] = cycle + 3 - (feed_codeword / 8) % 4;
        end else if (mode == "drop" && feed_codeword % 8 == 0 && feed_codeword > 0) begin
          target[feed_codeword - 1] = cycle + 4;
        end
        feed_codeword++;
        feed_symbol = 0;
      end else begin
        feed_symbol += count;
      end

      // A codeword not started by the cycle in which the next one is queued,
      // three cycles after its last symbol, is replaced by it
      while (start_codeword + 1 < feed_codeword && arrival[start_codeword + 1] + 3 < cycle) begin
        if (mode != "drop") begin
          fail($sformatf("codeword %0d never started", start_codeword));
        end
        dropped[start_codeword] = 1'b1;
        start_cycle[start_codeword] = -1000000;
        dropped_count++;
        start_codeword++;
      end

      // pass start, at the target cycle or as soon as allowed after it
      corr_start = 1'b0;
      if (start_codeword < feed_codeword && cycle >= target[start_codeword]) begin
        if (cw_ready) begin
          corr_start = 1'b1;
          if (cycle > target[start_codeword]) begin
            waited++;
          end
          if (start_codeword > 0 && cycle == start_cycle[start_codeword - 1] + GROUPS) begin
            back_to_back++;
          end
          if (start_codeword + 1 < feed_codeword && cycle >= arrival[start_codeword + 1]) begin
            start_at_push++;
          end
          start_cycle[start_codeword] = cycle;
          start_codeword++;
        end else if (mode != "backlog" && mode != "drop") begin
          fail($sformatf("cw_ready low for codeword %0d, %0d cycles after its last symbol", start_codeword,
                         cycle - arrival[start_codeword]));
        end
      end

      // read data of the running pass
      k = pass_at(2);
      g = (k >= 0) ? cycle - start_cycle[k] - 2 : 0;
      for (int i = 0; i < GROUP_SIZE; i++) begin
        if (k >= 0 && g * GROUP_SIZE + i < CW_SYMBOLS) begin
          corr_in[i] = received(k, g * GROUP_SIZE + i);
        end else begin
          corr_in[i] = 8'($urandom);
        end
      end
    end
  end

  // Inverse table, every value
  logic [7:0] inverse_value;
  logic [7:0] inverse_result;

  gf_inverse u_inverse_check (
    .value(inverse_value),
    .inverse(inverse_result)
  );

  initial begin
    int phase;
    errors = 0;
    for (int v = 0; v < 256; v++) begin
      inverse_value = 8'(v);
      #1;
      if (v == 0 ? inverse_result !== 8'h00 : gf_mul(inverse_value, inverse_result) !== 8'h01) begin
        fail($sformatf("inverse of %02x given as %02x", v, inverse_result));
      end
    end
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "early";
    end
    if (!$value$plusargs("phase=%d", phase)) begin
      phase = 0;
    end
    $readmemh("decoder_vectors.hex", vectors);
    codewords = int'({vectors[1], vectors[0]});
    bits_per_cycle = (mode == "backlog") ? 24 : LANE_BITS;
    bits_arrived = phase;
    cycle = 0;
    feed_codeword = 0;
    feed_symbol = 0;
    start_codeword = 0;
    verdict_codeword = 0;
    max_queue = 0;
    dropped_count = 0;
    start_at_push = 0;
    back_to_back = 0;
    waited = 0;
    verdict_offset_min = 99;
    verdict_offset_max = -1;
    checked_symbols = 0;
    corrected_seen = '{0, 0, 0};
    bad_seen = 0;
    sym_first = 1'b0;
    sym_last = 1'b0;
    sym_count = 2'd0;
    sym = '0;
    fec_enable = 1'b0;
    corr_start = 1'b0;
    corr_in = '0;
    rst = 1'b1;
    repeat (6) @(posedge clk);
    #1;
    rst = 1'b0;
    wait (verdict_codeword == codewords || cycle > 200 + codewords * 200);
    repeat (8) @(posedge clk);
    if (verdict_codeword != codewords) begin
      fail($sformatf("%0d of %0d verdicts seen", verdict_codeword, codewords));
    end
    if (mode == "drop" && (dropped_count < codewords / 4 || start_at_push < codewords / 16)) begin
      fail($sformatf("%0d codewords replaced, %0d started after the next one arrived", dropped_count, start_at_push));
    end
    $display("rs_decoder P=%0d mode=%s phase=%0d: %0d codewords, %0d symbols checked, verdicts good 0/1/2 corrected %0d/%0d/%0d, bad %0d",
             GROUP_SIZE, mode, phase, codewords, checked_symbols, corrected_seen[0], corrected_seen[1], corrected_seen[2], bad_seen);
    $display("rs_decoder P=%0d mode=%s: queue depth reached %0d, back-to-back passes %0d, starts that waited %0d, verdict %0d to %0d cycles after the last group",
             GROUP_SIZE, mode, max_queue, back_to_back, waited, verdict_offset_min, verdict_offset_max);
    $display("rs_decoder P=%0d mode=%s: %0d codewords replaced before their start, %0d started after the next one arrived",
             GROUP_SIZE, mode, dropped_count, start_at_push);
    if (errors == 0) begin
      $display("PASS rs_decoder P=%0d mode=%s", GROUP_SIZE, mode);
    end else begin
      $display("FAIL rs_decoder P=%0d mode=%s: %0d errors", GROUP_SIZE, mode, errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
