module bnr_carry_save #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  // rows left after a number of 3:2 levels
  function automatic int remaining(int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int depth();
    int levels;
    levels = 0;
    while (remaining(levels) > 2)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = depth();

  logic [WIDTH-1:0] stage [LEVELS+1][ROWS];

  for (genvar r = 0; r < ROWS; r++) begin : g_input
    assign stage[0][r] = rows[WIDTH*r +: WIDTH];
  end

  // full-adder levels of a Wallace tree
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int GROUPS = remaining(l) / 3;
    localparam int PASS = remaining(l) % 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;

      assign a = stage[l][3*g];
      assign b = stage[l][3*g+1];
      assign c = stage[l][3*g+2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign stage[l+1][2*g] = a ^ b ^ c;
      assign stage[l+1][2*g+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar r = 0; r < PASS; r++) begin : g_pass
      assign stage[l+1][2*GROUPS+r] = stage[l][3*GROUPS+r];
    end
  end

  assign sum = stage[LEVELS][0];
  assign carry = stage[LEVELS][1];

endmodule
