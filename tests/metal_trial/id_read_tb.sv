`timescale 1ns/1ps
// ID of pcs_port read over the register bus after reset, against +expected_id
module id_read_tb;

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

  localparam logic [7:0] ID = 8'h00;
  localparam int RESET_CYCLES = 16;      // shortest reset of pcs_port
  localparam int RELEASE_CYCLES = 4;     // internal release after the pin
  localparam int REG_RESPONSE_CYCLES = 2;
  localparam int READS = 3;

  real         period_ns;
  logic [15:0] expected_id;
  int          failures;
  int          cycle;
  int          responses;
  int          response_cycle;
  logic [15:0] response_data;

  function automatic void fail(string text);
    failures++;
    $display("ERROR [cycle %0d] %s", cycle, text);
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

  // Cycles count at the rising edge, and responses are sampled at the
  // falling edge, where the requests are driven.
  always @(posedge pcs_clk) begin
    cycle++;
  end

  always @(negedge pcs_clk) begin
    if (pcs_rst_n && reg_rsp_valid) begin
      responses++;
      response_cycle = cycle;
      response_data = reg_rsp_rdata;
    end
  end

  task automatic step(int count);
    repeat (count) begin
      @(negedge pcs_clk);
    end
  endtask

  // One read of ID: the response must come exactly REG_RESPONSE_CYCLES after
  // the request's cycle on the pins, and no other response in between.
  task automatic read_id(int index);
    int asked;
    int counted;
    counted = responses;
    reg_req_valid = 1'b1;
    reg_req_write = 1'b0;
    reg_req_addr = ID;
    reg_req_wdata = 16'h0000;
    asked = cycle;
    step(1);
    reg_req_valid = 1'b0;
    step(REG_RESPONSE_CYCLES + 4);
    if (responses != counted + 1) begin
      fail($sformatf("read %0d of ID got %0d responses", index, responses - counted));
    end else if (response_cycle - asked != REG_RESPONSE_CYCLES) begin
      fail($sformatf("read %0d of ID answered %0d cycles after the request", index, response_cycle - asked));
    end else if (response_data !== expected_id) begin
      fail($sformatf("read %0d: ID %h, expected %h", index, response_data, expected_id));
    end else begin
      $display("read %0d: ID %h", index, response_data);
    end
  endtask

  initial begin
    failures = 0;
    cycle = 0;
    responses = 0;
    if (!$value$plusargs("expected_id=%h", expected_id)) begin
      $display("ID READ FAIL: no +expected_id=HEX given");
      $finish;
    end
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

    step(RESET_CYCLES);
    pcs_rst_n = 1'b1;
    step(RELEASE_CYCLES);
    if (responses != 0) begin
      fail($sformatf("%0d responses without a request", responses));
    end

    for (int index = 0; index < READS; index++) begin
      read_id(index);
    end

    if (failures > 0) begin
      $display("ID READ FAIL: %0d errors, expected %h", failures, expected_id);
    end else begin
      $display("ID READ PASS: %h in %0d reads", expected_id, READS);
    end
    $finish;
  end

endmodule
