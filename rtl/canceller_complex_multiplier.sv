// ------------------------------------------------------------------
// canceller_complex_multiplier.sv: complex value times carrier, one stage
// ------------------------------------------------------------------
module canceller_complex_multiplier #(
  parameter bit CONJUGATE = 1'b0,
  parameter int CARRIER_BITS = 10
) (
  input  logic                           clk,
  input  logic signed [11:0]             value_i,
  input  logic signed [11:0]             value_q,
  input  logic signed [CARRIER_BITS-1:0] cosine,
  input  logic signed [CARRIER_BITS-1:0] sine,
  output logic signed [12:0]             result_i,
  output logic signed [12:0]             result_q
);

  // ------------------------------------------------------------------
  // Products and rounding to 13 bits
  // ------------------------------------------------------------------
  // the conjugate flips the sign of every sine term
  localparam int SUM_BITS = CARRIER_BITS + 13;
  localparam logic signed [SUM_BITS-1:0] HALF = SUM_BITS'(1) <<< (CARRIER_BITS - 2);

  logic signed [SUM_BITS-1:0] real_sum;
  logic signed [SUM_BITS-1:0] imaginary_sum;

  always_comb begin
    if (CONJUGATE) begin
      real_sum = SUM_BITS'(value_i * cosine) + SUM_BITS'(value_q * sine) + HALF;
      imaginary_sum = SUM_BITS'(value_q * cosine) - SUM_BITS'(value_i * sine) + HALF;
    end
    else begin
      real_sum = SUM_BITS'(value_i * cosine) - SUM_BITS'(value_q * sine) + HALF;
      imaginary_sum = SUM_BITS'(value_i * sine) + SUM_BITS'(value_q * cosine) + HALF;
    end
  end

  always_ff @(posedge clk) begin
    result_i <= real_sum[CARRIER_BITS+11:CARRIER_BITS-1];
    result_q <= imaginary_sum[CARRIER_BITS+11:CARRIER_BITS-1];
  end

endmodule
