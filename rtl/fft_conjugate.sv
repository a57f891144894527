// ------------------------------------------------------------------
// fft_conjugate.sv: conditional conjugation with saturation
// ------------------------------------------------------------------
module fft_conjugate (
  input  logic        enable,
  input  logic [31:0] value,
  output logic [31:0] result
);

  logic signed [16:0] negated_q;
  logic        [15:0] saturated_q;

  // -(-32768) saturates to 32767
  assign negated_q = -17'($signed(value[15:0]));

  fft_saturate #(
    .WIDTH (17)
  ) u_saturate (
    .value  (negated_q),
    .result (saturated_q)
  );

  assign result = enable ? {value[31:16], saturated_q} : value;

endmodule
