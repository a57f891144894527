// ------------------------------------------------------------------
// fft_butterfly.sv: radix-2 butterfly with rounding and saturation
// ------------------------------------------------------------------
module fft_butterfly (
  input  logic [31:0] upper,
  input  logic [31:0] lower,
  input  logic        rotate,
  input  logic        inverse,
  output logic [31:0] sum,
  output logic [31:0] difference
);

  // ------------------------------------------------------------------
  // Operands
  // ------------------------------------------------------------------
  logic signed [15:0] upper_i;
  logic signed [15:0] upper_q;
  logic signed [15:0] operand_i;
  logic signed [15:0] operand_q;

  assign upper_i = upper[31:16];
  assign upper_q = upper[15:0];

  // the -j rotation swaps I and Q here and exchanges the Q add and subtract below
  assign operand_i = rotate ? lower[15:0] : lower[31:16];
  assign operand_q = rotate ? lower[31:16] : lower[15:0];

  // ------------------------------------------------------------------
  // Round halves to even
  // ------------------------------------------------------------------
  // Forward blocks halve every result. A half is rounded up only when the halved value would be
  // odd, so the eight stages add no bias. The carry comes from the two low bits alone, which
  // keeps it off the adder's carry chain.
  logic [1:0] low_add_i;
  logic [1:0] low_subtract_i;
  logic [1:0] low_add_q;
  logic [1:0] low_subtract_q;
  logic       round_add_i;
  logic       round_subtract_i;
  logic       round_add_q;
  logic       round_subtract_q;

  assign low_add_i = upper_i[1:0] + operand_i[1:0];
  assign low_subtract_i = upper_i[1:0] - operand_i[1:0];
  assign low_add_q = upper_q[1:0] + operand_q[1:0];
  assign low_subtract_q = upper_q[1:0] - operand_q[1:0];

  assign round_add_i = !inverse && (low_add_i == 2'b11);
  assign round_subtract_i = !inverse && (low_subtract_i == 2'b11);
  assign round_add_q = !inverse && (low_add_q == 2'b11);
  assign round_subtract_q = !inverse && (low_subtract_q == 2'b11);

  // ------------------------------------------------------------------
  // Add and subtract
  // ------------------------------------------------------------------
  logic signed [17:0] add_i;
  logic signed [17:0] subtract_i;
  logic signed [17:0] add_q;
  logic signed [17:0] subtract_q;

  assign add_i = 18'(upper_i) + 18'(operand_i) + 18'(round_add_i);
  assign subtract_i = 18'(upper_i) - 18'(operand_i) + 18'(round_subtract_i);
  assign add_q = 18'(upper_q) + 18'(operand_q) + 18'(round_add_q);
  assign subtract_q = 18'(upper_q) - 18'(operand_q) + 18'(round_subtract_q);

  // ------------------------------------------------------------------
  // Scaling
  // ------------------------------------------------------------------
  logic signed [17:0] sum_q_full;
  logic signed [17:0] difference_q_full;
  logic signed [17:0] sum_i_scaled;
  logic signed [17:0] sum_q_scaled;
  logic signed [17:0] difference_i_scaled;
  logic signed [17:0] difference_q_scaled;

  assign sum_q_full = rotate ? subtract_q : add_q;
  assign difference_q_full = rotate ? add_q : subtract_q;

  assign sum_i_scaled = inverse ? add_i : add_i >>> 1;
  assign sum_q_scaled = inverse ? sum_q_full : sum_q_full >>> 1;
  assign difference_i_scaled = inverse ? subtract_i : subtract_i >>> 1;
  assign difference_q_scaled = inverse ? difference_q_full : difference_q_full >>> 1;

  // ------------------------------------------------------------------
  // Saturation
  // ------------------------------------------------------------------
  fft_saturate #(
    .WIDTH (18)
  ) u_sum_i (
    .value  (sum_i_scaled),
    .result (sum[31:16])
  );

  fft_saturate #(
    .WIDTH (18)
  ) u_sum_q (
    .value  (sum_q_scaled),
    .result (sum[15:0])
  );

  fft_saturate #(
    .WIDTH (18)
  ) u_difference_i (
    .value  (difference_i_scaled),
    .result (difference[31:16])
  );

  fft_saturate #(
    .WIDTH (18)
  ) u_difference_q (
    .value  (difference_q_scaled),
    .result (difference[15:0])
  );

endmodule
