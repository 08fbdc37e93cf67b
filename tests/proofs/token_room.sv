// Order-token FIFO room: quartzite_puc between a readout and a peak detector that keep the
// link rules of the interface, with the claim that the token FIFO never holds 16 tokens.

module token_room (
  input logic            clk,
  input logic            in_valid,
  input logic [129:0]    in_data,
  input logic            out_credit,
  input logic            reset_request
);

  // Cleared only for the bad cases, in which the readout sends without holding a credit, or
  // also faster than the lanes' rate.
  parameter bit CREDIT_RULE = 1'b1;
  parameter bit PACING_RULE = 1'b1;

  // The depth of the token FIFO, lowered only for the bad case that claims a fill the model
  // does reach.
  parameter int CLAIM_TOKENS = 16;

  // The invariants are left out of the bounded bad cases, which must fail on the claim itself.
  parameter bit INVARIANTS = 1'b1;

  localparam int EAST_CREDITS = 15;
  localparam int FIRST_CREDIT_EDGE = 8;

  // reset
  // rst_n is low for the first two rising edges, and the state before it is arbitrary. The
  // environment may pull it low again at any edge, for two or more edges.
  logic [1:0] reset_edges = 2'd0;
  logic [3:0] since_release = 4'd0;
  logic rst_n;

  assign rst_n = reset_edges == 2'd2;

  always_ff @(posedge clk) begin
    if (rst_n && reset_request)
      reset_edges <= 2'd0;
    else if (!rst_n && !(reset_edges == 2'd1 && reset_request))
      reset_edges <= reset_edges + 2'd1;
    if (!rst_n || reset_request)
      since_release <= 4'd0;
    else if (since_release != 4'(FIRST_CREDIT_EDGE))
      since_release <= since_release + 4'd1;
  end

  logic         in_credit;
  logic         out_valid;
  logic [129:0] out_data;
  logic [7:0]   scan_out;

  quartzite_puc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_credit  (in_credit),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_credit (out_credit),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // readout credits
  // A pulse registered at edge c counts from the cycle after it, so its beat is sampled at
  // edge c + 2 at the earliest.
  logic [3:0] readout_credits = 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      readout_credits <= 4'd0;
    else
      readout_credits <= readout_credits + 4'(in_credit) - 4'(in_valid);
  end

  // readout pacing
  // Edges since each of the last three beats, saturating at 8.
  logic [3:0] since_beat [3];

  initial begin
    since_beat[0] = 4'd8;
    since_beat[1] = 4'd8;
    since_beat[2] = 4'd8;
  end

  function automatic logic [3:0] older(input logic [3:0] edges);
    return edges == 4'd8 ? 4'd8 : edges + 4'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (in_valid) begin
      since_beat[0] <= 4'd1;
      since_beat[1] <= older(since_beat[0]);
      since_beat[2] <= older(since_beat[1]);
    end else begin
      since_beat[0] <= older(since_beat[0]);
      since_beat[1] <= older(since_beat[1]);
      since_beat[2] <= older(since_beat[2]);
    end
  end

  // detector credits, granted minus beats received
  logic [4:0] east_granted = 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      east_granted <= 5'd0;
    else
      east_granted <= east_granted + 5'(out_credit) - 5'(out_valid);
  end

  // link rules
  always_comb begin
    if (!rst_n) begin
      assume (!in_valid);
      assume (!out_credit);
    end
    if (in_valid) begin
      if (CREDIT_RULE)
        assume (readout_credits != 4'd0);
      if (PACING_RULE) begin
        assume (since_beat[0] >= 4'd2);
        assume (since_beat[1] >= 4'd5);
        assume (since_beat[2] >= 4'd8);
      end
    end
    if (out_credit) begin
      assume (since_release == 4'(FIRST_CREDIT_EDGE));
      assume (6'(east_granted) + 6'd1 - 6'(out_valid) <= 6'(EAST_CREDITS));
    end
  end

  // first release, and a reset in mid-traffic
  logic released = 1'b0;
  logic reset_with_tokens = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n)
      released <= 1'b1;
    if (rst_n && reset_request && dut.token_count >= 5'd2)
      reset_with_tokens <= 1'b1;
  end

  // claim, a fill that the bench has seen, to show that the rules leave room for traffic,
  // and tokens held again after a reset that found tokens held
  always_comb begin
    if (rst_n || released)
      assert (dut.token_count != 5'(CLAIM_TOKENS));
    if (rst_n) begin
      cover (dut.token_count == 5'd7);
      cover (reset_with_tokens && dut.token_count == 5'd2);
    end
  end

  // invariants
  // They are proved together with the claim by one induction, which fails if any group that
  // holds after the first credit is left out.
  localparam logic [1:0] CONFIG = 2'd3;

  function automatic logic finishes(input logic [3:0] slot);
    return slot[2:0] == 3'd2 || slot[2:0] == 3'd5 || slot[2:0] == 3'd7;
  endfunction

  logic settled;
  logic starting;

  assign settled  = reset_edges == 2'd2 && since_release == 4'(FIRST_CREDIT_EDGE);
  assign starting = reset_edges == 2'd2 && since_release >= 4'd3 && since_release < 4'(FIRST_CREDIT_EDGE);

  // sampled beats, newest first: port register, recent, due line
  logic [19:0] sampled;
  logic [5:0]  sampled_count;

  assign sampled = {dut.u_out_port.due_line, dut.u_in_port.recent, dut.u_in_port.port_valid};

  always_comb begin
    sampled_count = '0;
    for (int age = 0; age < 20; age++)
      sampled_count += 6'(sampled[age]);
  end

  // tokens of data beats still in the lanes
  logic [4:0] lane_tokens;

  always_comb begin
    lane_tokens = 5'(dut.u_lane[0].advance_q && dut.bus_valid[0] && finishes(dut.u_in_port.bus_slot));
    for (int stage = 0; stage < 12; stage++)
      lane_tokens += 5'(dut.u_lane[0].stage_valid[stage] && finishes(dut.u_lane[0].stage_slot[stage]));
    lane_tokens += 5'(dut.u_out_port.fresh && dut.u_lane[0].stage_valid[12] && finishes(dut.u_lane[0].stage_slot[12]));
  end

  // configuration tokens in the token FIFO and configuration beats in the input FIFO
  logic [4:0] config_tokens;
  logic [3:0] queued_configs;
  logic [3:0] token_place [16];

  always_comb begin
    config_tokens = '0;
    for (int entry = 0; entry < 16; entry++) begin
      token_place[entry] = 4'(entry) - dut.u_out_port.token_read;
      if (5'(token_place[entry]) < dut.token_count && dut.u_out_port.token_fifo[entry] == CONFIG)
        config_tokens += 5'd1;
    end
    queued_configs = '0;
    for (int entry = 0; entry < 7; entry++)
      if (4'(entry) < dut.u_in_port.fifo_count && dut.u_in_port.queue_type[entry] == CONFIG)
        queued_configs += 4'd1;
  end

  // bins in the lanes, newest first: decision register, lane bus, stages 0 to 12
  // The bus register and stage 12 keep a slot after passing it on, so they count only at
  // the cycle after an advance.
  logic [14:0]      place_bin;
  logic [14:0][2:0] place_phase;

  always_comb begin
    place_bin[0]   = dut.u_flow.advance && dut.u_flow.item_valid;
    place_phase[0] = dut.u_flow.item_slot[2:0];
    place_bin[1]   = dut.u_lane[0].advance_q && dut.bus_valid[0];
    place_phase[1] = dut.u_in_port.bus_slot[2:0];
    for (int stage = 0; stage < 12; stage++) begin
      place_bin[stage + 2]   = dut.u_lane[0].stage_valid[stage];
      place_phase[stage + 2] = dut.u_lane[0].stage_slot[stage][2:0];
    end
    place_bin[14]   = dut.u_out_port.fresh && dut.u_lane[0].stage_valid[12];
    place_phase[14] = dut.u_lane[0].stage_slot[12][2:0];
  end

  logic [3:0] in_flight;

  assign in_flight = 4'(dut.u_in_port.outstanding) - 4'(dut.u_in_port.port_valid);

  always_comb begin
    if (INVARIANTS) begin
      // reset sequence
      assert (reset_edges != 2'd3);
      if (reset_edges != 2'd2)
        assert (since_release == 4'd0);
      if (reset_edges != 2'd0 && since_release < 4'd3)
        assert (dut.u_in_port.rst_q && dut.u_flow.rst_q && dut.u_out_port.rst_q && dut.u_lane[0].rst_q);
      if (reset_edges == 2'd2 && since_release >= 4'd1)
        assert (dut.u_reset_sync.sync_stage1);
      if (reset_edges == 2'd2 && since_release >= 4'd2)
        assert (dut.u_reset_sync.sync_stage2);
      assert (since_release <= 4'(FIRST_CREDIT_EDGE));
      if (!settled) begin
        assert (since_beat[0] >= (reset_edges == 2'd2 ? 4'(since_release) + 4'd3 : 4'(reset_edges) + 4'd1)
                || since_beat[0] == 4'd8);
        assert (since_beat[1] >= since_beat[0] && since_beat[2] >= since_beat[1]);
        assert (since_beat[0] <= 4'd8 && since_beat[1] <= 4'd8 && since_beat[2] <= 4'd8);
      end
      if (reset_edges != 2'd0 && !settled) begin
        assert (readout_credits == 4'd0);
        assert (east_granted == 5'd0);
      end

      // block empty until the first credit
      if (reset_edges == 2'd2 && since_release >= 4'd1 && !settled) begin
        assert (dut.u_in_port.port_valid == 1'b0);
        assert (dut.u_in_port.fifo_count == 4'd0);
        assert (dut.u_in_port.config_count == 3'd0);
        assert (dut.u_in_port.recent == 5'd0);
        assert (dut.u_in_port.overdue_q == 1'b0);
        assert (dut.u_in_port.outstanding == 3'd0);
        assert (dut.in_credit == 1'b0);
        assert (dut.u_flow.state == 2'd0);
        assert (dut.u_flow.slot == 4'd0);
        assert (dut.u_flow.advance == 1'b0);
        assert (dut.u_flow.item_valid == 1'b0);
        assert (dut.u_flow.item_finish == 1'b0);
        assert (dut.u_flow.item_lanes == 3'd0);
        assert (dut.u_lane[0].advance_q == 1'b0);
        assert (dut.u_lane[0].stage_valid == 13'd0);
        assert (dut.u_out_port.advance_q == 1'b0);
        assert (dut.u_out_port.fresh == 1'b0);
        assert (dut.token_count == 5'd0);
        assert (dut.u_out_port.token_read == dut.u_out_port.token_write);
        assert (dut.bypass_count == 4'd0);
        assert (dut.u_out_port.pack_count == 3'd0);
        assert (dut.u_out_port.out_count == 4'd0);
        assert (dut.u_out_port.due_line == 14'd0);
        assert (dut.u_out_port.due_count == 6'd0);
        assert (dut.u_out_port.overdue == 1'b0);
        assert (dut.u_out_port.credit_count == 4'd0);
        assert (dut.u_out_port.out_credit_q == 1'b0);
        assert (dut.out_valid == 1'b0);
      end
      if (starting) begin
        assert (!dut.u_in_port.rst_q && !dut.u_flow.rst_q && !dut.u_out_port.rst_q && !dut.u_lane[0].rst_q);
        assert (dut.u_in_port.wake_count == 3'(since_release - 4'd3));
        assert (dut.u_in_port.pace == (since_release == 4'd3 ? 4'd0 : since_release == 4'd4 ? 4'd3 :
                                       since_release == 4'd5 ? 4'd6 : since_release == 4'd6 ? 4'd9 : 4'd10));
      end

      if (settled) begin
        // west credits
        assert (5'(dut.u_in_port.outstanding) == 5'(readout_credits) + 5'(dut.in_credit) + 5'(dut.u_in_port.port_valid));
        assert (dut.u_in_port.outstanding <= 3'd4);
        assert (5'(dut.u_in_port.fifo_count) + 5'(dut.u_in_port.outstanding) <= 5'd7);
        assert (5'(dut.bypass_count) + 5'(dut.u_in_port.config_count) + 5'(dut.u_in_port.port_config) + 5'(in_flight) <= 5'd12);
        assert (dut.u_in_port.config_count == 3'(queued_configs));

        // readout pacing, as seen in the sampled beats
        for (int age = 0; age < 7; age++)
          assert (sampled[age] == (since_beat[0] == 4'(age + 1) || since_beat[1] == 4'(age + 1) || since_beat[2] == 4'(age + 1)));
        assert (since_beat[0] >= 4'd1 && since_beat[0] <= 4'd8);
        assert (since_beat[0] == 4'd8 ? since_beat[1] == 4'd8 : since_beat[1] > since_beat[0]);
        assert (since_beat[1] == 4'd8 ? since_beat[2] == 4'd8 : since_beat[2] > since_beat[1]);
        assert (since_beat[2] <= 4'd8);
        for (int age = 0; age < 19; age++)
          assert (2'(sampled[age]) + 2'(sampled[age + 1]) <= 2'd1);
        for (int age = 0; age < 16; age++)
          assert (3'(sampled[age]) + 3'(sampled[age + 1]) + 3'(sampled[age + 2]) + 3'(sampled[age + 3]) + 3'(sampled[age + 4]) <= 3'd2);
        for (int age = 0; age < 13; age++)
          assert (4'(sampled[age]) + 4'(sampled[age + 1]) + 4'(sampled[age + 2]) + 4'(sampled[age + 3])
                + 4'(sampled[age + 4]) + 4'(sampled[age + 5]) + 4'(sampled[age + 6]) + 4'(sampled[age + 7]) <= 4'd3);

        // flow and lanes
        assert (dut.u_lane[0].advance_q == dut.u_out_port.advance_q);
        assert (!dut.u_flow.item_valid || dut.u_flow.advance);
        assert (dut.u_flow.item_lanes[0] == dut.u_flow.item_valid);
        assert (!dut.u_flow.item_valid || dut.u_flow.item_finish == finishes(dut.u_flow.item_slot));
        assert (!dut.u_flow.item_finish || dut.u_flow.item_valid);
        assert (dut.u_flow.state == 2'd1 || dut.u_flow.state == 2'd3 || dut.u_flow.slot == 4'd0);
        assert (!dut.u_flow.item_valid || (dut.u_in_port.fifo_count != 4'd0 && dut.u_in_port.queue_type[0] != CONFIG));

        // slot phases in the lanes
        // Each bin has the phase after that of the bin before it, or phase 0, so at most six
        // of the 14 places behind the decision register finish a beat.
        for (int newer = 0; newer < 14; newer++)
          for (int older = newer + 1; older < 15; older++)
            if (place_bin[newer] && place_bin[older] && (place_bin & ((15'(1) << older) - (15'(1) << (newer + 1)))) == 15'd0)
              assert (place_phase[newer] == place_phase[older] + 3'd1 || place_phase[newer] == 3'd0);
        for (int newest = 0; newest < 15; newest++)
          if (place_bin[newest] && (place_bin & ((15'(1) << newest) - 15'(1))) == 15'd0)
            assert (dut.u_flow.slot[2:0] == place_phase[newest] + 3'd1 || dut.u_flow.slot[2:0] == 3'd0);

        // beats in the block, counted twice
        assert (6'(dut.u_in_port.port_valid) + 6'(dut.u_in_port.fifo_count) + 6'(dut.token_count) + 6'(dut.u_out_port.out_count)
                == sampled_count + dut.u_out_port.due_count);

        // order tokens
        assert (dut.token_count <= 5'd16);
        assert (4'(dut.token_count) == dut.u_out_port.token_write - dut.u_out_port.token_read);
        assert (config_tokens == 5'(dut.bypass_count));
        assert (dut.token_count == 5'(dut.bypass_count) + 5'(dut.u_out_port.pack_count) + lane_tokens);
        assert (4'(dut.u_out_port.pack_count) + 4'(dut.u_out_port.advance_q) + 4'(dut.u_out_port.fresh) + 4'(dut.advance) <= 4'd4);
        assert (dut.u_out_port.out_count <= 4'd8);
        assert (dut.bypass_count <= 4'd12);

        // beats in the block and credits out
        assert (5'(dut.u_in_port.fifo_count) + dut.token_count + 5'(dut.u_out_port.out_count)
                + 5'(dut.u_in_port.outstanding) <= 5'd23);
      end
    end
  end

endmodule
