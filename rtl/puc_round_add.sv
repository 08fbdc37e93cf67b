// addend + rne(sum + carry, SHIFT) from a carry-save pair, with one carry-propagate adder
//
// Only the SHIFT dropped bits are added out in full, for their carry, guard and sticky
// bits. The high halves and the addend meet in one row of 3:2 compressors, and the low
// carry and the round-up bit enter the final adder as its two carry-ins.

module puc_round_add #(
  parameter int SHIFT = 16,
  parameter int OUT   = 26
) (
  input  logic [SHIFT+OUT-1:0] sum,
  input  logic [SHIFT+OUT-1:0] carry,
  input  logic [OUT-1:0]       addend,
  output logic [OUT-1:0]       result
);

  // dropped bits
  logic [SHIFT:0] low;
  logic           low_carry;
  logic           guard;
  logic           sticky;

  assign low = {1'b0, sum[SHIFT-1:0]} + {1'b0, carry[SHIFT-1:0]};
  assign low_carry = low[SHIFT];
  assign guard = low[SHIFT-1];

  if (SHIFT > 1) begin : g_sticky
    assign sticky = |low[SHIFT-2:0];
  end else begin : g_no_sticky
    assign sticky = 1'b0;
  end

  // high halves and addend
  logic [OUT-1:0] high_sum;
  logic [OUT-1:0] high_carry;
  logic [OUT-1:0] high_a;
  logic [OUT-1:0] high_b;

  assign high_a = sum[SHIFT+OUT-1:SHIFT];
  assign high_b = carry[SHIFT+OUT-1:SHIFT];
  assign high_sum = high_a ^ high_b ^ addend;
  assign high_carry = (high_a & high_b) | (high_a & addend) | (high_b & addend);

  // Ties go to even, and the parity is that of the rounded term alone, not of the result.
  logic lsb;
  logic round_up;

  assign lsb = high_a[0] ^ high_b[0] ^ low_carry;
  assign round_up = guard & (lsb | sticky);

  assign result = high_sum + {high_carry[OUT-2:0], low_carry} + OUT'(round_up);

endmodule
