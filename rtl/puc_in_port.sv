// West port: beats are registered at the pin, queued in a 6-beat FIFO and fed
// to the lanes half a beat per advance. Configuration beats are taken off the
// FIFO head in order, update the pending values and go to the output port's
// bypass queue, and every beat taken pushes an order token. The lane bus
// registers load on the edge after the flow's decision, one edge ahead of the
// lane stages, which keeps the bus at a fixed two-edge delay from the pin.
module puc_in_port #(
  parameter int LANES = 4,
  parameter int DEPTH = 6
) (
  input  logic                   clk,
  input  logic                   rst_sync_n,
  input  logic                   scan_en,

  input  logic                   in_valid,
  input  logic [129:0]           in_data,
  output logic                   in_credit,

  input  logic                   advance,
  input  logic                   item_valid,
  input  logic                   item_opens,
  input  logic [3:0]             item_slot,
  input  logic [9:0]             item_bin,
  output logic                   next_ready,
  output logic [1:0]             next_type,
  output logic                   next_half,
  output logic                   config_pop,

  input  logic [2:0]             bypass_count,
  input  logic [4:0]             token_count,
  output logic                   token_push,
  output logic [1:0]             token_type,
  output logic [129:0]           bypass_beat,

  output logic                   bus_valid,
  output logic [LANES-1:0][15:0] bus_h,
  output logic [23:0]            bus_recip,
  output logic [3:0]             bus_k,
  output logic [6:0]             bus_d,
  output logic [3:0]             bus_slot,
  output logic [9:0]             bus_bin
);

  localparam logic [1:0] CONFIG = 2'd3;

  logic rst_q;

  always_ff @(posedge clk) rst_q <= !rst_sync_n;

  // port register
  logic         port_valid;
  logic [129:0] port_data;
  logic [1:0]   port_type;

  always_ff @(posedge clk) begin
    port_valid <= in_valid && !rst_q;
    port_data  <= in_data;
  end

  assign port_type = port_data[129:128];

  // input FIFO
  // The read side uses one-hot selects, one copy for each 26-bit slice of the
  // word, so that no select flop drives more than 32 inputs.
  localparam int SLICE  = 26;
  localparam int COPIES = (130 + SLICE - 1) / SLICE;

  logic [129:0]            fifo_data [DEPTH];
  logic [COPIES*DEPTH-1:0] read_select;
  logic [COPIES*DEPTH-1:0] second_select;
  logic [2:0]       write_ptr;
  logic [2:0]       fifo_count;
  logic [2:0]       config_count;
  logic [129:0]     head;
  logic [1:0]       head_type;
  logic [1:0]       second_type;
  logic             fifo_empty;

  always_comb begin
    for (int copy = 0; copy < COPIES; copy++)
      for (int entry = 0; entry < DEPTH; entry++)
        second_select[copy * DEPTH + entry] = read_select[copy * DEPTH + (entry + DEPTH - 1) % DEPTH];
  end

  always_comb begin
    head        = '0;
    second_type = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int position = 0; position < 130; position++)
        head[position] |= fifo_data[entry][position] & read_select[position / SLICE * DEPTH + entry];
      second_type |= fifo_data[entry][129:128] & {2{second_select[(COPIES - 1) * DEPTH + entry]}};
    end
  end

  assign head_type  = head[129:128];
  assign fifo_empty = fifo_count == 3'd0;

  always_ff @(posedge clk) begin
    if (port_valid)
      fifo_data[write_ptr] <= port_data;
  end

  // beat parser
  // A half leaves the head on every edge at which the flow's registered
  // decision is a bin. A configuration beat at the head leaves on its own edge,
  // which never coincides with a bin because the flow only decides a bin when
  // a data half will be at the head.
  logic take;
  logic half;
  logic pop;

  assign take       = advance && item_valid;
  assign config_pop = !fifo_empty && head_type == CONFIG && !take && token_count != 5'd16;
  assign pop        = config_pop || (take && half);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_select  <= {COPIES{DEPTH'(1)}};
      write_ptr    <= '0;
      fifo_count   <= '0;
      config_count <= '0;
      half         <= 1'b0;
    end else begin
      if (port_valid)
        write_ptr <= (write_ptr == 3'(DEPTH - 1)) ? 3'd0 : write_ptr + 3'd1;
      if (pop)
        read_select <= second_select;
      fifo_count   <= fifo_count + 3'(port_valid) - 3'(pop);
      config_count <= config_count + 3'(port_valid && port_type == CONFIG) - 3'(config_pop);
      if (take)
        half <= !half;
    end
  end

  // head seen by the flow
  // The flow decides now for the half that will be at the head next cycle, so
  // we look past the edge: the head after this cycle's pop, or the beat in the
  // port register when the FIFO is about to run empty.
  logic next_present;

  always_comb begin
    next_present = 1'b1;
    next_type    = head_type;
    next_half    = half ^ take;
    if (fifo_empty || (pop && fifo_count == 3'd1)) begin
      next_present = port_valid;
      next_type    = port_type;
      next_half    = 1'b0;
    end else if (pop) begin
      next_type = second_type;
      next_half = 1'b0;
    end
  end

  assign next_ready = next_present && next_type != CONFIG;

  // pending and group configuration
  logic [15:0] config_n;
  logic [6:0]  config_d;
  logic        config_ok;
  logic [3:0]  config_k;
  logic [23:0] pending_recip;
  logic [3:0]  pending_k;
  logic [6:0]  pending_d;
  logic [23:0] group_recip;
  logic [3:0]  group_k;
  logic [6:0]  group_d;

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
      group_recip   <= 24'hFF_FFFF;
      group_k       <= 4'd0;
      group_d       <= 7'd1;
    end else begin
      if (config_pop && config_ok) begin
        pending_recip <= head[39:16];
        pending_k     <= config_k;
        pending_d     <= config_d;
      end
      if (take && item_opens) begin
        group_recip <= pending_recip;
        group_k     <= pending_k;
        group_d     <= pending_d;
      end
    end
  end

  // order tokens and bypass
  assign token_push  = config_pop || (take && !half);
  assign token_type  = head_type;
  assign bypass_beat = head;

  // lane bus registers
  logic bus_clk;

  puc_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (advance || rst_q),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_valid <= item_valid && !rst_q;
    for (int lane = 0; lane < LANES; lane++)
      bus_h[lane] <= half ? head[16 * (LANES + lane) +: 16] : head[16 * lane +: 16];
    bus_recip <= item_opens ? pending_recip : group_recip;
    bus_k     <= item_opens ? pending_k : group_k;
    bus_d     <= item_opens ? pending_d : group_d;
    bus_slot  <= item_slot;
    bus_bin   <= item_bin;
  end

  // credit pacing
  // A beat sampled this edge is not yet in the outstanding count, so it is
  // taken off here. The first credit is held back to edge E8 so that the
  // readout is out of reset before it can see one.
  // Five credits cover a readout that answers within 8 cycles at one beat
  // per 2 cycles, counting the edge at which the returning beat is sampled.
  localparam int CREDITS = 5;

  logic [2:0] wake_count;
  logic [2:0] outstanding;
  logic [2:0] in_flight;
  logic       credit_ok;

  assign in_flight = outstanding - 3'(port_valid);
  assign credit_ok = wake_count == 3'd5
                  && !in_credit
                  && in_flight < 3'(CREDITS)
                  && 4'(fifo_count) + 4'(port_valid) + 4'(in_flight) < 4'(DEPTH)
                  && 5'(bypass_count) + 5'(config_count) + 5'(port_valid && port_type == CONFIG)
                     + 5'(in_flight) < 5'(DEPTH);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      wake_count  <= '0;
      outstanding <= '0;
      in_credit   <= 1'b0;
    end else begin
      if (wake_count != 3'd5)
        wake_count <= wake_count + 3'd1;
      outstanding <= in_flight + 3'(credit_ok);
      in_credit   <= credit_ok;
    end
  end

endmodule
