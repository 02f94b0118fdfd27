// Parallel-prefix adder for the cache datapath.
module pimc_cache_add #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH + 1);

  // Bit 0 of each level holds the carry in, so sum bit i takes the group carry of bit i.
  logic [WIDTH:0] generate_level [LEVELS+1];
  logic [WIDTH:0] propagate_level [LEVELS+1];

  assign generate_level[0] = {a & b, carry_in};
  assign propagate_level[0] = {a ^ b, 1'b0};

  // KOGGE-STONE TREE
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i <= WIDTH; i++) begin : gen_bit
      if (i >= SPAN) begin : gen_merge
        assign generate_level[level+1][i] = generate_level[level][i] | (propagate_level[level][i] & generate_level[level][i-SPAN]);
        assign propagate_level[level+1][i] = propagate_level[level][i] & propagate_level[level][i-SPAN];
      end else begin : gen_keep
        assign generate_level[level+1][i] = generate_level[level][i];
        assign propagate_level[level+1][i] = propagate_level[level][i];
      end
    end
  end

  assign sum = propagate_level[0][WIDTH:1] ^ generate_level[LEVELS][WIDTH-1:0];

endmodule
