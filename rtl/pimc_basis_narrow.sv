// Narrowing channel of the basis: one or two carry-save products to Q1.15 with rounding and saturation.
module pimc_basis_narrow (
  input  logic        clk,
  input  logic        pass_other,
  input  logic        invert_other,
  input  logic [32:0] own_sum,
  input  logic [32:0] own_carry,
  input  logic [32:0] other_sum,
  input  logic [32:0] other_carry,
  output logic [15:0] value
);

  logic [32:0] other_sum_in;
  logic [32:0] other_carry_in;
  logic [32:0] constant;
  logic [4:0][32:0] rows;
  logic [32:0] sum;
  logic [32:0] carry;
  logic low_carry;
  logic low_zero;
  logic [17:0] high_sum;
  logic [17:0] high_carry;
  logic high_carry_in;
  logic high_tie;
  logic [17:0] rounded;

  // OPERANDS
  // A subtracted product enters as its inverted carry-save pair plus two.
  assign other_sum_in = ({33{pass_other}} & other_sum) | ({33{invert_other}} & ~other_sum);
  assign other_carry_in = ({33{pass_other}} & other_carry) | ({33{invert_other}} & ~other_carry);
  assign constant = 33'h4000 | {31'd0, invert_other, 1'b0};

  assign rows = {constant, other_carry_in, other_sum_in, own_carry, own_sum};

  pimc_mac_lane_csa #(.N(5), .W(33)) u_csa (.rows(rows), .sum(sum), .carry(carry));

  // LOW BITS
  // Bits below 15 give only the carry into the result and the tie of round half to even.
  assign low_carry = sum[14:0] > ~carry[14:0];
  assign low_zero = ((sum[14:0] ^ carry[14:0]) == {sum[13:0] | carry[13:0], 1'b0});

  always_ff @(posedge clk) begin
    high_sum <= sum[32:15];
    high_carry <= carry[32:15];
    high_carry_in <= low_carry;
    high_tie <= low_zero;
  end

  // ROUND AND SATURATE
  assign rounded = high_sum + high_carry + 18'(high_carry_in);

  always_comb begin
    if (rounded[17:15] != {3{rounded[17]}})
      value = rounded[17] ? 16'h8000 : 16'h7fff;
    else
      value = {rounded[15:1], rounded[0] & ~high_tie};
  end

endmodule
