// Four-state reset and output check of the RTL, from every register X
`timescale 1ns / 1ps

module xprop_tb;

  localparam real HALF_PERIOD = 0.4705;
  localparam int GROUP_BEATS = 64;
  localparam int TIMEOUT = 3000;
  localparam logic [15:0] PHOTONS = 16'd1000;
  // R = round(2^(24+9) / 1000), k = 9 for N = 1000
  localparam logic [23:0] RECIPROCAL = 24'd8589935;
  localparam logic [6:0] WINDOW = 7'd8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         in_valid = 1'b0;
  logic [129:0] in_data = 'x;
  wire          in_credit;
  wire          out_valid;
  wire  [129:0] out_data;
  logic         out_credit = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  quartzite_puc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_credit  (in_credit),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_credit (out_credit),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // Beats to send
  logic [129:0] beats [GROUP_BEATS + 1];

  initial begin
    beats[0] = {2'd3, 81'd0, WINDOW, RECIPROCAL, PHOTONS};
    for (int beat = 1; beat <= GROUP_BEATS; beat++) begin
      beats[beat][129:128] = beat == 1 ? 2'd1 : beat == GROUP_BEATS ? 2'd2 : 2'd0;
      for (int bin = 0; bin < 8; bin++)
        beats[beat][16 * bin +: 16] = 16'($urandom_range(0, 300));
    end
  end

  // Edge count from the fall of rst_n and from its release (E0)
  int since_fall = -1;
  int since_release = -1;
  int errors = 0;
  int beats_out = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      since_fall <= since_fall < 0 ? 1 : since_fall + 1;
      since_release <= -1;
    end else if (since_fall >= 0) begin
      since_fall <= since_fall + 1;
      since_release <= since_release + 1;
    end
  end

  // Checks, half a cycle after each edge
  // The reduction XOR is X when any bit is X or Z. Icarus 13 gives a wrong
  // $isunknown for some concatenations, so it is not used here.
  always @(negedge clk) begin
    if (since_fall >= 2) begin
      if ((^{in_credit, out_valid, scan_out}) === 1'bx) begin
        errors++;
        if (errors <= 10)
          $display("FAIL xprop_tb: edge %0d after reset, in_credit %b out_valid %b scan_out %b",
                   since_fall, in_credit, out_valid, scan_out);
      end
      if (out_valid === 1'b1 && (^out_data) === 1'bx) begin
        errors++;
        if (errors <= 10)
          $display("FAIL xprop_tb: edge %0d after reset, out_data has X or Z: %h", since_fall, out_data);
      end
      if (out_valid === 1'b1)
        beats_out++;
    end
  end

  // Readout: one beat per credit, at least 2 cycles apart, in_data X when idle
  int credits = 0;
  int sent = 0;
  int gap = 2;

  always @(posedge clk) begin
    if (since_release >= 3) begin
      credits = credits + (in_credit === 1'b1) - (in_valid ? 1 : 0);
      gap = in_valid ? 1 : gap + 1;
    end
    #0.1;
    if (since_release >= 3 && credits > 0 && gap >= 2 && sent <= GROUP_BEATS) begin
      in_valid = 1'b1;
      in_data = beats[sent];
      sent++;
    end else begin
      in_valid = 1'b0;
      in_data = 'x;
    end
  end

  // Peak detector: credits from E8, at most 15 beyond the beats it has had
  int granted = 0;

  always @(posedge clk) begin
    #0.1;
    out_credit = since_release >= 7 && granted - beats_out < 15;
    if (out_credit)
      granted++;
  end

  // Optional fault: +force_x=in_credit|out_valid|scan_out|out_data
  initial begin
    if ($test$plusargs("force_x=")) begin
      wait (since_release == 40);
      if ($test$plusargs("force_x=in_credit"))
        force dut.in_credit = 1'bx;
      else if ($test$plusargs("force_x=out_valid"))
        force dut.out_valid = 1'bx;
      else if ($test$plusargs("force_x=scan_out"))
        force dut.scan_out = 8'hxx;
      else if ($test$plusargs("force_x=out_data")) begin
        wait (out_valid === 1'b1);
        force dut.out_data = 'x;
      end else begin
        errors++;
        $display("FAIL xprop_tb: +force_x names no output");
      end
    end
  end

  // Reset for the minimum 2 edges, then the stream
  initial begin
    #(3 * HALF_PERIOD);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #(HALF_PERIOD);
    rst_n = 1'b1;

    fork
      wait (beats_out == GROUP_BEATS + 1 && sent == GROUP_BEATS + 1);
      repeat (TIMEOUT) @(posedge clk);
    join_any
    repeat (20) @(posedge clk);

    if (beats_out != GROUP_BEATS + 1) begin
      errors++;
      $display("FAIL xprop_tb: %0d of %0d beats sent, %0d came out", sent, GROUP_BEATS + 1, beats_out);
    end
    if (errors == 0)
      $display("PASS xprop_tb: outputs known from the second edge of reset, %0d beats out with known data", beats_out);
    $finish;
  end

endmodule
