// ------------------------------------------------------------------
// fft_saturate.sv: signed saturation to 16 bits
// ------------------------------------------------------------------
module fft_saturate #(
  parameter int WIDTH = 18
) (
  input  logic signed [WIDTH-1:0] value,
  output logic        [15:0]      result
);

  logic in_range;

  assign in_range = (value[WIDTH-1:15] == '0) || (value[WIDTH-1:15] == '1);
  assign result = in_range ? value[15:0] : {value[WIDTH-1], {15{~value[WIDTH-1]}}};

endmodule
