// Quartzite-PUC top level
module quartzite_puc #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [129:0] in_data,
  output logic         in_credit,

  output logic         out_valid,
  output logic [129:0] out_data,
  input  logic         out_credit,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // A beat is two halves of LANES bins, and the beat format has eight bins.
  if (LANES != 4) begin : g_lanes_check
    $error("quartzite_puc is built for LANES = 4 only");
  end

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

  logic rst_sync_n;

  puc_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  // flow
  logic       advance;
  logic       item_valid;
  logic       item_opens;
  logic [3:0] item_slot;
  logic [9:0] item_bin;
  logic       next_ready;
  logic [1:0] next_type;
  logic       next_half;
  logic       config_pop;
  logic [2:0] pack_load;
  logic [4:0] token_count;
  logic       token_push;

  puc_flow u_flow (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .next_ready  (next_ready),
    .next_type   (next_type),
    .next_half   (next_half),
    .pack_load   (pack_load),
    .token_count (token_count),
    .token_push  (token_push),
    .advance     (advance),
    .item_valid  (item_valid),
    .item_opens  (item_opens),
    .item_slot   (item_slot),
    .item_bin    (item_bin)
  );

  // input port
  logic [1:0]             token_type;
  logic [129:0]           bypass_beat;
  logic [2:0]             bypass_count;
  logic                   bus_valid;
  logic [LANES-1:0][15:0] bus_h;
  logic [23:0]            bus_recip;
  logic [3:0]             bus_k;
  logic [6:0]             bus_d;
  logic [3:0]             bus_slot;
  logic [9:0]             bus_bin;

  puc_in_port #(
    .LANES (LANES)
  ) u_in_port (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_credit    (in_credit),
    .advance      (advance),
    .item_valid   (item_valid),
    .item_opens   (item_opens),
    .item_slot    (item_slot),
    .item_bin     (item_bin),
    .next_ready   (next_ready),
    .next_type    (next_type),
    .next_half    (next_half),
    .config_pop   (config_pop),
    .bypass_count (bypass_count),
    .token_count  (token_count),
    .token_push   (token_push),
    .token_type   (token_type),
    .bypass_beat  (bypass_beat),
    .bus_valid    (bus_valid),
    .bus_h        (bus_h),
    .bus_recip    (bus_recip),
    .bus_k        (bus_k),
    .bus_d        (bus_d),
    .bus_slot     (bus_slot),
    .bus_bin      (bus_bin)
  );

  // lanes
  logic [LANES-1:0]       loop11_valid;
  logic [LANES-1:0]       loop11_half;
  logic [LANES-1:0][15:0] loop11_rate;

  puc_lane u_lane [LANES-1:0] (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .advance_in   (advance),
    .bus_valid    (bus_valid),
    .bus_h        (bus_h),
    .bus_recip    (bus_recip),
    .bus_k        (bus_k),
    .bus_d        (bus_d),
    .bus_slot     (bus_slot),
    .bus_bin      (bus_bin),
    .loop11_valid (loop11_valid),
    .loop11_half  (loop11_half),
    .loop11_rate  (loop11_rate)
  );

  // output port
  // Every lane carries the same valid and half, so lane 0's copy is used.
  puc_out_port #(
    .LANES (LANES)
  ) u_out_port (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .loop11_valid (loop11_valid[0]),
    .loop11_half  (loop11_half[0]),
    .loop11_rate  (loop11_rate),
    .token_push   (token_push),
    .token_type   (token_type),
    .config_pop   (config_pop),
    .bypass_beat  (bypass_beat),
    .bypass_count (bypass_count),
    .pack_load    (pack_load),
    .token_count  (token_count),
    .out_credit   (out_credit),
    .out_valid    (out_valid),
    .out_data     (out_data)
  );

endmodule
