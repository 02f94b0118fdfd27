// Divider for the interpolation weight alpha, rounded to nearest with ties to even.
module pimc_cache_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [7:0]  numerator,
  input  logic [7:0]  denominator,
  output logic [15:0] alpha
);

  // alpha = round(numerator * 2**16 / denominator) with numerator below denominator. Four cycles
  // form two radix-4 quotient digits each, and the fifth rounds.
  logic [4:0]  phase;
  logic [7:0]  divisor;
  logic [9:0]  divisor_x3;
  logic [7:0]  remainder;
  logic [15:0] quotient;

  // RADIX-4 STEPS
  // The first step compares 4r with d, 2d and 3d. The second step is formed for each of the four
  // outcomes of the first at the same time, and the first step's digit then picks one.
  logic [10:0] first_shifted;
  logic [10:0] first_minus [4];
  logic [1:0]  first_digit;
  logic [1:0]  second_digit [4];
  logic [7:0]  second_out [4];
  logic [1:0]  step_digit [2];
  logic [7:0]  step_result;

  assign first_shifted = {1'b0, remainder, 2'b00};
  assign first_minus[0] = first_shifted;

  for (genvar k = 1; k < 4; k++) begin : gen_first
    logic [10:0] multiple;
    assign multiple = (k == 1) ? {3'b000, divisor} : (k == 2) ? {2'b00, divisor, 1'b0} : {1'b0, divisor_x3};

    pimc_cache_add #(.WIDTH(11)) u_minus (
      .a(first_shifted),
      .b(~multiple),
      .carry_in(1'b1),
      .sum(first_minus[k])
    );
  end

  assign first_digit = !first_minus[3][10] ? 2'd3 : !first_minus[2][10] ? 2'd2 : !first_minus[1][10] ? 2'd1 : 2'd0;

  for (genvar j = 0; j < 4; j++) begin : gen_second
    logic [10:0] shifted;
    logic [10:0] minus [4];

    assign shifted = {1'b0, first_minus[j][7:0], 2'b00};
    assign minus[0] = shifted;

    for (genvar k = 1; k < 4; k++) begin : gen_multiple
      logic [10:0] multiple;
      assign multiple = (k == 1) ? {3'b000, divisor} : (k == 2) ? {2'b00, divisor, 1'b0} : {1'b0, divisor_x3};

      pimc_cache_add #(.WIDTH(11)) u_minus (
        .a(shifted),
        .b(~multiple),
        .carry_in(1'b1),
        .sum(minus[k])
      );
    end

    assign second_digit[j] = !minus[3][10] ? 2'd3 : !minus[2][10] ? 2'd2 : !minus[1][10] ? 2'd1 : 2'd0;
    assign second_out[j] = minus[second_digit[j]][7:0];
  end

  assign step_digit[0] = first_digit;
  assign step_digit[1] = second_digit[first_digit];
  assign step_result = second_out[first_digit];

  // ROUNDING
  logic [8:0] twice_remainder;
  logic       round_up;

  assign twice_remainder = {remainder, 1'b0};
  assign round_up = (twice_remainder > {1'b0, divisor}) | ((twice_remainder == {1'b0, divisor}) & quotient[0]);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst)
      phase <= '0;
    else
      phase <= {phase[3:0], start};
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= denominator;
      divisor_x3 <= {2'b00, denominator} + {1'b0, denominator, 1'b0};
      remainder <= numerator;
    end else if (|phase[3:0]) begin
      remainder <= step_result;
      quotient <= {quotient[11:0], step_digit[0], step_digit[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (phase[4])
      alpha <= quotient + 16'(round_up);
  end

endmodule
