// Behavioural lane for the control testbench: a 13-register shift from entry0
// to loop11 under the lane's own advance copy, with a hash in place of the rate.
module puc_lane (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        advance_in,
  input  logic        bus_valid,
  input  logic [15:0] bus_h,
  input  logic [23:0] bus_recip,
  input  logic [3:0]  bus_k,
  input  logic [6:0]  bus_d,
  input  logic [3:0]  bus_slot,
  input  logic [9:0]  bus_bin,
  output logic        loop11_valid,
  output logic [15:0] loop11_rate,
  output logic [3:0]  loop11_slot
);

  import tb_ctrl_pkg::stub_rate;

  logic rst_q;
  logic advance_q;
  logic [12:0]       stage_valid;
  logic [12:0][3:0]  stage_slot;
  logic [12:0][15:0] stage_rate;

  always_ff @(posedge clk) begin
    rst_q     <= !rst_sync_n;
    advance_q <= advance_in && !rst_q;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      stage_valid <= '0;
    end else if (advance_q) begin
      stage_valid <= {stage_valid[11:0], bus_valid};
      stage_slot  <= {stage_slot[11:0], bus_slot};
      stage_rate  <= {stage_rate[11:0],
                      stub_rate(bus_h, bus_recip, bus_k, bus_d, bus_slot, bus_bin)};
    end
  end

  assign loop11_valid = stage_valid[12];
  assign loop11_slot  = stage_slot[12];
  assign loop11_rate  = stage_rate[12];

endmodule
