// Release 1.5's reset handshake, kept as the bad case of the four-state run on the top's netlist
// One clock domain's side of the reset handshake between pcs_clk and fab_clk.
// A reset on either side takes both sides through hold, cleared and exit. The
// published pointers hold until the peer has stopped its transfers, then both
// sides clear them, and transfers resume only after each side has seen the
// other's cleared state. The state is {flush, cleared} and every step changes
// one bit, so the peer may sample it at any time.
module reset_handshake (
  input  logic clk,
  input  logic rst,
  input  logic peer_flush_in,
  input  logic peer_cleared_in,
  output logic flush,
  output logic cleared,
  output logic running,
  output logic pointer_clear
);

  localparam logic [1:0] STATE_RUN = 2'b00;
  localparam logic [1:0] STATE_HOLD = 2'b10;
  localparam logic [1:0] STATE_CLEARED = 2'b11;
  localparam logic [1:0] STATE_EXIT = 2'b01;

  logic [1:0] peer_synced;
  logic       peer_flush;
  logic       peer_cleared;
  logic [1:0] state;

  sync_2ff #(.WIDTH(2)) u_sync (
    .clk(clk),
    .d({peer_flush_in, peer_cleared_in}),
    .q(peer_synced)
  );

  assign peer_flush = peer_synced[1];
  assign peer_cleared = peer_synced[0];

  // The reset is an input of the state machine rather than its clear, so that
  // the state leaves through one-bit steps. An unknown state goes to hold.
  always_ff @(posedge clk) begin
    case (state)
      STATE_RUN: begin
        if (rst || (peer_flush && !peer_cleared)) begin
          state <= STATE_HOLD;
        end
      end
      STATE_HOLD: begin
        if (peer_flush) begin
          state <= STATE_CLEARED;
        end
      end
      STATE_CLEARED: begin
        if (!rst && peer_cleared) begin
          state <= STATE_EXIT;
        end
      end
      STATE_EXIT: begin
        if (!(peer_flush && peer_cleared)) begin
          state <= STATE_RUN;
        end
      end
      default: begin
        state <= STATE_HOLD;
      end
    endcase
  end

  assign flush = state[1];
  assign cleared = state[0];
  assign running = (state == STATE_RUN) && !rst;
  assign pointer_clear = (state == STATE_CLEARED);

endmodule
