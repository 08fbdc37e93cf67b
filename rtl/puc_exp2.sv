// exp(S) as 2^I * M_e, with M_e a 1.23 mantissa. The window sum of a pixel's next bin is
// taken to base 2 as soon as its rate is known (loop10 to loop13), and 2^f comes from the
// piecewise-quadratic table by two Horner steps of two stages each (loop14 to loop1), so
// that M_e waits in loop2 for M_hr. Every product is kept in carry-save form until the
// stage that rounds it.

module puc_exp2
  import puc_tables_pkg::*;
(
  input  logic        clk_loop8,
  input  logic        clk_loop12,
  input  logic        clk_loop0,
  input  logic [21:0] loop9_s,
  input  logic [15:0] joining_rate,
  input  logic        entry0_first,
  output logic [8:0]  loop2_integer,
  output logic [23:0] loop2_mantissa_e
);

  // log2(e) in units of 2^-20
  localparam logic [20:0] LOG2E = 21'd1512775;
  localparam int LOG2E_ONES = $countones(LOG2E);

  function automatic int one_position(input int index);
    int seen;
    seen = 0;
    for (int position = 0; position < 21; position++) begin
      if (LOG2E[position]) begin
        if (seen == index) begin
          return position;
        end
        seen++;
      end
    end
    return 0;
  endfunction

  // loop10: S' * log2(e) in carry-save form, S' = S - r(b-d)
  logic [LOG2E_ONES-1:0][42:0] window_rows;
  logic [42:0]                 window_sum;
  logic [42:0]                 window_carry;
  logic [42:0]                 loop10_product_sum;
  logic [42:0]                 loop10_product_carry;

  for (genvar row = 0; row < LOG2E_ONES; row++) begin : g_window_rows
    assign window_rows[row] = 43'(loop9_s) << one_position(row);
  end

  puc_csa_tree #(.ROWS(LOG2E_ONES), .WIDTH(43)) u_window_tree (
    .rows  (window_rows),
    .sum   (window_sum),
    .carry (window_carry)
  );

  always_ff @(posedge clk_loop8) begin
    loop10_product_sum <= window_sum;
    loop10_product_carry <= window_carry;
  end

  // loop11
  logic [42:0] loop11_product;

  always_ff @(posedge clk_loop8) begin
    loop11_product <= loop10_product_sum + loop10_product_carry;
  end

  // loop12: (S' + r(b)) * log2(e) in carry-save form
  logic [LOG2E_ONES:0][42:0] base2_rows;
  logic [42:0]               base2_sum;
  logic [42:0]               base2_carry;
  logic [42:0]               loop12_product_sum;
  logic [42:0]               loop12_product_carry;

  assign base2_rows[LOG2E_ONES] = loop11_product;

  for (genvar row = 0; row < LOG2E_ONES; row++) begin : g_rate_rows
    assign base2_rows[row] = 43'(joining_rate) << one_position(row);
  end

  puc_csa_tree #(.ROWS(LOG2E_ONES + 1), .WIDTH(43)) u_base2_tree (
    .rows  (base2_rows),
    .sum   (base2_sum),
    .carry (base2_carry)
  );

  always_ff @(posedge clk_loop12) begin
    loop12_product_sum <= base2_sum;
    loop12_product_carry <= base2_carry;
  end

  // loop13: T = rne(S * log2(e), 14)
  logic [28:0] base2;
  logic [8:0]  loop13_integer;
  logic [19:0] loop13_fraction;

  puc_round_add #(.SHIFT(14), .OUT(29)) u_base2_round (
    .sum    (loop12_product_sum),
    .carry  (loop12_product_carry),
    .addend (29'd0),
    .result (base2)
  );

  always_ff @(posedge clk_loop12) begin
    loop13_integer <= base2[28:20];
    loop13_fraction <= base2[19:0];
  end

  // loop14: c2 * t in carry-save form
  logic [3:0]        segment;
  logic [15:0]       offset;
  logic [41:0]       c2_extended;
  logic [15:0][41:0] c2_rows;
  logic [41:0]       c2_sum;
  logic [41:0]       c2_carry;
  logic [41:0]       loop14_c2_sum;
  logic [41:0]       loop14_c2_carry;
  logic [3:0]        loop14_segment;
  logic [15:0]       loop14_t;
  logic [8:0]        loop14_integer;

  assign segment = loop13_fraction[19:16];
  assign offset = loop13_fraction[15:0];
  assign c2_extended = 42'(exp2_c2(segment));

  for (genvar row = 0; row < 16; row++) begin : g_c2_rows
    assign c2_rows[row] = offset[row] ? c2_extended << row : '0;
  end

  puc_csa_tree #(.ROWS(16), .WIDTH(42)) u_c2_tree (
    .rows  (c2_rows),
    .sum   (c2_sum),
    .carry (c2_carry)
  );

  always_ff @(posedge clk_loop12) begin
    loop14_c2_sum <= c2_sum;
    loop14_c2_carry <= c2_carry;
    loop14_segment <= segment;
    loop14_t <= offset;
    loop14_integer <= loop13_integer;
  end

  // loop15: s1 = c1 + rne(c2 * t, 16)
  logic [25:0] s1;
  logic [25:0] loop15_s1;
  logic [3:0]  loop15_segment;
  logic [15:0] loop15_t;
  logic [8:0]  loop15_integer;

  puc_round_add #(.SHIFT(16), .OUT(26)) u_s1_round (
    .sum    (loop14_c2_sum),
    .carry  (loop14_c2_carry),
    .addend (26'(exp2_c1(loop14_segment))),
    .result (s1)
  );

  always_ff @(posedge clk_loop12) begin
    loop15_s1 <= s1;
    loop15_segment <= loop14_segment;
    loop15_t <= loop14_t;
    loop15_integer <= loop14_integer;
  end

  // loop0: s1 * t in carry-save form
  // A pixel's first bin has S = 0 and so T = 0. Forcing t, the segment and I to zero here
  // gives exactly the table's value at 0, whatever the ring held.
  logic [15:0]       first_t;
  logic [44:0]       s1_extended;
  logic [15:0][44:0] s1_rows;
  logic [44:0]       s1_sum;
  logic [44:0]       s1_carry;
  logic [44:0]       loop0_s1_sum;
  logic [44:0]       loop0_s1_carry;
  logic [3:0]        loop0_segment;
  logic [8:0]        loop0_integer;

  assign first_t = entry0_first ? 16'd0 : loop15_t;
  assign s1_extended = 45'(signed'(loop15_s1));

  for (genvar row = 0; row < 16; row++) begin : g_s1_rows
    assign s1_rows[row] = first_t[row] ? s1_extended << row : '0;
  end

  puc_csa_tree #(.ROWS(16), .WIDTH(45)) u_s1_tree (
    .rows  (s1_rows),
    .sum   (s1_sum),
    .carry (s1_carry)
  );

  always_ff @(posedge clk_loop0) begin
    loop0_s1_sum <= s1_sum;
    loop0_s1_carry <= s1_carry;
    loop0_segment <= entry0_first ? 4'd0 : loop15_segment;
    loop0_integer <= entry0_first ? 9'd0 : loop15_integer;
  end

  // loop1: acc = c0 + rne(s1 * t, 16)
  logic [28:0] acc;
  logic [28:0] loop1_acc;
  logic [8:0]  loop1_integer;

  puc_round_add #(.SHIFT(16), .OUT(29)) u_acc_round (
    .sum    (loop0_s1_sum),
    .carry  (loop0_s1_carry),
    .addend (29'(exp2_c0(loop0_segment))),
    .result (acc)
  );

  always_ff @(posedge clk_loop0) begin
    loop1_acc <= acc;
    loop1_integer <= loop0_integer;
  end

  // loop2: M_e = rne(acc, 3) clamped to [2^23, 2^24 - 1]
  logic        acc_round;
  logic [25:0] acc_rounded;
  logic [23:0] mantissa;

  assign acc_round = loop1_acc[2] & (loop1_acc[3] | (|loop1_acc[1:0]));
  assign acc_rounded = loop1_acc[28:3] + 26'(acc_round);

  always_comb begin
    if (acc_rounded[25] || acc_rounded[24:23] == 2'd0) begin
      mantissa = 24'h80_0000;
    end else if (acc_rounded[24]) begin
      mantissa = 24'hFF_FFFF;
    end else begin
      mantissa = acc_rounded[23:0];
    end
  end

  always_ff @(posedge clk_loop0) begin
    loop2_integer <= loop1_integer;
    loop2_mantissa_e <= mantissa;
  end

endmodule
