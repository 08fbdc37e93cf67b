// East port: half 0 of a beat waits in out1 for half 1, and the packer joins
// them with the type from the order token. Tokens are popped in input order,
// so a configuration token moves the head of the bypass queue instead of
// waiting for the lanes. Beats go straight to the port register while the
// output FIFO is empty and a credit is held, and through the FIFO otherwise.
// A packed beat that cannot leave at once, because configuration beats are
// still ahead of it or the output FIFO is full, waits in the pack queue.
module puc_out_port #(
  parameter int LANES        = 4,
  parameter int TOKEN_DEPTH  = 16,
  parameter int BYPASS_DEPTH = 6,
  parameter int OUT_DEPTH    = 8,
  parameter int PACK_DEPTH   = 4
) (
  input  logic                   clk,
  input  logic                   rst_sync_n,
  input  logic                   scan_en,

  input  logic                   advance,
  input  logic                   loop11_valid,
  input  logic                   loop11_half,
  input  logic [LANES-1:0][15:0] loop11_rate,

  input  logic                   token_push,
  input  logic [1:0]             token_type,
  input  logic                   config_pop,
  input  logic [129:0]           bypass_beat,
  output logic [2:0]             bypass_count,
  output logic [2:0]             pack_load,
  output logic [4:0]             token_count,

  input  logic                   out_credit,
  output logic                   out_valid,
  output logic [129:0]           out_data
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

  // out1 hold registers
  logic                   out1_clk;
  logic [LANES-1:0][15:0] out1_rate;

  puc_clock_gate u_out1_gate (
    .clk         (clk),
    .enable      (advance_q || rst_q),
    .test_enable (scan_en),
    .gated_clk   (out1_clk)
  );

  always_ff @(posedge out1_clk) out1_rate <= loop11_rate;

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
  localparam int SLICE  = 26;
  localparam int COPIES = (130 + SLICE - 1) / SLICE;

  logic [129:0]                   bypass_fifo [BYPASS_DEPTH];
  logic [COPIES*BYPASS_DEPTH-1:0] bypass_select;
  logic [2:0]              bypass_write;
  logic                    bypass_pop;
  logic [129:0]            bypass_head;

  always_comb begin
    bypass_head = '0;
    for (int entry = 0; entry < BYPASS_DEPTH; entry++)
      for (int position = 0; position < 130; position++)
        bypass_head[position] |= bypass_fifo[entry][position] & bypass_select[position / SLICE * BYPASS_DEPTH + entry];
  end

  always_ff @(posedge clk) begin
    if (config_pop)
      bypass_fifo[bypass_write] <= bypass_beat;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      bypass_select <= {COPIES{BYPASS_DEPTH'(1)}};
      bypass_write  <= '0;
      bypass_count <= '0;
    end else begin
      if (config_pop)
        bypass_write <= (bypass_write == 3'(BYPASS_DEPTH - 1)) ? 3'd0 : bypass_write + 3'd1;
      if (bypass_pop)
        for (int copy = 0; copy < COPIES; copy++)
          for (int entry = 0; entry < BYPASS_DEPTH; entry++)
            bypass_select[copy * BYPASS_DEPTH + entry] <= bypass_select[copy * BYPASS_DEPTH + (entry + BYPASS_DEPTH - 1) % BYPASS_DEPTH];
      bypass_count <= bypass_count + 3'(config_pop) - 3'(bypass_pop);
    end
  end

  // pack queue
  // Two configuration beats between data beats of an open group take two
  // cycles here, while the lanes can deliver the next data beat two advances
  // later, so the data beat has to wait.
  logic [127:0]                 pack_fifo [PACK_DEPTH];
  logic [COPIES*PACK_DEPTH-1:0] pack_select;
  logic [1:0]            pack_write;
  logic [2:0]            pack_count;
  logic [127:0]          pack_head;
  logic                  pack_data;
  logic                  pack_push;
  logic                  pack_pop;

  assign pack_data = fresh && loop11_valid && loop11_half;

  always_comb begin
    pack_head = '0;
    for (int entry = 0; entry < PACK_DEPTH; entry++)
      for (int position = 0; position < 128; position++)
        pack_head[position] |= pack_fifo[entry][position] & pack_select[position / SLICE * PACK_DEPTH + entry];
  end

  always_ff @(posedge clk) begin
    if (pack_push)
      pack_fifo[pack_write] <= {loop11_rate, out1_rate};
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
          for (int entry = 0; entry < PACK_DEPTH; entry++)
            pack_select[copy * PACK_DEPTH + entry] <= pack_select[copy * PACK_DEPTH + (entry + PACK_DEPTH - 1) % PACK_DEPTH];
      pack_count <= pack_count + 3'(pack_push) - 3'(pack_pop);
    end
  end

  assign pack_load = pack_count + 3'(advance_q) + 3'(fresh);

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

  assign out_space    = out_count != 4'(OUT_DEPTH) || credit_count != 4'd0;
  assign data_ready   = pack_count != 3'd0 || pack_data;
  assign data_beat    = pack_count != 3'd0 ? pack_head : {loop11_rate, out1_rate};
  assign move_data    = token_count != 5'd0 && token_head != CONFIG && data_ready && out_space;
  assign move_config  = token_count != 5'd0 && token_head == CONFIG && out_space;
  assign packer_valid = move_data || move_config;
  assign packer_beat  = move_config ? bypass_head : {token_head, data_beat};
  assign pack_push    = pack_data && !(move_data && pack_count == 3'd0);
  assign pack_pop     = move_data && pack_count != 3'd0;
  assign token_pop    = packer_valid;
  assign bypass_pop   = move_config;

  // output FIFO
  logic [129:0]                out_fifo [OUT_DEPTH];
  logic [COPIES*OUT_DEPTH-1:0] out_select;
  logic [2:0]           out_write;
  logic [129:0]         out_head;
  logic         out_push;
  logic         out_pop;
  logic         send;
  logic         out_credit_q;

  assign send     = credit_count != 4'd0 && (out_count != 4'd0 || packer_valid);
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
      out_count <= '0;
    end else begin
      if (out_push)
        out_write <= out_write + 3'd1;
      if (out_pop)
        for (int copy = 0; copy < COPIES; copy++)
          for (int entry = 0; entry < OUT_DEPTH; entry++)
            out_select[copy * OUT_DEPTH + entry] <= out_select[copy * OUT_DEPTH + (entry + OUT_DEPTH - 1) % OUT_DEPTH];
      out_count <= out_count + 4'(out_push) - 4'(out_pop);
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
