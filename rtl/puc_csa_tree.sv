// Carry-save reduction of a set of addends to two, with rows of 3:2 compressors

module puc_csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_after(input int count, input int levels);
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int depth(input int count);
    int levels;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = depth(ROWS);

  // Every level keeps ROWS slots, and the slots a level does not use are tied to zero.
  logic [WIDTH-1:0] level_rows [LEVELS + 1][ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_input
    assign level_rows[0][row] = rows[row];
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int PREVIOUS = rows_after(ROWS, level - 1);
    localparam int GROUPS = PREVIOUS / 3;
    localparam int COUNT = PREVIOUS - GROUPS;

    for (genvar group = 0; group < GROUPS; group++) begin : g_compress
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;

      assign a = level_rows[level - 1][3 * group];
      assign b = level_rows[level - 1][3 * group + 1];
      assign c = level_rows[level - 1][3 * group + 2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign level_rows[level][2 * group] = a ^ b ^ c;
      assign level_rows[level][2 * group + 1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < PREVIOUS; row++) begin : g_pass
      assign level_rows[level][row - GROUPS] = level_rows[level - 1][row];
    end

    for (genvar row = COUNT; row < ROWS; row++) begin : g_unused
      assign level_rows[level][row] = '0;
    end
  end

  assign sum = level_rows[LEVELS][0];
  assign carry = ROWS > 1 ? level_rows[LEVELS][1] : '0;

endmodule
