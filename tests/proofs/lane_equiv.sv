// Lane stub of the token proof against the lane RTL, with its gated clocks: valid flag and
// slot of every stage

module lane_equiv (
  input logic        clk,
  input logic        rst_sync_n,
  input logic        advance_in,
  input logic        bus_valid,
  input logic [15:0] bus_h,
  input logic [23:0] bus_recip,
  input logic [3:0]  bus_k,
  input logic [6:0]  bus_d,
  input logic [3:0]  bus_slot,
  input logic [9:0]  bus_bin
);

  // Set only for the bad case, in which the stub sees advances that the lane does not.
  parameter bit STRAY_ADVANCE = 1'b0;

  logic        lane_valid;
  logic        stub_valid;
  logic [3:0]  lane_slot;
  logic [3:0]  stub_slot;
  logic [15:0] lane_rate;
  logic [15:0] stub_rate;
  logic        stub_advance;

  assign stub_advance = advance_in ^ (STRAY_ADVANCE && bus_h[0]);

  puc_lane u_lane (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (1'b0),
    .advance_in   (advance_in),
    .bus_valid    (bus_valid),
    .bus_h        (bus_h),
    .bus_recip    (bus_recip),
    .bus_k        (bus_k),
    .bus_d        (bus_d),
    .bus_slot     (bus_slot),
    .bus_bin      (bus_bin),
    .loop11_valid (lane_valid),
    .loop11_rate  (lane_rate),
    .loop11_slot  (lane_slot)
  );

  puc_lane_stub u_stub (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (1'b0),
    .advance_in   (stub_advance),
    .bus_valid    (bus_valid),
    .bus_h        (bus_h),
    .bus_recip    (bus_recip),
    .bus_k        (bus_k),
    .bus_d        (bus_d),
    .bus_slot     (bus_slot),
    .bus_bin      (bus_bin),
    .loop11_valid (stub_valid),
    .loop11_rate  (stub_rate),
    .loop11_slot  (stub_slot)
  );

  // reset
  // The state before reset is arbitrary, so we compare only after two rising edges in a row
  // with rst_sync_n low.
  logic [1:0] reset_edges = 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_sync_n && reset_edges != 2'd2)
      reset_edges <= reset_edges + 2'd1;
    else if (reset_edges != 2'd2)
      reset_edges <= 2'd0;
  end

  // stages of the lane RTL, entry0 first
  logic [12:0]      lane_stage_valid;
  logic [12:0][3:0] lane_stage_slot;

  assign lane_stage_valid = {u_lane.loop11_valid, u_lane.loop10_valid, u_lane.loop9_valid, u_lane.loop8_valid,
                             u_lane.loop7_valid, u_lane.loop6_valid, u_lane.loop5_valid, u_lane.loop4_valid,
                             u_lane.loop3_valid, u_lane.entry3_valid, u_lane.entry2_valid, u_lane.entry1_valid,
                             u_lane.entry0_valid};
  assign lane_stage_slot  = {u_lane.loop11_slot, u_lane.loop10_slot, u_lane.loop9_item.slot, u_lane.loop8_item.slot,
                             u_lane.loop7_item.slot, u_lane.loop6_item.slot, u_lane.loop5_item.slot,
                             u_lane.loop4_item.slot, u_lane.loop3_item.slot, u_lane.entry3_item.slot,
                             u_lane.entry2_item.slot, u_lane.entry1_item.slot, u_lane.entry0_item.slot};

  // outputs, and every stage so that the induction closes
  always_comb begin
    assert (reset_edges != 2'd3);
    if (reset_edges == 2'd1)
      assert (u_stub.rst_q && u_lane.rst_q);
    if (reset_edges == 2'd2) begin
      assert (stub_valid == lane_valid);
      assert (!stub_valid || stub_slot == lane_slot);
      assert (u_stub.rst_q == u_lane.rst_q);
      assert (u_stub.advance_q == u_lane.advance_q);
      for (int stage = 0; stage < 13; stage++) begin
        assert (u_stub.stage_valid[stage] == lane_stage_valid[stage]);
        assert (!u_stub.stage_valid[stage] || u_stub.stage_slot[stage] == lane_stage_slot[stage]);
      end
    end
  end

endmodule
