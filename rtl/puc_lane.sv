// One correction lane. Sixteen pixels take the lane in turn, one per cycle, and the window
// sum S of each pixel goes once round the ring loop0 to loop15 between two of its bins.
// h/N is formed beside the ring in entry1 to entry3 while exp(S) comes out of loop2, and the
// two meet in the multiply at loop3. The rate leaves loop11 and is written to the history at
// loop12, where it also moves the pixel's S on, so that exp(S) of the pixel's next bin can
// start at once. Every stage moves only at edges where advance_q is high.

module puc_lane (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        advance_in,
  input  logic        bus_valid,
  input  logic [15:0] bus_h,
  input  logic [23:0] bus_recip,
  input  logic [3:0]  bus_k,
  input  logic [6:0]  bus_d,
  input  logic [3:0]  bus_slot,
  input  logic [9:0]  bus_bin,
  output logic        loop11_valid,
  output logic [15:0] loop11_rate,
  output logic [3:0]  loop11_slot
);

  // ln(2) in units of 2^-20
  localparam logic [19:0] LN2 = 20'd726817;

  // reset and advance
  logic rst_q;
  logic advance_q;
  logic gate_enable;

  always_ff @(posedge clk) begin
    rst_q <= !rst_sync_n;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      advance_q <= 1'b0;
    end else begin
      advance_q <= advance_in;
    end
  end

  // Reset holds every gate open so that the valid flags clear even while the engine is stopped.
  assign gate_enable = advance_q | rst_q;

  // stage clocks
  logic clk_entry;
  logic clk_loop0;
  logic clk_loop4;
  logic clk_loop8;
  logic clk_loop12;
  logic clk_history;

  puc_clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_entry)
  );

  puc_clock_gate u_gate_loop0 (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_loop0)
  );

  puc_clock_gate u_gate_loop4 (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_loop4)
  );

  puc_clock_gate u_gate_loop8 (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_loop8)
  );

  puc_clock_gate u_gate_loop12 (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_loop12)
  );

  puc_clock_gate u_gate_history (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_history)
  );

  // Bookkeeping that travels with a bin: its slot, its own history position and the
  // position of the rate that leaves its window.
  typedef struct packed {
    logic [3:0] slot;
    logic [5:0] position;
    logic [5:0] read_position;
  } item_t;

  // valid and read-enable flags
  logic entry0_valid;
  logic entry1_valid;
  logic entry2_valid;
  logic entry3_valid;
  logic entry0_read_enable;
  logic entry1_read_enable;
  logic entry2_read_enable;

  always_ff @(posedge clk_entry) begin
    if (rst_q) begin
      entry0_valid <= 1'b0;
      entry1_valid <= 1'b0;
      entry2_valid <= 1'b0;
      entry3_valid <= 1'b0;
      entry0_read_enable <= 1'b0;
      entry1_read_enable <= 1'b0;
      entry2_read_enable <= 1'b0;
    end else begin
      entry0_valid <= bus_valid;
      entry1_valid <= entry0_valid;
      entry2_valid <= entry1_valid;
      entry3_valid <= entry2_valid;
      entry0_read_enable <= bus_valid && bus_bin >= 10'(bus_d);
      entry1_read_enable <= entry0_read_enable;
      entry2_read_enable <= entry1_read_enable;
    end
  end

  // entry0: bin from the lane bus
  logic        entry0_first;
  logic [15:0] entry0_h;
  logic [23:0] entry0_recip;
  logic [3:0]  entry0_k;
  item_t       entry0_item;

  always_ff @(posedge clk_entry) begin
    entry0_first <= bus_valid && bus_bin == 10'd0;
    entry0_h <= bus_h;
    entry0_recip <= bus_recip;
    entry0_k <= bus_k;
    entry0_item.slot <= bus_slot;
    entry0_item.position <= bus_bin[5:0];
    entry0_item.read_position <= bus_bin[5:0] - bus_d[5:0];
  end

  // entry1: h * R in carry-save form
  logic [15:0][39:0] scaled_rows;
  logic [39:0]       scaled_sum;
  logic [39:0]       scaled_carry;
  logic [39:0]       entry1_product_sum;
  logic [39:0]       entry1_product_carry;
  logic              entry1_zero;
  logic [3:0]        entry1_k;
  item_t             entry1_item;

  for (genvar row = 0; row < 16; row++) begin : g_scaled_rows
    assign scaled_rows[row] = entry0_h[row] ? 40'(entry0_recip) << row : '0;
  end

  puc_csa_tree #(.ROWS(16), .WIDTH(40)) u_scaled_tree (
    .rows  (scaled_rows),
    .sum   (scaled_sum),
    .carry (scaled_carry)
  );

  always_ff @(posedge clk_entry) begin
    entry1_product_sum <= scaled_sum;
    entry1_product_carry <= scaled_carry;
    entry1_zero <= entry0_h == 16'd0;
    entry1_k <= entry0_k;
    entry1_item <= entry0_item;
  end

  // entry2: P = h * R and the position of its leading one
  function automatic logic [5:0] leading_one(input logic [39:0] value);
    logic [2:0] group;
    logic [7:0] bits;
    logic [2:0] position;
    group = 3'd0;
    for (int index = 0; index < 5; index++) begin
      if (|value[8 * index +: 8]) begin
        group = 3'(index);
      end
    end
    bits = value[8 * group +: 8];
    position = 3'd0;
    for (int index = 0; index < 8; index++) begin
      if (bits[index]) begin
        position = 3'(index);
      end
    end
    return {group, position};
  endfunction

  logic [39:0] product;
  logic [39:0] entry2_product;
  logic [5:0]  entry2_lead;
  logic        entry2_zero;
  logic [3:0]  entry2_k;
  item_t       entry2_item;

  assign product = entry1_product_sum + entry1_product_carry;

  always_ff @(posedge clk_entry) begin
    entry2_product <= product;
    entry2_lead <= leading_one(product);
    entry2_zero <= entry1_zero;
    entry2_k <= entry1_k;
    entry2_item <= entry1_item;
  end

  // entry3: M_hr = rne of the normalized product, E_hr
  logic [39:0] product_normalized;
  logic [24:0] product_top;
  logic        product_sticky;
  logic        product_round;
  logic [24:0] product_rounded;
  logic [6:0]  product_exponent;
  logic [23:0] entry3_mantissa;
  logic [6:0]  entry3_exponent;
  logic        entry3_zero;
  item_t       entry3_item;

  assign product_normalized = entry2_product << (6'd39 - entry2_lead);
  assign product_top = product_normalized[39:15];
  assign product_sticky = |product_normalized[14:0];
  assign product_round = product_top[0] & (product_top[1] | product_sticky);
  assign product_rounded = {1'b0, product_top[24:1]} + 25'(product_round);

  // P = 0 only for R = 0, which the model treats as a leading one at position -1.
  assign product_exponent = (entry2_product == 40'd0 ? 7'h7F : {1'b0, entry2_lead}) - 7'd24 - {3'd0, entry2_k};

  // A carry out of the rounding gives 2^24, which is folded back to 2^23 with E_hr + 1.
  always_ff @(posedge clk_entry) begin
    entry3_mantissa <= {product_rounded[24] | product_rounded[23], product_rounded[22:0]};
    entry3_exponent <= product_exponent + 7'(product_rounded[24]);
    entry3_zero <= entry2_zero;
    entry3_item <= entry2_item;
  end

  // ring
  logic [21:0] loop0_s;
  logic [21:0] loop1_s;
  logic [21:0] loop2_s;
  logic [21:0] loop3_s;
  logic [21:0] loop4_s;
  logic [21:0] loop5_s;
  logic [21:0] loop6_s;
  logic [21:0] loop7_s;
  logic [21:0] loop8_s;
  logic [21:0] loop9_s;
  logic [21:0] loop10_s;
  logic [21:0] loop11_s;
  logic [21:0] loop12_s;
  logic [21:0] loop13_s;
  logic [21:0] loop14_s;
  logic [21:0] loop15_s;
  logic [15:0] leaving_rate;
  logic [15:0] loop11_joining_rate;

  // A pixel's first bin starts from an empty window, whatever the ring holds.
  always_ff @(posedge clk_loop0) begin
    loop0_s <= entry0_first ? 22'd0 : loop15_s;
    loop1_s <= loop0_s;
    loop2_s <= loop1_s;
    loop3_s <= loop2_s - 22'(leaving_rate);
  end

  always_ff @(posedge clk_loop4) begin
    loop4_s <= loop3_s;
    loop5_s <= loop4_s;
    loop6_s <= loop5_s;
    loop7_s <= loop6_s;
  end

  always_ff @(posedge clk_loop8) begin
    loop8_s <= loop7_s;
    loop9_s <= loop8_s;
    loop10_s <= loop9_s;
    loop11_s <= loop10_s;
  end

  always_ff @(posedge clk_loop12) begin
    loop12_s <= loop11_s + 22'(loop11_joining_rate);
    loop13_s <= loop12_s;
    loop14_s <= loop13_s;
    loop15_s <= loop14_s;
  end

  // loop10 to loop2: exp(S) of the pixel's next bin
  logic [8:0]  loop2_integer;
  logic [23:0] loop2_mantissa_e;

  puc_exp2 u_exp2 (
    .clk_loop8        (clk_loop8),
    .clk_loop12       (clk_loop12),
    .clk_loop0        (clk_loop0),
    .loop9_s          (loop9_s),
    .joining_rate     (loop11_joining_rate),
    .entry0_first     (entry0_first),
    .loop2_integer    (loop2_integer),
    .loop2_mantissa_e (loop2_mantissa_e)
  );

  // valid flags from the join on
  logic loop3_valid;
  logic loop4_valid;
  logic loop5_valid;
  logic loop6_valid;
  logic loop7_valid;
  logic loop8_valid;
  logic loop9_valid;
  logic loop10_valid;

  always_ff @(posedge clk_loop0) begin
    if (rst_q) begin
      loop3_valid <= 1'b0;
    end else begin
      loop3_valid <= entry3_valid;
    end
  end

  always_ff @(posedge clk_loop4) begin
    if (rst_q) begin
      loop4_valid <= 1'b0;
      loop5_valid <= 1'b0;
      loop6_valid <= 1'b0;
      loop7_valid <= 1'b0;
    end else begin
      loop4_valid <= loop3_valid;
      loop5_valid <= loop4_valid;
      loop6_valid <= loop5_valid;
      loop7_valid <= loop6_valid;
    end
  end

  always_ff @(posedge clk_loop8) begin
    if (rst_q) begin
      loop8_valid <= 1'b0;
      loop9_valid <= 1'b0;
      loop10_valid <= 1'b0;
      loop11_valid <= 1'b0;
    end else begin
      loop8_valid <= loop7_valid;
      loop9_valid <= loop8_valid;
      loop10_valid <= loop9_valid;
      loop11_valid <= loop10_valid;
    end
  end

  // loop3: M_hr * M_e in carry-save form, E = E_hr + I
  logic [23:0][47:0]  joint_rows;
  logic [47:0]        joint_sum;
  logic [47:0]        joint_carry;
  logic signed [10:0] exponent;
  logic [10:0]        exponent_complement;
  logic [47:0]        loop3_product_sum;
  logic [47:0]        loop3_product_carry;
  logic [4:0]         loop3_align;
  logic               loop3_saturate;
  logic               loop3_zero;
  item_t              loop3_item;

  for (genvar row = 0; row < 24; row++) begin : g_joint_rows
    assign joint_rows[row] = loop2_mantissa_e[row] ? 48'(entry3_mantissa) << row : '0;
  end

  puc_csa_tree #(.ROWS(24), .WIDTH(48)) u_joint_tree (
    .rows  (joint_rows),
    .sum   (joint_sum),
    .carry (joint_carry)
  );

  // For E < 0 the shift is 22 - E = 23 + ~E, and shifts past 49 give the same x = 0.
  assign exponent = signed'(entry3_exponent) + signed'({2'd0, loop2_integer});
  assign exponent_complement = ~exponent;

  always_ff @(posedge clk_loop0) begin
    loop3_product_sum <= joint_sum;
    loop3_product_carry <= joint_carry;
    loop3_align <= exponent_complement > 11'd26 ? 5'd26 : exponent_complement[4:0];
    loop3_saturate <= !exponent[10];
    loop3_zero <= entry3_zero;
    loop3_item <= entry3_item;
  end

  // loop4: Pm, and x = rne(Pm, 23 + align) as a truncated value, guard and sticky bit
  logic [47:0] joint_product;
  logic [5:0]  guard_position;
  logic [48:0] joint_shifted;
  logic [47:0] sticky_mask;
  logic [24:0] loop4_x;
  logic        loop4_guard;
  logic        loop4_sticky;
  logic        loop4_saturate;
  logic        loop4_zero;
  item_t       loop4_item;

  assign joint_product = loop3_product_sum + loop3_product_carry;
  assign guard_position = 6'd22 + 6'(loop3_align);
  assign joint_shifted = {1'b0, joint_product} >> guard_position;

  for (genvar bit_index = 0; bit_index < 48; bit_index++) begin : g_sticky_mask
    assign sticky_mask[bit_index] = 6'(bit_index) < guard_position;
  end

  always_ff @(posedge clk_loop4) begin
    loop4_x <= joint_shifted[25:1];
    loop4_guard <= joint_shifted[0];
    loop4_sticky <= |(joint_product & sticky_mask);
    loop4_saturate <= loop3_saturate;
    loop4_zero <= loop3_zero;
    loop4_item <= loop3_item;
  end

  // loop5: u = 2^24 - x, kz and m
  // The round-up of x and the negation share one increment: u = ~x + 1 - round_up.
  logic        x_round;
  logic        x_large;
  logic        x_none;
  logic [23:0] complement;
  logic [2:0]  complement_kz;
  logic [22:0] complement_fraction;
  logic [22:0] loop5_fraction;
  logic [2:0]  loop5_kz;
  logic        loop5_zero;
  logic        loop5_saturate;
  item_t       loop5_item;

  assign x_round = loop4_guard & (loop4_x[0] | loop4_sticky);
  assign x_large = loop4_x[24] | (&loop4_x[23:0] & x_round);
  assign x_none = loop4_x == 25'd0 && !x_round;
  assign complement = ~loop4_x[23:0] + 24'(!x_round);

  // Only kz of 1 to 6 reach the logarithm, so the shift is at most 5.
  always_comb begin
    if (complement[23]) begin
      complement_kz = 3'd1;
    end else if (complement[22]) begin
      complement_kz = 3'd2;
    end else if (complement[21]) begin
      complement_kz = 3'd3;
    end else if (complement[20]) begin
      complement_kz = 3'd4;
    end else if (complement[19]) begin
      complement_kz = 3'd5;
    end else if (complement[18]) begin
      complement_kz = 3'd6;
    end else begin
      complement_kz = 3'd7;
    end
  end

  assign complement_fraction = complement[22:0] << (complement_kz - 3'd1);

  always_ff @(posedge clk_loop4) begin
    loop5_fraction <= complement_fraction;
    loop5_kz <= complement_kz;
    loop5_zero <= loop4_zero | (!loop4_saturate & x_none);
    loop5_saturate <= loop4_saturate | x_large | (!x_none & complement_kz == 3'd7);
    loop5_item <= loop4_item;
  end

  // loop6 to loop9: the logarithm up to acc
  logic [28:0] loop9_acc;

  puc_log2 u_log2 (
    .clk_loop4      (clk_loop4),
    .clk_loop8      (clk_loop8),
    .loop5_fraction (loop5_fraction),
    .loop9_acc      (loop9_acc)
  );

  logic [2:0] loop6_kz;
  logic       loop6_zero;
  logic       loop6_saturate;
  item_t      loop6_item;
  logic [2:0] loop7_kz;
  logic       loop7_zero;
  logic       loop7_saturate;
  item_t      loop7_item;
  logic [2:0] loop8_kz;
  logic       loop8_zero;
  logic       loop8_saturate;
  item_t      loop8_item;
  logic [2:0] loop9_kz;
  logic       loop9_zero;
  logic       loop9_saturate;
  item_t      loop9_item;

  always_ff @(posedge clk_loop4) begin
    loop6_kz <= loop5_kz;
    loop6_zero <= loop5_zero;
    loop6_saturate <= loop5_saturate;
    loop6_item <= loop5_item;
    loop7_kz <= loop6_kz;
    loop7_zero <= loop6_zero;
    loop7_saturate <= loop6_saturate;
    loop7_item <= loop6_item;
  end

  always_ff @(posedge clk_loop8) begin
    loop8_kz <= loop7_kz;
    loop8_zero <= loop7_zero;
    loop8_saturate <= loop7_saturate;
    loop8_item <= loop7_item;
    loop9_kz <= loop8_kz;
    loop9_zero <= loop8_zero;
    loop9_saturate <= loop8_saturate;
    loop9_item <= loop8_item;
  end

  // loop10: Z * ln(2) in carry-save form, Z = kz * 2^25 - L, L = rne(acc, 1) clamped to [0, 2^25 - 1]
  // We never form L. With acc in range, Z = {kz - 1, ~acc[25:1]} + 1 - (acc[0] & acc[1]),
  // and the two clamps only change the low field and the +1, so the +1 becomes one more
  // row of ln(2). A negative acc includes acc = -1, whose L is 0 without the clamp.
  localparam int LN2_ONES = $countones(LN2);

  function automatic int ln2_position(input int index);
    int seen;
    seen = 0;
    for (int position = 0; position < 20; position++) begin
      if (LN2[position]) begin
        if (seen == index) begin
          return position;
        end
        seen++;
      end
    end
    return 0;
  endfunction

  logic                  log_round;
  logic                  log_high;
  logic [24:0]           log_field;
  logic                  log_increment;
  logic [27:0]           log_base;
  logic [LN2_ONES:0][48:0] rate_rows;
  logic [48:0]           rate_sum;
  logic [48:0]           rate_carry;
  logic [48:0]           loop10_rate_sum;
  logic [48:0]           loop10_rate_carry;
  logic                  loop10_zero;
  logic                  loop10_saturate;
  logic [3:0]            loop10_slot;
  logic [5:0]            loop10_position;

  assign log_round = loop9_acc[0] & loop9_acc[1];
  assign log_high = !loop9_acc[28] && (|loop9_acc[27:26] || (&loop9_acc[25:1] && log_round));

  always_comb begin
    if (loop9_acc[28]) begin
      log_field = '1;
    end else if (log_high) begin
      log_field = '0;
    end else begin
      log_field = ~loop9_acc[25:1];
    end
  end

  assign log_increment = loop9_acc[28] | log_high | !log_round;
  assign log_base = {loop9_kz - 3'd1, log_field};

  for (genvar row = 0; row < LN2_ONES; row++) begin : g_rate_rows
    assign rate_rows[row] = 49'(log_base) << ln2_position(row);
  end

  assign rate_rows[LN2_ONES] = log_increment ? 49'(LN2) : '0;

  puc_csa_tree #(.ROWS(LN2_ONES + 1), .WIDTH(49)) u_rate_tree (
    .rows  (rate_rows),
    .sum   (rate_sum),
    .carry (rate_carry)
  );

  always_ff @(posedge clk_loop8) begin
    loop10_rate_sum <= rate_sum;
    loop10_rate_carry <= rate_carry;
    loop10_zero <= loop9_zero;
    loop10_saturate <= loop9_saturate;
    loop10_slot <= loop9_item.slot;
    loop10_position <= loop9_item.position;
  end

  // loop11: r = min(0xFFFF, rne(Z * ln(2), 31))
  logic [17:0] rate_rounded;
  logic [15:0] rate;
  logic [5:0]  loop11_position;

  puc_round_add #(.SHIFT(31), .OUT(18)) u_rate_round (
    .sum    (loop10_rate_sum),
    .carry  (loop10_rate_carry),
    .addend (18'd0),
    .result (rate_rounded)
  );

  always_comb begin
    if (loop10_zero) begin
      rate = 16'd0;
    end else if (loop10_saturate || |rate_rounded[17:16]) begin
      rate = 16'hFFFF;
    end else begin
      rate = rate_rounded[15:0];
    end
  end

  // The ring takes its own copy of the rate, zero for a null so that S stays put. It also
  // keeps the fan-out of loop11_rate, which drives the history and the output port, low.
  always_ff @(posedge clk_loop8) begin
    loop11_rate <= rate;
    loop11_joining_rate <= loop10_valid ? rate : 16'd0;
    loop11_slot <= loop10_slot;
    loop11_position <= loop10_position;
  end

  // window history
  puc_history u_history (
    .clk                  (clk),
    .gated_clk            (clk_history),
    .rst_q                (rst_q),
    .advance              (advance_q),
    .entry2_read_enable   (entry2_read_enable),
    .entry2_slot          (entry2_item.slot),
    .entry2_read_position (entry2_item.read_position),
    .loop11_valid         (loop11_valid),
    .loop11_slot          (loop11_slot),
    .loop11_position      (loop11_position),
    .loop11_rate          (loop11_rate),
    .leaving_rate         (leaving_rate)
  );

endmodule
