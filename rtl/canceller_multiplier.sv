// ------------------------------------------------------------------
// canceller_multiplier.sv: 19 x 18 signed multiplier, two stages
// ------------------------------------------------------------------
module canceller_multiplier (
  input  logic               clk,
  input  logic signed [18:0] multiplicand,
  input  logic signed [17:0] multiplier,
  output logic signed [36:0] product
);

  // ------------------------------------------------------------------
  // Partial products on three 6-bit parts of the multiplier
  // ------------------------------------------------------------------
  logic signed [5:0]  multiplier_high;
  logic signed [6:0]  multiplier_middle;
  logic signed [6:0]  multiplier_low;
  logic signed [24:0] partial_high;
  logic signed [25:0] partial_middle;
  logic signed [25:0] partial_low;

  assign multiplier_high = multiplier[17:12];
  assign multiplier_middle = $signed({1'b0, multiplier[11:6]});
  assign multiplier_low = $signed({1'b0, multiplier[5:0]});

  always_ff @(posedge clk) begin
    partial_high <= multiplicand * multiplier_high;
    partial_middle <= multiplicand * multiplier_middle;
    partial_low <= multiplicand * multiplier_low;
  end

  // ------------------------------------------------------------------
  // Sum
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    product <= (37'(partial_high) <<< 12) + (37'(partial_middle) <<< 6) + 37'(partial_low);
  end

endmodule
