// Shared by the behavioural lane and the testbench scoreboard
package tb_ctrl_pkg;

  function automatic logic [15:0] stub_rate(
    input logic [15:0] h,
    input logic [23:0] recip,
    input logic [3:0]  k,
    input logic [6:0]  d,
    input logic [3:0]  slot,
    input logic [9:0]  bin
  );
    logic [15:0] mixed;
    mixed = 16'(h * 16'h9E37);
    mixed = mixed ^ recip[15:0] ^ {recip[23:16], d, 1'b1};
    mixed = mixed ^ {k, slot, bin[7:0]} ^ {bin[9:8], 14'd0};
    return mixed;
  endfunction

endpackage
