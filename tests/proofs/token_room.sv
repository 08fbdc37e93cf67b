// Order-token FIFO room: quartzite_puc between a readout and a peak detector that keep the
// link rules of the interface, with the claim that the token FIFO never holds 16 tokens.

module token_room (
  input logic            clk,
  input logic            in_valid,
  input logic [129:0]    in_data,
  input logic            out_credit
);

  // Cleared only for the bad cases, in which the readout sends without holding a credit, or
  // also faster than the lanes' rate.
  parameter bit CREDIT_RULE = 1'b1;
  parameter bit PACING_RULE = 1'b1;

  localparam int TOKEN_DEPTH = 16;
  localparam int EAST_CREDITS = 15;
  localparam int FIRST_CREDIT_EDGE = 8;

  // reset
  // rst_n is low for the first two rising edges, the shortest reset allowed, and the state
  // before it is arbitrary.
  logic [1:0] reset_edges = 2'd0;
  logic [3:0] since_release = 4'd0;
  logic rst_n;

  assign rst_n = reset_edges == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_edges <= reset_edges + 2'd1;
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

  // claim, and a fill that the bench has seen, to show that the rules leave room for traffic
  always_comb begin
    if (rst_n) begin
      assert (dut.token_count != 5'(TOKEN_DEPTH));
      cover (dut.token_count == 5'd7);
    end
  end

endmodule
