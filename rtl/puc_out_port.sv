// East port: the packer places item 3s + l of a row at position (3s + l) mod 8
// of its beat. Items of a beat that is not finished wait in out1, and the slot
// with offset 5 or more finishes the beat from out1 and loop11. Order tokens
// are popped in input order, so a configuration token moves the head of the
// bypass queue instead of waiting for the lanes. A beat leaves only once it is
// due, 20 edges after the port register sampled it, and a credit is held.
module puc_out_port #(
  parameter int TOKEN_DEPTH  = 16,
  parameter int BYPASS_DEPTH = 12,
  parameter int OUT_DEPTH    = 8,
  parameter int PACK_DEPTH   = 4,
  parameter int DUE_STAGES   = 13
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,

  input  logic             advance,
  input  logic             loop11_valid,
  input  logic [2:0]       loop11_phase,
  input  logic [2:0][15:0] loop11_rate,

  input  logic             beat_six_ago,
  input  logic             token_push,
  input  logic [1:0]       token_type,
  input  logic             config_pop,
  input  logic [129:0]     bypass_beat,
  output logic [3:0]       bypass_count,
  output logic [2:0]       pack_load,
  output logic [4:0]       token_count,
  output logic             overdue,

  input  logic             out_credit,
  output logic             out_valid,
  output logic [129:0]     out_data
);

  localparam logic [1:0] CONFIG = 2'd3;

  logic rst_q;

  always_ff @(posedge clk) rst_q <= !rst_sync_n;

  // advance copy
  logic advance_q;
  logic fresh;

  always_ff @(posedge clk) begin
    advance_q <= advance && !rst_q;
    fresh     <= advance_q && !rst_q;
  end

  // slot shape at loop11
  logic [2:0] phase;
  logic [7:0] offset;
  logic       finish;
  logic       slot_new;

  assign phase    = loop11_phase;
  assign offset   = 8'(1) << 3'(3 * phase);
  assign finish   = phase == 3'd2 || phase == 3'd5 || phase == 3'd7;
  assign slot_new = fresh && loop11_valid;

  // out1 hold registers
  // Lane l writes position (o + l) mod 8. Items of a straddling slot that
  // belong to the next beat wrap round to positions 0 and 1.
  logic                  out1_clk;
  logic [7:0][15:0]      out1_rate;
  logic [7:0][15:0]      out1_next;

  always_comb begin
    out1_next = out1_rate;
    for (int position = 0; position < 8; position++)
      for (int lane = 0; lane < 3; lane++)
        if (offset[(position + 8 - lane) % 8])
          out1_next[position] = loop11_rate[lane];
  end

  puc_clock_gate u_out1_gate (
    .clk         (clk),
    .enable      (slot_new || rst_q),
    .test_enable (scan_en),
    .gated_clk   (out1_clk)
  );

  always_ff @(posedge out1_clk) out1_rate <= out1_next;

  // packed beat
  // Positions below the offset come from out1 and the rest from loop11.
  logic [7:0][15:0] packed_rate;

  always_comb begin
    packed_rate = out1_rate;
    if (offset[5]) begin
      packed_rate[5] = loop11_rate[0];
      packed_rate[6] = loop11_rate[1];
      packed_rate[7] = loop11_rate[2];
    end
    if (offset[6]) begin
      packed_rate[6] = loop11_rate[0];
      packed_rate[7] = loop11_rate[1];
    end
    if (offset[7])
      packed_rate[7] = loop11_rate[0];
  end

  // token FIFO
  logic [1:0] token_fifo [TOKEN_DEPTH];
  logic [3:0] token_read;
  logic [3:0] token_write;
  logic [1:0] token_head;
  logic       token_pop;

  assign token_head = token_fifo[token_read];

  always_ff @(posedge clk) begin
    if (token_push)
      token_fifo[token_write] <= token_type;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      token_read  <= '0;
      token_write <= '0;
      token_count <= '0;
    end else begin
      if (token_push)
        token_write <= token_write + 4'd1;
      if (token_pop)
        token_read <= token_read + 4'd1;
      token_count <= token_count + 5'(token_push) - 5'(token_pop);
    end
  end

  // bypass queue
  // The wide queues read through one-hot selects, one copy for each 26-bit
  // slice of the word, so that no select flop drives more than 32 inputs.
  // Every entry holds a configuration beat, so the type code is not kept,
  // and each entry loads through a clock gate of its own, which costs far
  // fewer cells than a load enable on each of its 128 flops.
  localparam int SLICE  = 26;
  localparam int COPIES = (130 + SLICE - 1) / SLICE;

  logic [127:0]                   bypass_fifo [BYPASS_DEPTH];
  logic [COPIES*BYPASS_DEPTH-1:0] bypass_select;
  logic [BYPASS_DEPTH-1:0]        bypass_write;
  logic                           bypass_pop;
  logic [127:0]                   bypass_head;

  always_comb begin
    bypass_head = '0;
    for (int entry = 0; entry < BYPASS_DEPTH; entry++)
      for (int position = 0; position < 128; position++)
        bypass_head[position] |= bypass_fifo[entry][position] & bypass_select[position / SLICE * BYPASS_DEPTH + entry];
  end

  for (genvar entry = 0; entry < BYPASS_DEPTH; entry++) begin : g_bypass_entry
    logic         entry_clk;
    logic [127:0] beat;

    puc_clock_gate u_gate (
      .clk         (clk),
      .enable      (config_pop && bypass_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) beat <= bypass_beat[127:0];

    assign bypass_fifo[entry] = beat;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      bypass_select <= {COPIES{BYPASS_DEPTH'(1)}};
      bypass_write  <= BYPASS_DEPTH'(1);
      bypass_count  <= '0;
    end else begin
      if (config_pop)
        bypass_write <= {bypass_write[BYPASS_DEPTH-2:0], bypass_write[BYPASS_DEPTH-1]};
      if (bypass_pop)
        for (int copy = 0; copy < COPIES; copy++)
          bypass_select[copy * BYPASS_DEPTH +: BYPASS_DEPTH] <= {bypass_select[copy * BYPASS_DEPTH +: BYPASS_DEPTH - 1],
                                                                 bypass_select[copy * BYPASS_DEPTH + BYPASS_DEPTH - 1]};
      bypass_count <= bypass_count + 4'(config_pop) - 4'(bypass_pop);
    end
  end

  // pack queue
  // A packed beat waits here while configuration beats ahead of it still
  // hold the token head, or while the output FIFO is full.
  logic [127:0]                 pack_fifo [PACK_DEPTH];
  logic [COPIES*PACK_DEPTH-1:0] pack_select;
  logic [1:0]                   pack_write;
  logic [2:0]                   pack_count;
  logic [127:0]                 pack_head;
  logic                         pack_data;
  logic                         pack_push;
  logic                         pack_pop;

  assign pack_data = slot_new && finish;

  always_comb begin
    pack_head = '0;
    for (int entry = 0; entry < PACK_DEPTH; entry++)
      for (int position = 0; position < 128; position++)
        pack_head[position] |= pack_fifo[entry][position] & pack_select[position / SLICE * PACK_DEPTH + entry];
  end

  always_ff @(posedge clk) begin
    if (pack_push)
      pack_fifo[pack_write] <= packed_rate;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      pack_select <= {COPIES{PACK_DEPTH'(1)}};
      pack_write  <= '0;
      pack_count  <= '0;
    end else begin
      if (pack_push)
        pack_write <= pack_write + 2'd1;
      if (pack_pop)
        for (int copy = 0; copy < COPIES; copy++)
          pack_select[copy * PACK_DEPTH +: PACK_DEPTH] <= {pack_select[copy * PACK_DEPTH +: PACK_DEPTH - 1],
                                                           pack_select[copy * PACK_DEPTH + PACK_DEPTH - 1]};
      pack_count <= pack_count + 3'(pack_push) - 3'(pack_pop);
    end
  end

  assign pack_load = pack_count + 3'(advance_q) + 3'(fresh);

  // due line
  // A one enters for every beat that the port register samples and leaves
  // 19 edges later, so the beat is due at the edge after it leaves. The
  // first six stages are the input port's record of recent beats, and the
  // last 13 are here.
  logic [DUE_STAGES-1:0] due_line;
  logic [5:0]            due_count;
  logic                  due;

  assign due = due_count != 6'd0 || due_line[DUE_STAGES-1];

  // packer
  logic         out_space;
  logic         data_ready;
  logic         move_data;
  logic         move_config;
  logic         packer_valid;
  logic [129:0] packer_beat;
  logic [127:0] data_beat;
  logic [3:0]   out_count;
  logic [3:0]   credit_count;
  logic         send_ok;

  assign send_ok      = credit_count != 4'd0 && due;
  assign out_space    = out_count != 4'(OUT_DEPTH) || send_ok;
  assign data_ready   = pack_count != 3'd0 || pack_data;
  assign data_beat    = pack_count != 3'd0 ? pack_head : packed_rate;
  assign move_data    = token_count != 5'd0 && token_head != CONFIG && data_ready && out_space;
  assign move_config  = token_count != 5'd0 && token_head == CONFIG && out_space;
  assign packer_valid = move_data || move_config;
  assign packer_beat  = move_config ? {CONFIG, bypass_head} : {token_head, data_beat};
  assign pack_push    = pack_data && !(move_data && pack_count == 3'd0);
  assign pack_pop     = move_data && pack_count != 3'd0;
  assign token_pop    = packer_valid;
  assign bypass_pop   = move_config;

  // output FIFO
  logic [129:0]                out_fifo [OUT_DEPTH];
  logic [COPIES*OUT_DEPTH-1:0] out_select;
  logic [2:0]                  out_write;
  logic [129:0]                out_head;
  logic                        out_push;
  logic                        out_pop;
  logic                        send;
  logic                        out_credit_q;

  assign send     = send_ok && (out_count != 4'd0 || packer_valid);
  assign out_pop  = send && out_count != 4'd0;
  assign out_push = packer_valid && !(send && out_count == 4'd0);

  always_ff @(posedge clk) begin
    if (out_push)
      out_fifo[out_write] <= packer_beat;
  end

  always_comb begin
    out_head = '0;
    for (int entry = 0; entry < OUT_DEPTH; entry++)
      for (int position = 0; position < 130; position++)
        out_head[position] |= out_fifo[entry][position] & out_select[position / SLICE * OUT_DEPTH + entry];
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      out_select <= {COPIES{OUT_DEPTH'(1)}};
      out_write  <= '0;
      out_count  <= '0;
    end else begin
      if (out_push)
        out_write <= out_write + 3'd1;
      if (out_pop)
        for (int copy = 0; copy < COPIES; copy++)
          out_select[copy * OUT_DEPTH +: OUT_DEPTH] <= {out_select[copy * OUT_DEPTH +: OUT_DEPTH - 1],
                                                        out_select[copy * OUT_DEPTH + OUT_DEPTH - 1]};
      out_count <= out_count + 4'(out_push) - 4'(out_pop);
    end
  end

  // due count
  // A due beat still waiting in the output FIFO means that the east link is
  // behind, and the input port holds its credits back until it has caught
  // up. A due beat that is not complete yet waits for the lanes, and counts
  // for nothing here, because holding credits back then would only starve
  // its straddling slot.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      due_line  <= '0;
      due_count <= '0;
      overdue   <= 1'b0;
    end else begin
      due_line  <= {due_line[DUE_STAGES-2:0], beat_six_ago};
      due_count <= due_count + 6'(due_line[DUE_STAGES-1]) - 6'(send);
      overdue   <= due_count != 6'd0 && out_count != 4'd0;
    end
  end

  // output credits
  // The counter saturates at 15. A grant beyond that breaks the link rule and
  // is dropped rather than wrapping the count to zero.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      out_credit_q <= 1'b0;
      credit_count <= '0;
    end else begin
      out_credit_q <= out_credit;
      if (out_credit_q && !send && credit_count != 4'd15)
        credit_count <= credit_count + 4'd1;
      else if (!out_credit_q && send)
        credit_count <= credit_count - 4'd1;
    end
  end

  // output port register
  always_ff @(posedge clk) begin
    out_valid <= send && !rst_q;
    if (send)
      out_data <= out_pop ? out_head : packer_beat;
  end

endmodule
