// Load counts of the lane register banks, bound into the lane units
module load_monitor #(
  parameter string BANK = "",
  parameter int    FLOPS = 1,
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             rst,
  input logic             enable,
  input logic [WIDTH-1:0] value
);

  longint unsigned cycles = 0;
  longint unsigned loads = 0;
  longint unsigned changes = 0;
  logic [WIDTH-1:0] last;

  always @(posedge clk) begin
    if (!rst) begin
      cycles <= cycles + 1;
      loads <= loads + (enable ? 1 : 0);
      changes <= changes + ((value !== last) ? 1 : 0);
    end
    last <= value;
  end

  final begin
    $display("LOAD %m %s %0d %0d %0d %0d", BANK, FLOPS, cycles, loads, changes);
  end

endmodule

// Receive lane
bind rx_gearbox load_monitor #(.BANK("head_sync head_payload"), .FLOPS(34), .WIDTH(34)) u_load_head (
  .clk(clk), .rst(rst), .enable(start_extract), .value({head_sync, head_payload}));
bind rx_gearbox load_monitor #(.BANK("word history"), .FLOPS(60), .WIDTH(60)) u_load_history (
  .clk(clk), .rst(rst), .enable(1'b1), .value({word_newest, word_previous, word_oldest}));
bind rx_symbol_packer load_monitor #(.BANK("sym"), .FLOPS(24), .WIDTH(24)) u_load_sym (
  .clk(clk), .rst(rst), .enable(running), .value(sym));
bind rx_ring load_monitor #(.BANK("read_word"), .FLOPS(64), .WIDTH(64)) u_load_read_word (
  .clk(clk), .rst(rst), .enable(rd_returned), .value(read_word));
bind rx_ring load_monitor #(.BANK("current_word"), .FLOPS(64), .WIDTH(64)) u_load_current_word (
  .clk(clk), .rst(rst), .enable(shift), .value(current_word));
bind rx_ring load_monitor #(.BANK("read_word current_word"), .FLOPS(128), .WIDTH(128)) u_load_read_bank (
  .clk(clk), .rst(rst), .enable(rd_returned | shift), .value({read_word, current_word}));
bind rx_ring load_monitor #(.BANK("wr_addr wr_data"), .FLOPS(70), .WIDTH(70)) u_load_write (
  .clk(clk), .rst(rst), .enable(word_done), .value({wr_addr, wr_data}));
bind rx_ring load_monitor #(.BANK("assembly"), .FLOPS(56), .WIDTH(56)) u_load_assembly (
  .clk(clk), .rst(rst), .enable(sym_count != 2'd0), .value(assembly));
bind rx_ring load_monitor #(.BANK("corr_in"), .FLOPS(24), .WIDTH(24)) u_load_corr_in (
  .clk(clk), .rst(rst), .enable(reading), .value(corr_in));
bind rs_decoder load_monitor #(.BANK("corr_out corr_out_group"), .FLOPS(31), .WIDTH(31)) u_load_corr_out (
  .clk(clk), .rst(rst), .enable(pass_active), .value({corr_out, corr_out_group}));
bind rs_syndrome load_monitor #(.BANK("syndrome"), .FLOPS(32), .WIDTH(32)) u_load_syndrome (
  .clk(clk), .rst(rst), .enable(sym_count != 2'd0 || sym_first), .value(syndrome));
bind rx_block_regroup load_monitor #(.BANK("block block_index"), .FLOPS(71), .WIDTH(71)) u_load_block (
  .clk(clk), .rst(rst), .enable(block_done), .value({block, block_index}));
bind rx_block_regroup load_monitor #(.BANK("history"), .FLOPS(72), .WIDTH(72)) u_load_history (
  .clk(clk), .rst(rst), .enable(active), .value(history));
bind rx_descrambler load_monitor #(.BANK("state"), .FLOPS(58), .WIDTH(58)) u_load_state (
  .clk(clk), .rst(rst), .enable(payload_block), .value(state));
bind rx_descrambler load_monitor #(.BANK("data_index data_sync data_payload"), .FLOPS(71), .WIDTH(71)) u_load_data (
  .clk(clk), .rst(rst), .enable(payload_block), .value({data_index, data_sync, data_payload}));
bind block_decoder load_monitor #(.BANK("blk_data blk_kind blk_index"), .FLOPS(72), .WIDTH(72)) u_load_block (
  .clk(clk), .rst(rst), .enable(data_valid), .value({blk_data, blk_kind, blk_index}));

// Transmit lane
bind block_encoder load_monitor #(.BANK("block block_index"), .FLOPS(71), .WIDTH(71)) u_load_block (
  .clk(clk), .rst(rst), .enable(slot_valid), .value({block, block_index}));
bind tx_scrambler load_monitor #(.BANK("state"), .FLOPS(58), .WIDTH(58)) u_load_state (
  .clk(clk), .rst(rst), .enable(payload_block), .value(state));
bind tx_fec_insert load_monitor #(.BANK("buffer_even"), .FLOPS(66), .WIDTH(66)) u_load_buffer_even (
  .clk(clk), .rst(rst), .enable(block_valid & ~block_index[0]), .value(buffer_even));
bind tx_fec_insert load_monitor #(.BANK("buffer_odd"), .FLOPS(66), .WIDTH(66)) u_load_buffer_odd (
  .clk(clk), .rst(rst), .enable((block_valid & block_index[0]) | parity_valid), .value(buffer_odd));
bind tx_fec_insert load_monitor #(.BANK("window"), .FLOPS(72), .WIDTH(72)) u_load_window (
  .clk(clk), .rst(rst), .enable(1'b1), .value(window));
bind rs_encoder load_monitor #(.BANK("remainder"), .FLOPS(32), .WIDTH(32)) u_load_remainder (
  .clk(clk), .rst(rst), .enable(sym_count != 2'd0 || sym_first), .value(remainder));
bind tx_gearbox load_monitor #(.BANK("buffer fill phy_data"), .FLOPS(93), .WIDTH(93)) u_load_gearbox (
  .clk(clk), .rst(rst), .enable(running | load), .value({buffer, fill, phy_data}));
