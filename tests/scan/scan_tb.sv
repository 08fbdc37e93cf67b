// Scan shift through every chain of the stitched netlist
`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int TAIL = 256;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  wire          in_credit;
  wire          out_valid;
  wire  [129:0] out_data;

  quartzite_puc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (1'b0),
    .in_data    (130'd0),
    .in_credit  (in_credit),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_credit (1'b0),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // 10 ns shift clock
  always #5 clk = ~clk;

  int length [CHAINS];
  int invert [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  logic [31:0] lfsr = 32'h1d872b41;
  int value;
  int cycles;
  int errors;

  function automatic bit shifted(int chain, int lag, int flip, int first, int last);
    for (int k = first; k < last; k++)
      if (seen[k][chain] !== (sent[k - lag + 1][chain] ^ flip[0]))
        return 0;
    return 1;
  endfunction

  initial begin
    // Expected chains
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("FAIL scan_tb: no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("FAIL scan_tb: no +invert%0d", chain);
        $finish;
      end
      invert[chain] = value;
      if (length[chain] < 1 || length[chain] + TAIL > MAX_CYCLES) begin
        $display("FAIL scan_tb: chain %0d length %0d is out of range", chain, length[chain]);
        $finish;
      end
      cycles = length[chain] + TAIL > cycles ? length[chain] + TAIL : cycles;
    end

    // Shift
    // Inputs change at the falling edge and scan_out is sampled there too,
    // so seen[k] is the chain output after rising edge k.
    for (int k = 0; k < cycles; k++) begin
      for (int bit_index = 0; bit_index < CHAINS; bit_index++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        sent[k][bit_index] = lfsr[0];
      end
      scan_in = sent[k];
      @(negedge clk);
      seen[k] = scan_out;
    end

    // Compare, and on a miss look for the length that the chain really has
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (shifted(chain, length[chain], invert[chain], length[chain] - 1, cycles)) begin
        $display("chain %0d: %0d flops, %s, shifts", chain, length[chain], invert[chain] ? "inverted" : "upright");
        continue;
      end
      errors++;
      begin : search
        for (int lag = 1; lag <= cycles - TAIL; lag++)
          for (int flip = 0; flip < 2; flip++)
            if (shifted(chain, lag, flip, cycles - TAIL, cycles)) begin
              $display("FAIL scan_tb: chain %0d expected %0d flops %s, shifts like %0d %s",
                       chain, length[chain], invert[chain] ? "inverted" : "upright",
                       lag, flip ? "inverted" : "upright");
              disable search;
            end
        $display("FAIL scan_tb: chain %0d expected %0d flops, scan_out[%0d] follows no delayed scan_in[%0d]",
                 chain, length[chain], chain, chain);
      end
    end
    if (errors == 0)
      $display("PASS scan_tb: %0d chains over %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
