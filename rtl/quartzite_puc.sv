// Quartzite-PUC top level
module quartzite_puc (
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

  // The gearbox and the packer are built for three lanes.
  localparam int LANES = 3;

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

  logic rst_sync_n;

  puc_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  // flow
  logic                  advance;
  logic                  item_valid;
  logic [LANES-1:0]      item_lanes;
  logic                  item_opens;
  logic                  item_finish;
  logic [3:0]            item_slot;
  logic [9:0]            item_bin;
  logic [LANES-1:0][7:0] item_offset;
  logic                  first_present;
  logic [1:0]            first_type;
  logic                  second_present;
  logic [1:0]            second_type;
  logic                  config_pop;
  logic [2:0]            pack_load;
  logic [4:0]            token_count;
  logic                  token_push;

  puc_flow u_flow (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .first_present  (first_present),
    .first_type     (first_type),
    .second_present (second_present),
    .second_type    (second_type),
    .pack_load      (pack_load),
    .token_count    (token_count),
    .token_push     (token_push),
    .advance        (advance),
    .item_valid     (item_valid),
    .item_lanes     (item_lanes),
    .item_opens     (item_opens),
    .item_finish    (item_finish),
    .item_slot      (item_slot),
    .item_bin       (item_bin),
    .item_offset    (item_offset)
  );

  // input port
  logic                   beat_six_ago;
  logic                   overdue;
  logic [1:0]             token_type;
  logic [129:0]           bypass_beat;
  logic [3:0]             bypass_count;
  logic [LANES-1:0]       bus_valid;
  logic [LANES-1:0][15:0] bus_h;
  logic [23:0]            bus_recip;
  logic [3:0]             bus_k;
  logic [6:0]             bus_d;
  logic [3:0]             bus_slot;
  logic [9:0]             bus_bin;

  puc_in_port u_in_port (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_credit      (in_credit),
    .beat_six_ago   (beat_six_ago),
    .advance        (advance),
    .item_valid     (item_valid),
    .item_lanes     (item_lanes),
    .item_opens     (item_opens),
    .item_finish    (item_finish),
    .item_slot      (item_slot),
    .item_bin       (item_bin),
    .item_offset    (item_offset),
    .first_present  (first_present),
    .first_type     (first_type),
    .second_present (second_present),
    .second_type    (second_type),
    .config_pop     (config_pop),
    .overdue        (overdue),
    .bypass_count   (bypass_count),
    .token_count    (token_count),
    .token_push     (token_push),
    .token_type     (token_type),
    .bypass_beat    (bypass_beat),
    .bus_valid      (bus_valid),
    .bus_h          (bus_h),
    .bus_recip      (bus_recip),
    .bus_k          (bus_k),
    .bus_d          (bus_d),
    .bus_slot       (bus_slot),
    .bus_bin        (bus_bin)
  );

  // lanes
  logic [LANES-1:0]       loop11_valid;
  logic [LANES-1:0][3:0]  loop11_slot;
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
    .loop11_rate  (loop11_rate),
    .loop11_slot  (loop11_slot)
  );

  // output port
  // Lane 0 holds an item of every slot, even one cut short, so its valid and
  // slot stand for the slot. The packer needs only the slot's place in the
  // three-beat pattern.
  puc_out_port u_out_port (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .loop11_valid (loop11_valid[0]),
    .loop11_phase (loop11_slot[0][2:0]),
    .loop11_rate  (loop11_rate),
    .beat_six_ago (beat_six_ago),
    .token_push   (token_push),
    .token_type   (token_type),
    .config_pop   (config_pop),
    .bypass_beat  (bypass_beat),
    .bypass_count (bypass_count),
    .pack_load    (pack_load),
    .token_count  (token_count),
    .overdue      (overdue),
    .out_credit   (out_credit),
    .out_valid    (out_valid),
    .out_data     (out_data)
  );

endmodule
