// ------------------------------------------------------------------
// canceller_complex_multiplier.sv: complex sample times carrier, two stages
// ------------------------------------------------------------------
module canceller_complex_multiplier #(
  parameter bit CONJUGATE = 1'b0
) (
  input  logic               clk,
  input  logic signed [11:0] value_i,
  input  logic signed [11:0] value_q,
  input  logic signed [9:0]  cosine,
  input  logic signed [9:0]  sine,
  output logic signed [12:0] result_i,
  output logic signed [12:0] result_q
);

  // ------------------------------------------------------------------
  // Carrier split into a signed upper and an unsigned lower half
  // ------------------------------------------------------------------
  logic signed [4:0] cosine_high;
  logic signed [5:0] cosine_low;
  logic signed [4:0] sine_high;
  logic signed [5:0] sine_low;

  assign cosine_high = cosine[9:5];
  assign cosine_low = $signed({1'b0, cosine[4:0]});
  assign sine_high = sine[9:5];
  assign sine_low = $signed({1'b0, sine[4:0]});

  // ------------------------------------------------------------------
  // Half products, summed per output
  // ------------------------------------------------------------------
  logic signed [17:0] real_high;
  logic signed [17:0] real_low;
  logic signed [17:0] imaginary_high;
  logic signed [17:0] imaginary_low;

  // the conjugate flips the sign of every sine term
  always_ff @(posedge clk) begin
    if (CONJUGATE) begin
      real_high <= 18'(value_i * cosine_high) + 18'(value_q * sine_high);
      real_low <= 18'(value_i * cosine_low) + 18'(value_q * sine_low);
      imaginary_high <= 18'(value_q * cosine_high) - 18'(value_i * sine_high);
      imaginary_low <= 18'(value_q * cosine_low) - 18'(value_i * sine_low);
    end
    else begin
      real_high <= 18'(value_i * cosine_high) - 18'(value_q * sine_high);
      real_low <= 18'(value_i * cosine_low) - 18'(value_q * sine_low);
      imaginary_high <= 18'(value_i * sine_high) + 18'(value_q * cosine_high);
      imaginary_low <= 18'(value_i * sine_low) + 18'(value_q * cosine_low);
    end
  end

  // ------------------------------------------------------------------
  // Recombination and rounding, (sum + 2^8) >>> 9
  // ------------------------------------------------------------------
  logic signed [23:0] real_sum;
  logic signed [23:0] imaginary_sum;

  assign real_sum = (24'(real_high) <<< 5) + 24'(real_low) + 24'sd256;
  assign imaginary_sum = (24'(imaginary_high) <<< 5) + 24'(imaginary_low) + 24'sd256;

  always_ff @(posedge clk) begin
    result_i <= real_sum[21:9];
    result_q <= imaginary_sum[21:9];
  end

endmodule
