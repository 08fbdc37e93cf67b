// Simulation model of the fakeregfile_128x64 macro, with the pin names of its LEF and Liberty views

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // The macro's views say nothing of rdata_out after an edge with ren_in low,
  // so this model gives other data there: the last word rotated by one bit
  // and inverted in every other bit, new at each such edge. The design must
  // give the same results as with a read port that holds.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= {rdata_out[0], rdata_out[63:1]} ^ 64'h5555_5555_5555_5555;
    end
  end

  // bit-masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
