// log2 of a 1.23 mantissa by the piecewise-quadratic table, two stages for each Horner step
// (loop6 to loop9). The result leaves as acc, before its last rounding to L, because the
// rate stage folds that rounding into its own multiply.

module puc_log2
  import puc_tables_pkg::*;
(
  input  logic        clk_loop4,
  input  logic        clk_loop8,
  input  logic [22:0] loop5_fraction,
  output logic [28:0] loop9_acc
);

  // loop6: c2 * t in carry-save form
  // The three lowest fraction bits are dropped without rounding.
  logic [3:0]        segment;
  logic [15:0]       offset;
  logic [41:0]       c2_extended;
  logic [15:0][41:0] c2_rows;
  logic [41:0]       c2_sum;
  logic [41:0]       c2_carry;
  logic [41:0]       loop6_c2_sum;
  logic [41:0]       loop6_c2_carry;
  logic [3:0]        loop6_segment;
  logic [15:0]       loop6_t;

  assign segment = loop5_fraction[22:19];
  assign offset = loop5_fraction[18:3];
  assign c2_extended = 42'(log2_c2(segment));

  for (genvar row = 0; row < 16; row++) begin : g_c2_rows
    assign c2_rows[row] = offset[row] ? c2_extended << row : '0;
  end

  puc_csa_tree #(.ROWS(16), .WIDTH(42)) u_c2_tree (
    .rows  (c2_rows),
    .sum   (c2_sum),
    .carry (c2_carry)
  );

  always_ff @(posedge clk_loop4) begin
    loop6_c2_sum <= c2_sum;
    loop6_c2_carry <= c2_carry;
    loop6_segment <= segment;
    loop6_t <= offset;
  end

  // loop7: s1 = c1 + rne(c2 * t, 16)
  logic [25:0] s1;
  logic [25:0] loop7_s1;
  logic [3:0]  loop7_segment;
  logic [15:0] loop7_t;

  puc_round_add #(.SHIFT(16), .OUT(26)) u_s1_round (
    .sum    (loop6_c2_sum),
    .carry  (loop6_c2_carry),
    .addend (26'(log2_c1(loop6_segment))),
    .result (s1)
  );

  always_ff @(posedge clk_loop4) begin
    loop7_s1 <= s1;
    loop7_segment <= loop6_segment;
    loop7_t <= loop6_t;
  end

  // loop8: s1 * t in carry-save form
  logic [44:0]       s1_extended;
  logic [15:0][44:0] s1_rows;
  logic [44:0]       s1_sum;
  logic [44:0]       s1_carry;
  logic [44:0]       loop8_s1_sum;
  logic [44:0]       loop8_s1_carry;
  logic [3:0]        loop8_segment;

  assign s1_extended = 45'(signed'(loop7_s1));

  for (genvar row = 0; row < 16; row++) begin : g_s1_rows
    assign s1_rows[row] = loop7_t[row] ? s1_extended << row : '0;
  end

  puc_csa_tree #(.ROWS(16), .WIDTH(45)) u_s1_tree (
    .rows  (s1_rows),
    .sum   (s1_sum),
    .carry (s1_carry)
  );

  always_ff @(posedge clk_loop8) begin
    loop8_s1_sum <= s1_sum;
    loop8_s1_carry <= s1_carry;
    loop8_segment <= loop7_segment;
  end

  // loop9: acc = c0 + rne(s1 * t, 16)
  logic [28:0] acc;

  puc_round_add #(.SHIFT(16), .OUT(29)) u_acc_round (
    .sum    (loop8_s1_sum),
    .carry  (loop8_s1_carry),
    .addend (29'(log2_c0(loop8_segment))),
    .result (acc)
  );

  always_ff @(posedge clk_loop8) begin
    loop9_acc <= acc;
  end

endmodule
