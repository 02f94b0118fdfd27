// Carry-save tree that reduces equal-width rows to a sum and a carry vector.
module pimc_rls_csa #(
  parameter int ROWS = 20,
  parameter int WIDTH = 65
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int k = 0; k < level; k++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // FULL ADDER LEVELS
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);

    logic [COUNT-1:0][WIDTH-1:0] node;

    if (l == 0) begin : g_input
      assign node = rows;
    end else begin : g_reduce
      localparam int PREVIOUS = rows_at(l - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_add
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_level[l-1].node[3*g];
        assign b = g_level[l-1].node[3*g+1];
        assign c = g_level[l-1].node[3*g+2];
        assign node[2*g] = a ^ b ^ c;
        assign node[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar k = 0; k < PREVIOUS % 3; k++) begin : g_pass
        assign node[2*GROUPS+k] = g_level[l-1].node[3*GROUPS+k];
      end
    end
  end

  assign sum = g_level[LEVELS].node[0];
  assign carry = g_level[LEVELS].node[1];

endmodule
