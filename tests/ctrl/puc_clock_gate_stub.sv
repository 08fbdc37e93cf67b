// Behavioural clock gate for the control testbench
module puc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latch;

  always_latch
    if (!clk)
      enable_latch = enable || test_enable;

  assign gated_clk = clk && enable_latch;

endmodule
