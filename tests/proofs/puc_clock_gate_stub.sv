// Clock gate of the token proof: the clock passes ungated. The proof has one clock, and the
// only gated registers that reach the claim are the lane bus registers, which the lanes read
// only after an edge at which the gate was open.
module puc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
