// Lane stub of the token proof against the lane RTL: valid flag and slot at loop11

module lane_stub_tb;

  localparam int CYCLES = 2000000;

  logic        clk = 1'b0;
  logic        rst_sync_n = 1'b0;
  logic        advance = 1'b0;
  logic        bus_valid = 1'b0;
  logic [15:0] bus_h = '0;
  logic [23:0] bus_recip = 24'hFF_FFFF;
  logic [3:0]  bus_k = '0;
  logic [6:0]  bus_d = 7'd1;
  logic [3:0]  bus_slot = '0;
  logic [9:0]  bus_bin = '0;
  logic        stub_advance;
  logic        lane_valid;
  logic        stub_valid;
  logic [3:0]  lane_slot;
  logic [3:0]  stub_slot;
  logic [15:0] lane_rate;
  logic [15:0] stub_rate;

  puc_lane u_lane (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (1'b0),
    .advance_in   (advance),
    .bus_valid    (bus_valid),
    .bus_h        (bus_h),
    .bus_recip    (bus_recip),
    .bus_k        (bus_k),
    .bus_d        (bus_d),
    .bus_slot     (bus_slot),
    .bus_bin      (bus_bin),
    .loop11_valid (lane_valid),
    .loop11_rate  (lane_rate),
    .loop11_slot  (lane_slot)
  );

  puc_lane_stub u_stub (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (1'b0),
    .advance_in   (stub_advance),
    .bus_valid    (bus_valid),
    .bus_h        (bus_h),
    .bus_recip    (bus_recip),
    .bus_k        (bus_k),
    .bus_d        (bus_d),
    .bus_slot     (bus_slot),
    .bus_bin      (bus_bin),
    .loop11_valid (stub_valid),
    .loop11_rate  (stub_rate),
    .loop11_slot  (stub_slot)
  );

  // +break gives the stub one advance that the lane does not see, and the run must fail
  int break_cycle;

  initial begin
    if (!$value$plusargs("break=%d", break_cycle))
      break_cycle = -1;
  end

  always #5 clk = ~clk;

  int unsigned seed;
  int          advance_percent;
  int          cycle;
  longint      mismatches = 0;
  longint      valid_cycles = 0;

  assign stub_advance = advance ^ (cycle == break_cycle);

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    advance_percent = 50;

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // compare once both have left the first reset
      if (cycle > 20) begin
        if (lane_valid !== stub_valid || (stub_valid && lane_slot !== stub_slot)) begin
          mismatches++;
          if (mismatches <= 5)
            $display("lane_stub_tb cycle %0d: lane valid %b slot %0d, stub valid %b slot %0d",
                     cycle, lane_valid, lane_slot, stub_valid, stub_slot);
        end
        valid_cycles += longint'(stub_valid);
      end

      // random stimulus, with the advance rate changed every 5000 cycles and a rare reset
      if (cycle % 5000 == 0)
        advance_percent = $urandom_range(5, 100);
      rst_sync_n <= !(cycle < 4 || $urandom_range(0, 9999) == 0);
      advance    <= $urandom_range(1, 100) <= advance_percent;
      bus_valid  <= $urandom_range(0, 3) != 0;
      bus_slot   <= 4'($urandom);
      bus_h      <= 16'($urandom);
      bus_bin    <= 10'($urandom_range(0, 1023));
      bus_d      <= 7'($urandom_range(1, 64));
      bus_k      <= 4'($urandom);
    end

    if (mismatches == 0 && valid_cycles > 0)
      $display("lane_stub_tb PASS: %0d cycles, %0d with a valid item at loop11", CYCLES - 21, valid_cycles);
    else
      $display("lane_stub_tb FAIL: %0d mismatches in %0d cycles", mismatches, CYCLES - 21);
    $finish;
  end

endmodule
