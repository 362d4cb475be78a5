// Reduces a set of rows to a sum row and a carry row with levels of 3:2 compressors
module tical_carry_save #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_at(int level);
    int count = ROWS;
    for (int l = 0; l < level; l++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int depth();
    int level = 0;
    while (rows_at(level) > 2)
      level++;
    return level;
  endfunction

  localparam int LEVELS = depth();

  for (genvar l = 0; l <= LEVELS; l++) begin : level
    localparam int COUNT = rows_at(l);
    logic [WIDTH-1:0] row [COUNT];

    if (l == 0) begin : inputs
      for (genvar r = 0; r < COUNT; r++) begin : copy
        assign row[r] = rows[r];
      end
    end
    else begin : compress
      localparam int GROUPS = rows_at(l - 1) / 3;
      localparam int SPARE = rows_at(l - 1) % 3;

      for (genvar g = 0; g < GROUPS; g++) begin : group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = level[l-1].row[3*g];
        assign b = level[l-1].row[3*g+1];
        assign c = level[l-1].row[3*g+2];
        assign row[2*g] = a ^ b ^ c;
        assign row[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 0; r < SPARE; r++) begin : spare
        assign row[2*GROUPS+r] = level[l-1].row[3*GROUPS+r];
      end
    end
  end

  assign sum = level[LEVELS].row[0];
  assign carry = level[LEVELS].row[1];

endmodule
