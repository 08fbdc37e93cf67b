// Lane of the token proof: the valid flag and slot of each item, 13 stages from entry0 to
// loop11, moved by the lane's own advance copy. The rate is not modelled.

// The lane check builds the stub next to the lane RTL under another name.
`ifndef LANE_STUB_NAME
`define LANE_STUB_NAME puc_lane
`endif

module `LANE_STUB_NAME (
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

  logic             rst_q;
  logic             advance_q;
  logic [12:0]      stage_valid;
  logic [12:0][3:0] stage_slot;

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
    end
  end

  assign loop11_valid = stage_valid[12];
  assign loop11_slot  = stage_slot[12];
  assign loop11_rate  = '0;

endmodule
