// exp(S) as 2^I * M_e, with M_e a 1.23 mantissa, in ring stages loop0 to loop3.
// S is taken to base 2 by a constant multiply (loop0, loop1), and 2^f comes from the
// piecewise-quadratic table by two Horner steps (loop2, loop3).

module puc_exp2
  import puc_tables_pkg::*;
(
  input  logic        clk,
  input  logic [21:0] entering_s,
  output logic [8:0]  loop3_integer,
  output logic [23:0] loop3_mantissa_e
);

  // log2(e) in units of 2^-20
  localparam logic [20:0] LOG2E = 21'd1512775;

  // loop0: S * log2(e) as two partial products
  logic [31:0] loop0_product_low;
  logic [31:0] loop0_product_high;

  always_ff @(posedge clk) begin
    loop0_product_low <= entering_s[10:0] * LOG2E;
    loop0_product_high <= entering_s[21:11] * LOG2E;
  end

  // loop1: T = rne(S * log2(e), 14)
  logic [42:0] base2_product;
  logic        base2_round;
  logic [28:0] base2_sum;
  logic [8:0]  loop1_integer;
  logic [19:0] loop1_fraction;

  assign base2_product = loop0_product_low + {loop0_product_high, 11'd0};
  assign base2_round = base2_product[13] & (base2_product[14] | (|base2_product[12:0]));
  assign base2_sum = base2_product[42:14] + 29'(base2_round);

  always_ff @(posedge clk) begin
    loop1_integer <= base2_sum[28:20];
    loop1_fraction <= base2_sum[19:0];
  end

  // loop2: s1 = c1 + rne(c2 * t, 16)
  logic [3:0]         segment;
  logic [16:0]        offset;
  logic signed [18:0] c2;
  logic signed [35:0] c2_product;
  logic               c2_round;
  logic [19:0]        c2_term;
  logic signed [25:0] loop2_s1;
  logic [15:0]        loop2_t;
  logic [3:0]         loop2_segment;
  logic [8:0]         loop2_integer;

  assign segment = loop1_fraction[19:16];
  assign offset = {1'b0, loop1_fraction[15:0]};
  assign c2 = exp2_c2(segment);
  assign c2_product = c2 * signed'(offset);
  assign c2_round = c2_product[15] & (c2_product[16] | (|c2_product[14:0]));
  assign c2_term = c2_product[35:16] + 20'(c2_round);

  always_ff @(posedge clk) begin
    loop2_s1 <= exp2_c1(segment) + signed'(c2_term);
    loop2_t <= loop1_fraction[15:0];
    loop2_segment <= segment;
    loop2_integer <= loop1_integer;
  end

  // loop3: acc = c0 + rne(s1 * t, 16), M_e = rne(acc, 3) clamped to [2^23, 2^24 - 1]
  logic signed [42:0] s1_product;
  logic               s1_round;
  logic [26:0]        s1_term;
  logic signed [28:0] acc;
  logic               acc_round;
  logic [25:0]        acc_rounded;
  logic [23:0]        mantissa;

  assign s1_product = loop2_s1 * signed'({1'b0, loop2_t});
  assign s1_round = s1_product[15] & (s1_product[16] | (|s1_product[14:0]));
  assign s1_term = s1_product[42:16] + 27'(s1_round);
  assign acc = exp2_c0(loop2_segment) + signed'(s1_term);
  assign acc_round = acc[2] & (acc[3] | (|acc[1:0]));
  assign acc_rounded = acc[28:3] + 26'(acc_round);

  always_comb begin
    if (acc_rounded[25] || acc_rounded[24:23] == 2'd0) begin
      mantissa = 24'h80_0000;
    end else if (acc_rounded[24]) begin
      mantissa = 24'hFF_FFFF;
    end else begin
      mantissa = acc_rounded[23:0];
    end
  end

  always_ff @(posedge clk) begin
    loop3_integer <= loop2_integer;
    loop3_mantissa_e <= mantissa;
  end

endmodule
