// Clock gate as a wire, for the ring's mutant proofs
// Every bank behind a gate in rx_ring keeps its own load condition, which is
// also the gate's enable, so an open gate clocks the same values in.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
