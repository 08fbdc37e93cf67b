// Window history of one lane: r(b) of 16 pixels x 64 positions in two macros.
// The address of r(b) is {slot, b mod 64}. Position bit 5 picks the macro, {slot, position[4:2]}
// the word and position[1:0] the 16-bit field. The read of r(b-d) is launched at the loop2 edge
// from the entry2 registers and used in the loop3 cycle, and r(b) is written at the loop12 edge,
// so a bin reads before its own write and six advances after the write of its pixel's last bin.
// The field read is kept in a register from the edge after the launch until loop3 takes it, so
// no result depends on the macro's read data while its read enable is low.

module puc_history (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_q,
  input  logic        advance,
  input  logic        entry2_read_enable,
  input  logic [3:0]  entry2_slot,
  input  logic [5:0]  entry2_read_position,
  input  logic        loop11_valid,
  input  logic [3:0]  loop11_slot,
  input  logic [5:0]  loop11_position,
  input  logic [15:0] loop11_rate,
  output logic [15:0] leaving_rate
);

  // read field of the launched read
  logic loop2_read_enable;
  logic loop2_read_bank;
  logic [1:0] loop2_read_field;

  always_ff @(posedge gated_clk) begin
    if (rst_q) begin
      loop2_read_enable <= 1'b0;
    end else begin
      loop2_read_enable <= entry2_read_enable;
    end
  end

  always_ff @(posedge gated_clk) begin
    loop2_read_bank <= entry2_read_position[5];
    loop2_read_field <= entry2_read_position[1:0];
  end

  // macro enables
  logic       port_enable;
  logic [1:0] read_enable;
  logic [1:0] write_enable;
  logic [6:0] read_word;
  logic [6:0] write_word;

  // The macros run on the free clock, so every operation is qualified by advance here.
  assign port_enable = advance & !rst_q;
  assign read_enable[0] = port_enable & entry2_read_enable & !entry2_read_position[5];
  assign read_enable[1] = port_enable & entry2_read_enable & entry2_read_position[5];
  assign write_enable[0] = port_enable & loop11_valid & !loop11_position[5];
  assign write_enable[1] = port_enable & loop11_valid & loop11_position[5];
  assign read_word = {entry2_slot, entry2_read_position[4:2]};
  assign write_word = {loop11_slot, loop11_position[4:2]};

  // write data and field mask
  logic [63:0] write_data;
  logic [63:0] write_mask;

  assign write_data = {4{loop11_rate}};

  // Constant selects only. Yosys's Verilog of the variable part-select and
  // of the indexed read array here did not simulate like the RTL.
  assign write_mask = {{16{loop11_position[1:0] == 2'd3}},
                       {16{loop11_position[1:0] == 2'd2}},
                       {16{loop11_position[1:0] == 2'd1}},
                       {16{loop11_position[1:0] == 2'd0}}};

  // macros
  logic [63:0] read_data [2];
  logic [63:0] read_data_low;
  logic [63:0] read_data_high;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    puc_sram_2p_128x64 u_sram (
      .clk           (clk),
      .read_enable   (read_enable[bank]),
      .read_address  (read_word),
      .read_data     (read_data[bank]),
      .write_enable  (write_enable[bank]),
      .write_address (write_word),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end

  // read select
  logic [63:0] bank_data;
  logic [15:0] field_data;

  assign read_data_low = read_data[0];
  assign read_data_high = read_data[1];
  assign bank_data = loop2_read_bank ? read_data_high : read_data_low;

  always_comb begin
    case (loop2_read_field)
      2'd0: field_data = bank_data[15:0];
      2'd1: field_data = bank_data[31:16];
      2'd2: field_data = bank_data[47:32];
      default: field_data = bank_data[63:48];
    endcase
  end

  // read data hold
  // The macro's read data is defined only in the cycle after a launched read.
  // The selected field is taken into a register at the first edge after the
  // launch, so that loop3 gets the same operand however long the engine
  // stalls before it takes it, whatever the macro's read port then shows.
  logic        read_fresh;
  logic [15:0] held_field;

  always_ff @(posedge clk) begin
    read_fresh <= port_enable;
  end

  always_ff @(posedge clk) begin
    if (read_fresh)
      held_field <= field_data;
  end

  assign leaving_rate = !loop2_read_enable ? 16'd0
                      : read_fresh         ? field_data
                      :                      held_field;

endmodule
