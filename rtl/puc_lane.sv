// One correction lane. Sixteen pixels take the lane in turn, one per cycle, and the window
// sum S of each pixel goes once round the ring loop0 to loop15 between two of its bins.
// While a bin's S becomes exp(S) in loop0 to loop3, its h/N is formed beside the ring in
// entry1 to entry4. The rate leaves loop11, is written to the history at loop12 and moves
// the pixel's S on at loop13. Every stage moves only at edges where advance_q is high.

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
  output logic        loop11_half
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
  logic entry4_valid;
  logic entry0_read_enable;
  logic entry1_read_enable;
  logic entry2_read_enable;
  logic entry3_read_enable;
  logic entry4_read_enable;

  always_ff @(posedge clk_entry) begin
    if (rst_q) begin
      entry0_valid <= 1'b0;
      entry1_valid <= 1'b0;
      entry2_valid <= 1'b0;
      entry3_valid <= 1'b0;
      entry4_valid <= 1'b0;
      entry0_read_enable <= 1'b0;
      entry1_read_enable <= 1'b0;
      entry2_read_enable <= 1'b0;
      entry3_read_enable <= 1'b0;
      entry4_read_enable <= 1'b0;
    end else begin
      entry0_valid <= bus_valid;
      entry1_valid <= entry0_valid;
      entry2_valid <= entry1_valid;
      entry3_valid <= entry2_valid;
      entry4_valid <= entry3_valid;
      entry0_read_enable <= bus_valid && bus_bin >= 10'(bus_d);
      entry1_read_enable <= entry0_read_enable;
      entry2_read_enable <= entry1_read_enable;
      entry3_read_enable <= entry2_read_enable;
      entry4_read_enable <= entry3_read_enable;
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

  // entry1: h * R as two 16 x 12 partial products
  logic [27:0] entry1_product_low;
  logic [27:0] entry1_product_high;
  logic        entry1_zero;
  logic [3:0]  entry1_k;
  item_t       entry1_item;

  always_ff @(posedge clk_entry) begin
    entry1_product_low <= entry0_h * entry0_recip[11:0];
    entry1_product_high <= entry0_h * entry0_recip[23:12];
    entry1_zero <= entry0_h == 16'd0;
    entry1_k <= entry0_k;
    entry1_item <= entry0_item;
  end

  // entry2: P = h * R
  logic [39:0] entry2_product;
  logic        entry2_zero;
  logic [3:0]  entry2_k;
  item_t       entry2_item;

  always_ff @(posedge clk_entry) begin
    entry2_product <= entry1_product_low + {entry1_product_high, 12'd0};
    entry2_zero <= entry1_zero;
    entry2_k <= entry1_k;
    entry2_item <= entry1_item;
  end

  // entry3: normalize P
  logic [5:0]  product_lead;
  logic [39:0] product_normalized;
  logic [6:0]  product_exponent;

  always_comb begin
    product_lead = 6'd0;
    for (int i = 0; i < 40; i++) begin
      if (entry2_product[i]) begin
        product_lead = 6'(i);
      end
    end
  end

  // P = 0 only for R = 0, which the model treats as a leading one at position -1.
  assign product_normalized = entry2_product << (6'd39 - product_lead);
  assign product_exponent = (entry2_product == 40'd0 ? 7'h7F : {1'b0, product_lead}) - 7'd24 - {3'd0, entry2_k};

  logic [24:0] entry3_mantissa;
  logic        entry3_sticky;
  logic [6:0]  entry3_exponent;
  logic        entry3_zero;
  item_t       entry3_item;

  always_ff @(posedge clk_entry) begin
    entry3_mantissa <= product_normalized[39:15];
    entry3_sticky <= |product_normalized[14:0];
    entry3_exponent <= product_exponent;
    entry3_zero <= entry2_zero;
    entry3_item <= entry2_item;
  end

  // entry4: M_hr = rne of the normalized product, E_hr
  logic        product_round;
  logic [24:0] product_rounded;
  logic [23:0] entry4_mantissa;
  logic [6:0]  entry4_exponent;
  logic        entry4_zero;
  item_t       entry4_item;

  assign product_round = entry3_mantissa[0] & (entry3_mantissa[1] | entry3_sticky);
  assign product_rounded = {1'b0, entry3_mantissa[24:1]} + 25'(product_round);

  // A carry out of the rounding gives 2^24, which is folded back to 2^23 with E_hr + 1.
  always_ff @(posedge clk_entry) begin
    entry4_mantissa <= {product_rounded[24] | product_rounded[23], product_rounded[22:0]};
    entry4_exponent <= entry3_exponent + 7'(product_rounded[24]);
    entry4_zero <= entry3_zero;
    entry4_item <= entry3_item;
  end

  // ring
  logic [21:0] entering_s;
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

  // A pixel's first bin starts from an empty window, whatever the ring holds.
  assign entering_s = entry0_first ? 22'd0 : loop15_s;

  always_ff @(posedge clk_loop0) begin
    loop0_s <= entering_s;
    loop1_s <= loop0_s;
    loop2_s <= loop1_s;
    loop3_s <= loop2_s;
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

  // loop0 to loop3: exp(S)
  logic [8:0]  loop3_integer;
  logic [23:0] loop3_mantissa_e;

  puc_exp2 u_exp2 (
    .clk              (clk_loop0),
    .entering_s       (entering_s),
    .loop3_integer    (loop3_integer),
    .loop3_mantissa_e (loop3_mantissa_e)
  );

  // valid and read-enable flags from the join on
  logic loop4_valid;
  logic loop5_valid;
  logic loop6_valid;
  logic loop7_valid;
  logic loop8_valid;
  logic loop9_valid;
  logic loop10_valid;
  logic loop4_read_enable;
  logic loop5_read_enable;
  logic loop6_read_enable;
  logic loop7_read_enable;
  logic loop8_read_enable;
  logic loop9_read_enable;

  always_ff @(posedge clk_loop4) begin
    if (rst_q) begin
      loop4_valid <= 1'b0;
      loop5_valid <= 1'b0;
      loop6_valid <= 1'b0;
      loop7_valid <= 1'b0;
      loop4_read_enable <= 1'b0;
      loop5_read_enable <= 1'b0;
      loop6_read_enable <= 1'b0;
      loop7_read_enable <= 1'b0;
    end else begin
      loop4_valid <= entry4_valid;
      loop5_valid <= loop4_valid;
      loop6_valid <= loop5_valid;
      loop7_valid <= loop6_valid;
      loop4_read_enable <= entry4_read_enable;
      loop5_read_enable <= loop4_read_enable;
      loop6_read_enable <= loop5_read_enable;
      loop7_read_enable <= loop6_read_enable;
    end
  end

  always_ff @(posedge clk_loop8) begin
    if (rst_q) begin
      loop8_valid <= 1'b0;
      loop9_valid <= 1'b0;
      loop10_valid <= 1'b0;
      loop11_valid <= 1'b0;
      loop8_read_enable <= 1'b0;
      loop9_read_enable <= 1'b0;
    end else begin
      loop8_valid <= loop7_valid;
      loop9_valid <= loop8_valid;
      loop10_valid <= loop9_valid;
      loop11_valid <= loop10_valid;
      loop8_read_enable <= loop7_read_enable;
      loop9_read_enable <= loop8_read_enable;
    end
  end

  // loop4: M_hr * M_e as two 24 x 12 partial products, E = E_hr + I
  logic [35:0]        loop4_product_low;
  logic [35:0]        loop4_product_high;
  logic signed [10:0] loop4_exponent;
  logic               loop4_zero;
  item_t              loop4_item;

  always_ff @(posedge clk_loop4) begin
    loop4_product_low <= entry4_mantissa * loop3_mantissa_e[11:0];
    loop4_product_high <= entry4_mantissa * loop3_mantissa_e[23:12];
    loop4_exponent <= signed'(entry4_exponent) + signed'({2'd0, loop3_integer});
    loop4_zero <= entry4_zero;
    loop4_item <= entry4_item;
  end

  // loop5: Pm, clamp for E >= 0, alignment below 23 bits of shift
  logic [10:0] exponent_complement;
  logic [47:0] loop5_product;
  logic [4:0]  loop5_align;
  logic        loop5_zero;
  logic        loop5_saturate;
  item_t       loop5_item;

  // For E < 0 the shift is 22 - E = 23 + ~E, and shifts past 49 give the same x = 0.
  assign exponent_complement = ~loop4_exponent;

  always_ff @(posedge clk_loop4) begin
    loop5_product <= loop4_product_low + {loop4_product_high, 12'd0};
    loop5_align <= exponent_complement > 11'd26 ? 5'd26 : exponent_complement[4:0];
    loop5_zero <= loop4_zero;
    loop5_saturate <= !loop4_exponent[10];
    loop5_item <= loop4_item;
  end

  // loop6: x = rne(Pm, 23 + align)
  logic [73:0] product_aligned;
  logic        product_aligned_round;
  logic [25:0] loop6_x;
  logic        loop6_zero;
  logic        loop6_saturate;
  item_t       loop6_item;

  assign product_aligned = {loop5_product, 26'd0} >> loop5_align;
  assign product_aligned_round = product_aligned[48] & (product_aligned[49] | (|product_aligned[47:0]));

  always_ff @(posedge clk_loop4) begin
    loop6_x <= {1'b0, product_aligned[73:49]} + 26'(product_aligned_round);
    loop6_zero <= loop5_zero;
    loop6_saturate <= loop5_saturate;
    loop6_item <= loop5_item;
  end

  // loop7: u = 2^24 - x, kz and m
  logic        x_large;
  logic        x_none;
  logic [23:0] complement;
  logic [2:0]  complement_kz;
  logic [22:0] complement_fraction;
  logic [22:0] loop7_fraction;
  logic [2:0]  loop7_kz;
  logic        loop7_zero;
  logic        loop7_saturate;
  item_t       loop7_item;

  assign x_large = |loop6_x[25:24];
  assign x_none = loop6_x == 26'd0;
  assign complement = 24'd0 - loop6_x[23:0];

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
    loop7_fraction <= complement_fraction;
    loop7_kz <= complement_kz;
    loop7_zero <= loop6_zero | (!loop6_saturate & x_none);
    loop7_saturate <= loop6_saturate | x_large | (!x_none & complement_kz == 3'd7);
    loop7_item <= loop6_item;
  end

  // loop8, loop9: L = log2(m)
  logic [24:0] loop9_log;

  puc_log2 u_log2 (
    .clk            (clk_loop8),
    .loop7_fraction (loop7_fraction),
    .loop9_log      (loop9_log)
  );

  logic [2:0] loop8_kz;
  logic       loop8_zero;
  logic       loop8_saturate;
  item_t      loop8_item;
  logic [2:0] loop9_kz;
  logic       loop9_zero;
  logic       loop9_saturate;
  item_t      loop9_item;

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

  // loop10: Z = kz * 2^25 - L, Z * ln(2) as two partial products
  logic [27:0] log_negated;
  logic [33:0] loop10_product_low;
  logic [33:0] loop10_product_high;
  logic        loop10_zero;
  logic        loop10_saturate;
  logic [3:0]  loop10_slot;
  logic [5:0]  loop10_position;

  assign log_negated = {loop9_kz, 25'd0} - {3'd0, loop9_log};

  always_ff @(posedge clk_loop8) begin
    loop10_product_low <= log_negated[13:0] * LN2;
    loop10_product_high <= log_negated[27:14] * LN2;
    loop10_zero <= loop9_zero;
    loop10_saturate <= loop9_saturate;
    loop10_slot <= loop9_item.slot;
    loop10_position <= loop9_item.position;
  end

  // loop11: r = min(0xFFFF, rne(Z * ln(2), 31))
  logic [47:0] rate_product;
  logic        rate_round;
  logic [17:0] rate_rounded;
  logic [15:0] rate;
  logic [3:0]  loop11_slot;
  logic [5:0]  loop11_position;

  assign rate_product = loop10_product_low + {loop10_product_high, 14'd0};
  assign rate_round = rate_product[30] & (rate_product[31] | (|rate_product[29:0]));
  assign rate_rounded = {1'b0, rate_product[47:31]} + 18'(rate_round);

  always_comb begin
    if (loop10_zero) begin
      rate = 16'd0;
    end else if (loop10_saturate || |rate_rounded[17:16]) begin
      rate = 16'hFFFF;
    end else begin
      rate = rate_rounded[15:0];
    end
  end

  always_ff @(posedge clk_loop8) begin
    loop11_rate <= rate;
    loop11_slot <= loop10_slot;
    loop11_position <= loop10_position;
  end

  assign loop11_half = loop11_slot[0];

  // window history
  logic [15:0] leaving_rate;

  puc_history u_history (
    .clk                 (clk),
    .gated_clk           (clk_history),
    .rst_q               (rst_q),
    .advance             (advance_q),
    .loop9_read_enable   (loop9_read_enable),
    .loop9_slot          (loop9_item.slot),
    .loop9_read_position (loop9_item.read_position),
    .loop11_valid        (loop11_valid),
    .loop11_slot         (loop11_slot),
    .loop11_position     (loop11_position),
    .loop11_rate         (loop11_rate),
    .leaving_rate        (leaving_rate)
  );

  // loop12, loop13: S moves on by r(b) - r(b-d); nulls leave it alone
  logic [15:0] loop12_rate;

  always_ff @(posedge clk_loop12) begin
    loop12_s <= loop11_s - 22'(leaving_rate);
    loop12_rate <= loop11_valid ? loop11_rate : 16'd0;
    loop13_s <= loop12_s + 22'(loop12_rate);
    loop14_s <= loop13_s;
    loop15_s <= loop14_s;
  end

endmodule
