// Lane testbench: drives puc_lane from stimulus.hex and checks loop11 after every edge

module tb_lane;

  localparam int MAX_CYCLES = 1 << 16;

  logic        clk;
  logic        rst_sync_n;
  logic        advance_in;
  logic        bus_valid;
  logic [15:0] bus_h;
  logic [23:0] bus_recip;
  logic [3:0]  bus_k;
  logic [6:0]  bus_d;
  logic [3:0]  bus_slot;
  logic [9:0]  bus_bin;
  logic        loop11_valid;
  logic [15:0] loop11_rate;
  logic [3:0]  loop11_slot;

  logic [71:0] stimulus [MAX_CYCLES];
  logic [51:0] expected [MAX_CYCLES];
  int          cycles;
  int          edge_count;
  int          checked;
  int          errors;
  int          zero_rates;
  int          clamped_rates;
  int          probed;

  puc_lane dut (
    .clk          (clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (1'b0),
    .advance_in   (advance_in),
    .bus_valid    (bus_valid),
    .bus_h        (bus_h),
    .bus_recip    (bus_recip),
    .bus_k        (bus_k),
    .bus_d        (bus_d),
    .bus_slot     (bus_slot),
    .bus_bin      (bus_bin),
    .loop11_valid (loop11_valid),
    .loop11_rate  (loop11_rate),
    .loop11_slot  (loop11_slot)
  );

  task automatic drive(input int index);
    logic [71:0] word;
    word = stimulus[index];
    rst_sync_n = word[0];
    advance_in = word[1];
    bus_valid = word[2];
    bus_h = word[18:3];
    bus_recip = word[42:19];
    bus_k = word[46:43];
    bus_d = word[53:47];
    bus_slot = word[57:54];
    bus_bin = word[67:58];
  endtask

  task automatic check(input int index);
    logic [51:0] want;
    want = expected[index];
    if (!want[0]) begin
      return;
    end
    if (want[20]) begin
      probed++;
      if (dut.loop2_mantissa_e !== want[44:21]) begin
        errors++;
        $display("edge %0d: M_e %06h, expected %06h", index, dut.loop2_mantissa_e, want[44:21]);
      end
    end
    if (loop11_valid !== want[1]) begin
      errors++;
      $display("edge %0d: loop11_valid %b, expected %b", index, loop11_valid, want[1]);
      return;
    end
    if (!want[1]) begin
      return;
    end
    if (loop11_rate !== want[19:4] || loop11_slot !== want[51:48]) begin
      errors++;
      $display("edge %0d: rate %04h slot %0d, expected %04h slot %0d", index, loop11_rate, loop11_slot, want[19:4], want[51:48]);
    end
    if (want[2]) begin
      checked++;
      zero_rates += int'(want[19:4] == 16'h0000);
      clamped_rates += int'(want[19:4] == 16'hFFFF);
    end
  endtask

  initial begin
    string stimulus_file;
    string expected_file;
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      stimulus_file = "tests/cases/lane/stimulus.hex";
    end
    if (!$value$plusargs("expected=%s", expected_file)) begin
      expected_file = "tests/cases/lane/expected.hex";
    end
    for (int i = 0; i < MAX_CYCLES; i++) begin
      stimulus[i] = '0;
    end
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);
    cycles = 0;
    while (cycles < MAX_CYCLES && stimulus[cycles][71]) begin
      cycles++;
    end
    if (cycles == 0) begin
      $fatal(1, "no stimulus read from %s", stimulus_file);
    end

    clk = 1'b0;
    drive(0);
    for (edge_count = 1; edge_count < cycles; edge_count++) begin
      // inputs change away from the edge to keep clear of the gated clocks
      #5 clk = 1'b1;
      #1 check(edge_count);
      drive(edge_count);
      #4 clk = 1'b0;
    end

    $display("lane: %0d edges, %0d rates checked (%0d zero, %0d clamped, %0d other), %0d M_e probes, %0d errors",
             cycles - 1, checked, zero_rates, clamped_rates, checked - zero_rates - clamped_rates, probed, errors);
    if (errors != 0 || checked == 0) begin
      $fatal(1, "lane test FAILED");
    end
    $display("lane test passed");
    $finish;
  end

endmodule
