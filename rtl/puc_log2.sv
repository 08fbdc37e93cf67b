// log2 of a 1.23 mantissa in units of 2^-25, by the piecewise-quadratic table in loop8 and loop9

module puc_log2
  import puc_tables_pkg::*;
(
  input  logic        clk,
  input  logic [22:0] loop7_fraction,
  output logic [24:0] loop9_log
);

  // loop8: s1 = c1 + rne(c2 * t, 16)
  logic [3:0]         segment;
  logic [16:0]        offset;
  logic signed [18:0] c2;
  logic signed [35:0] c2_product;
  logic               c2_round;
  logic [19:0]        c2_term;
  logic signed [25:0] loop8_s1;
  logic [15:0]        loop8_t;
  logic [3:0]         loop8_segment;

  // The three lowest fraction bits are dropped without rounding.
  assign segment = loop7_fraction[22:19];
  assign offset = {1'b0, loop7_fraction[18:3]};
  assign c2 = log2_c2(segment);
  assign c2_product = c2 * signed'(offset);
  assign c2_round = c2_product[15] & (c2_product[16] | (|c2_product[14:0]));
  assign c2_term = c2_product[35:16] + 20'(c2_round);

  always_ff @(posedge clk) begin
    loop8_s1 <= log2_c1(segment) + signed'(c2_term);
    loop8_t <= loop7_fraction[18:3];
    loop8_segment <= segment;
  end

  // loop9: acc = c0 + rne(s1 * t, 16), L = rne(acc, 1) clamped to [0, 2^25 - 1]
  logic signed [42:0] s1_product;
  logic               s1_round;
  logic [26:0]        s1_term;
  logic signed [28:0] acc;
  logic               acc_round;
  logic [27:0]        acc_rounded;
  logic [24:0]        log_value;

  assign s1_product = loop8_s1 * signed'({1'b0, loop8_t});
  assign s1_round = s1_product[15] & (s1_product[16] | (|s1_product[14:0]));
  assign s1_term = s1_product[42:16] + 27'(s1_round);
  assign acc = log2_c0(loop8_segment) + signed'(s1_term);
  assign acc_round = acc[0] & acc[1];
  assign acc_rounded = acc[28:1] + 28'(acc_round);

  always_comb begin
    if (acc_rounded[27]) begin
      log_value = '0;
    end else if (|acc_rounded[26:25]) begin
      log_value = '1;
    end else begin
      log_value = acc_rounded[24:0];
    end
  end

  always_ff @(posedge clk) begin
    loop9_log <= log_value;
  end

endmodule
