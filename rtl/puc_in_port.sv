// West port: beats are registered at the pin and queued in a 7-beat FIFO. The
// gearbox cuts a slot of three items out of the head beat and the beat after
// it, one slot per advance, and a beat leaves the head when the slot that
// finishes it is taken. Configuration beats leave the head on their own edge,
// update the pending values and go to the output port's bypass queue. Credits
// are paced at the lanes' beat rate of three beats in eight cycles.
module puc_in_port #(
  parameter int DEPTH        = 7,
  parameter int BYPASS_DEPTH = 12,
  parameter int TOKEN_DEPTH  = 16
) (
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic                  scan_en,

  input  logic                  in_valid,
  input  logic [129:0]          in_data,
  output logic                  in_credit,
  output logic                  beat_six_ago,

  input  logic                  advance,
  input  logic                  item_valid,
  input  logic [2:0]            item_lanes,
  input  logic                  item_opens,
  input  logic                  item_finish,
  input  logic [3:0]            item_slot,
  input  logic [9:0]            item_bin,
  input  logic [2:0][7:0]       item_offset,
  output logic                  first_present,
  output logic [1:0]            first_type,
  output logic                  second_present,
  output logic [1:0]            second_type,
  output logic                  config_pop,
  input  logic                  overdue,

  input  logic [3:0]            bypass_count,
  input  logic [4:0]            token_count,
  output logic                  token_push,
  output logic [1:0]            token_type,
  output logic [129:0]          bypass_beat,

  output logic [2:0]            bus_valid,
  output logic [2:0][15:0]      bus_h,
  output logic [23:0]           bus_recip,
  output logic [3:0]            bus_k,
  output logic [6:0]            bus_d,
  output logic [3:0]            bus_slot,
  output logic [9:0]            bus_bin
);

  localparam logic [1:0] CONFIG = 2'd3;

  logic rst_q;

  always_ff @(posedge clk) rst_q <= !rst_sync_n;

  // port register
  logic         port_valid;
  logic [129:0] port_data;
  logic [1:0]   port_type;
  logic         port_config;

  always_ff @(posedge clk) begin
    port_valid <= in_valid && !rst_q;
    port_data  <= in_data;
  end

  assign port_type    = port_data[129:128];
  assign port_config  = port_valid && port_type == CONFIG;

  // input FIFO
  // The head is read through one-hot selects, one copy for each 26-bit slice
  // of the word. The gearbox needs only items 0 and 1 of the beat after the
  // head, which have a select of their own in two copies of 16 bits each, so
  // that no select flop drives more than 32 inputs.
  localparam int SLICE  = 26;
  localparam int COPIES = (130 + SLICE - 1) / SLICE;

  logic [129:0]            fifo_data [DEPTH];
  logic [COPIES*DEPTH-1:0] read_select;
  logic [2*DEPTH-1:0]      second_select;
  logic [2:0]              write_ptr;
  logic [3:0]              fifo_count;
  logic [2:0]              config_count;
  logic [129:0]            head;
  logic [31:0]             second_head;
  logic                    fifo_empty;

  always_comb begin
    head        = '0;
    second_head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int position = 0; position < 130; position++)
        head[position] |= fifo_data[entry][position] & read_select[position / SLICE * DEPTH + entry];
      for (int position = 0; position < 32; position++)
        second_head[position] |= fifo_data[entry][position] & second_select[position / 16 * DEPTH + entry];
    end
  end

  assign fifo_empty = fifo_count == 4'd0;

  always_ff @(posedge clk) begin
    if (port_valid)
      fifo_data[write_ptr] <= port_data;
  end

  // beat types in queue order
  // A short shift queue of the types lets the flow see the first three beats
  // without a read through the selects.
  logic [DEPTH-1:0][1:0] queue_type;
  logic [1:0] head_type;

  assign head_type = queue_type[0];

  // head pop
  // A configuration beat at the head leaves on an edge at which no slot is
  // taken. The flow decides a slot only when a data beat will be at the head,
  // so a slot and a configuration pop never meet.
  logic take;
  logic finish_take;
  logic pop;

  assign take        = item_valid;
  assign finish_take = item_valid && item_finish;
  assign config_pop  = !fifo_empty && head_type == CONFIG && !take && token_count != 5'(TOKEN_DEPTH);
  assign pop         = config_pop || finish_take;

  // FIFO pointers and counts
  logic [3:0] remaining;

  assign remaining = fifo_count - 4'(pop);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_select   <= {COPIES{DEPTH'(1)}};
      second_select <= {2{DEPTH'(2)}};
      write_ptr     <= '0;
      fifo_count    <= '0;
      config_count  <= '0;
    end else begin
      if (port_valid)
        write_ptr <= (write_ptr == 3'(DEPTH - 1)) ? 3'd0 : write_ptr + 3'd1;
      if (pop) begin
        for (int copy = 0; copy < COPIES; copy++)
          read_select[copy * DEPTH +: DEPTH] <= {read_select[copy * DEPTH +: DEPTH - 1],
                                                 read_select[copy * DEPTH + DEPTH - 1]};
        for (int copy = 0; copy < 2; copy++)
          second_select[copy * DEPTH +: DEPTH] <= {second_select[copy * DEPTH +: DEPTH - 1],
                                                   second_select[copy * DEPTH + DEPTH - 1]};
      end
      fifo_count   <= remaining + 4'(port_valid);
      config_count <= config_count + 3'(port_config) - 3'(config_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (port_valid && remaining == 4'(entry))
        queue_type[entry] <= port_type;
      else if (pop && entry < DEPTH - 1)
        queue_type[entry] <= queue_type[(entry + 1) % DEPTH];
    end
  end

  // beats seen by the flow
  // The flow decides now for the slot at the head next cycle, so we look past
  // this cycle's pop and count the beat in the port register, which reaches
  // the FIFO at the same edge.
  always_comb begin
    first_present  = remaining != 4'd0 || port_valid;
    second_present = remaining >= 4'd2 || (remaining == 4'd1 && port_valid);
    first_type     = port_type;
    second_type    = port_type;
    if (remaining != 4'd0)
      first_type = pop ? queue_type[1] : queue_type[0];
    if (remaining >= 4'd2)
      second_type = pop ? queue_type[2] : queue_type[1];
  end

  // pending and group configuration
  logic [15:0] config_n;
  logic [6:0]  config_d;
  logic        config_ok;
  logic [3:0]  config_k;
  logic [23:0] pending_recip;
  logic [3:0]  pending_k;
  logic [6:0]  pending_d;

  assign config_n  = head[15:0];
  assign config_d  = head[46:40];
  assign config_ok = config_n != 16'd0 && config_d != 7'd0 && config_d <= 7'd64;

  always_comb begin
    config_k = 4'd0;
    for (int bit_index = 1; bit_index < 16; bit_index++)
      if (config_n[bit_index])
        config_k = 4'(bit_index);
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      pending_recip <= 24'hFF_FFFF;
      pending_k     <= 4'd0;
      pending_d     <= 7'd1;
    end else if (config_pop && config_ok) begin
      pending_recip <= head[39:16];
      pending_k     <= config_k;
      pending_d     <= config_d;
    end
  end

  // order tokens and bypass
  assign token_push  = pop;
  assign token_type  = head_type;
  assign bypass_beat = {head[129:128], !config_ok, head[126:0]};

  // gearbox
  // Item o + l of the window of ten goes to lane l, for the slot's offset o.
  // Items 8 and 9 are items 0 and 1 of the beat after the head.
  logic [9:0][15:0] window;
  logic [2:0][15:0] lane_h;

  assign window = {second_head, head[127:0]};

  for (genvar lane = 0; lane < 3; lane++) begin : g_gearbox
    logic [7:0][15:0] terms;

    for (genvar offset = 0; offset < 8; offset++) begin : g_offset
      assign terms[offset] = item_offset[lane][offset] ? window[offset + lane] : 16'd0;
    end

    assign lane_h[lane] = terms[0] | terms[1] | terms[2] | terms[3]
                        | terms[4] | terms[5] | terms[6] | terms[7];
  end

  // lane bus registers
  logic bus_clk;

  puc_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (advance || rst_q),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_valid <= rst_q ? 3'd0 : item_lanes;
    bus_h     <= lane_h;
    bus_slot  <= item_slot;
    bus_bin   <= item_bin;
  end

  // group configuration on the lane bus
  // The pending values load only with the item that opens a group, so these
  // registers hold the group's values for every later item of the group.
  logic group_clk;

  puc_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (item_opens || rst_q),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    bus_recip <= pending_recip;
    bus_k     <= pending_k;
    bus_d     <= pending_d;
  end

  // credit pacing
  // The pacing count gains 3 a cycle up to 10 and a credit takes 8 off, which
  // gives credits 2, 3 and 3 cycles apart. A beat sampled this edge is not yet
  // in the outstanding count, so it is taken off here. While the lanes or the
  // east link are behind, neither a credit nor a gain is allowed.
  // The count is full long before the wake count lets the first credit out at
  // edge E8, after the readout is sure to be out of reset.
  localparam int CREDITS = 4;

  logic [2:0] wake_count;
  logic [3:0] pace;
  logic [2:0] outstanding;
  logic [2:0] in_flight;
  logic [3:0] held;
  logic [5:0] recent;
  logic       overdue_q;
  logic       behind;
  logic       credit_ok;

  // beats sampled in the last six edges
  // The oldest of them also feeds the output port's due line, which needs
  // the same six stages first.
  assign beat_six_ago = recent[5];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      recent    <= '0;
      overdue_q <= 1'b0;
    end else begin
      recent    <= {recent[4:0], port_valid};
      overdue_q <= overdue;
    end
  end

  // While the lanes keep up with the readout, a beat leaves the FIFO with
  // its last slot at most five edges after it was sampled, so a held beat
  // sampled k >= 5 edges ago means that the lanes decide at least k - 4
  // cycles later than the beats allow. A lag of one or two cycles costs no
  // beat its due edge by itself, but a group start can need the latency's
  // spare cycle too, so we win it back a cycle at a time: credits stop for
  // exactly one cycle, and the test rests until every beat already asked
  // for has been sampled and passed the FIFO. Holding longer would leave the
  // lanes waiting for a beat inside a group, which stops every item in
  // flight. A lag of three or more comes only with a pause or a stall, and
  // credits stop until it is down to two. With one beat held it is only
  // waiting for the next, and credits must go on.
  localparam int SETTLE_CYCLES = 15;

  logic [3:0] young_five;
  logic [3:0] young_seven;
  logic       lag_one;
  logic       lag_three;
  logic       trim;
  logic [3:0] settle_count;

  assign young_five  = 4'(port_valid) + 4'(recent[0]) + 4'(recent[1]) + 4'(recent[2]) + 4'(recent[3]);
  assign young_seven = young_five + 4'(recent[4]) + 4'(recent[5]);
  assign in_flight   = outstanding - 3'(port_valid);
  assign held        = fifo_count + 4'(port_valid);
  assign lag_one     = held > young_five && held >= 4'd2;
  assign lag_three   = held > young_seven && held >= 4'd2;
  assign trim        = lag_one && settle_count == 4'd0;
  assign behind      = lag_three || trim || overdue_q;

  always_ff @(posedge clk) begin
    if (rst_q)
      settle_count <= '0;
    else if (trim)
      settle_count <= 4'(SETTLE_CYCLES);
    else if (settle_count != 4'd0)
      settle_count <= settle_count - 4'd1;
  end

  assign credit_ok = wake_count == 3'd5
                  && pace >= 4'd8
                  && !in_credit
                  && !behind
                  && in_flight < 3'(CREDITS)
                  && held + 4'(in_flight) < 4'(DEPTH)
                  && 5'(bypass_count) + 5'(config_count) + 5'(port_config) + 5'(in_flight) < 5'(BYPASS_DEPTH);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      wake_count  <= '0;
      pace        <= '0;
      outstanding <= '0;
      in_credit   <= 1'b0;
    end else begin
      if (wake_count != 3'd5)
        wake_count <= wake_count + 3'd1;
      if (credit_ok)
        pace <= pace - 4'd5;
      else if (!behind)
        pace <= pace >= 4'd7 ? 4'd10 : pace + 4'd3;
      outstanding <= in_flight + 3'(credit_ok);
      in_credit   <= credit_ok;
    end
  end

endmodule
