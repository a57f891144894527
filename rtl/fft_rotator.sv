// ------------------------------------------------------------------
// fft_rotator.sv: twiddle multiplier after a radix-2^2 stage pair
// ------------------------------------------------------------------
module fft_rotator #(
  parameter int GROUP = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        in_valid,
  input  logic        in_inverse,
  input  logic [7:0]  in_index,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic        out_inverse,
  output logic [7:0]  out_index,
  output logic [31:0] out_data
);

  localparam int GROUP_BITS = $clog2(GROUP);
  localparam int DEPTH = 6;

  // ------------------------------------------------------------------
  // Position tags, one per pipeline register
  // ------------------------------------------------------------------
  logic       valid_pipe [DEPTH];
  logic       inverse_pipe [DEPTH];
  logic [7:0] index_pipe [DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < DEPTH; k++) begin
        valid_pipe[k] <= 1'b0;
        inverse_pipe[k] <= 1'b0;
        index_pipe[k] <= '0;
      end
    end else begin
      valid_pipe[0] <= run && in_valid;
      inverse_pipe[0] <= in_inverse;
      index_pipe[0] <= in_index;
      for (int k = 1; k < DEPTH; k++) begin
        valid_pipe[k] <= run && valid_pipe[k - 1];
        inverse_pipe[k] <= inverse_pipe[k - 1];
        index_pipe[k] <= index_pipe[k - 1];
      end
    end
  end

  assign out_valid = valid_pipe[DEPTH - 1];
  assign out_inverse = inverse_pipe[DEPTH - 1];
  assign out_index = index_pipe[DEPTH - 1];

  // ------------------------------------------------------------------
  // Exponent and octant fold
  // ------------------------------------------------------------------
  logic [1:0] factor;
  logic [7:0] step;
  logic [7:0] exponent;
  logic [5:0] residue;
  logic [1:0] quadrant;
  logic       upper_octant;
  logic [5:0] folded_index;

  // position k1 * GROUP/2 + k2 * GROUP/4 + n3 takes W_GROUP^(n3 * (k1 + 2 k2))
  assign factor = {in_index[GROUP_BITS - 2], in_index[GROUP_BITS - 1]};
  assign step = 8'(in_index[GROUP_BITS - 3:0]);
  assign exponent = 8'((step * factor) << (8 - GROUP_BITS));
  assign residue = exponent[5:0];
  assign quadrant = exponent[7:6];
  assign upper_octant = residue > 6'd32;
  assign folded_index = upper_octant ? 6'd0 - residue : residue;

  logic [5:0] table_index;
  logic       exchange;
  logic       cos_negative_1;
  logic       sin_negative_1;

  always_ff @(posedge clk) begin
    table_index <= folded_index;
    exchange <= upper_octant ^ quadrant[0];
    cos_negative_1 <= quadrant[0] ^ quadrant[1];
    sin_negative_1 <= quadrant[1];
  end

  // ------------------------------------------------------------------
  // Table lookup
  // ------------------------------------------------------------------
  logic [14:0] table_cos;
  logic [14:0] table_sin;
  logic [14:0] cos_magnitude;
  logic [14:0] sin_magnitude;
  logic        cos_negative_2;
  logic        sin_negative_2;

  fft_twiddle_table u_table (
    .table_index   (table_index),
    .cos_magnitude (table_cos),
    .sin_magnitude (table_sin)
  );

  always_ff @(posedge clk) begin
    cos_magnitude <= exchange ? table_sin : table_cos;
    sin_magnitude <= exchange ? table_cos : table_sin;
    cos_negative_2 <= cos_negative_1;
    sin_negative_2 <= sin_negative_1;
  end

  // ------------------------------------------------------------------
  // Signed twiddle, W = c - j s
  // ------------------------------------------------------------------
  logic signed [15:0] twiddle_cos;
  logic signed [15:0] twiddle_sin;

  always_ff @(posedge clk) begin
    twiddle_cos <= cos_negative_2 ? -$signed({1'b0, cos_magnitude}) : $signed({1'b0, cos_magnitude});
    twiddle_sin <= sin_negative_2 ? -$signed({1'b0, sin_magnitude}) : $signed({1'b0, sin_magnitude});
  end

  // ------------------------------------------------------------------
  // Data aligned with the twiddle
  // ------------------------------------------------------------------
  logic [31:0] data_1;
  logic [31:0] data_2;
  logic [31:0] data_3;

  always_ff @(posedge clk) begin
    data_1 <= in_data;
    data_2 <= data_1;
    data_3 <= data_2;
  end

  // ------------------------------------------------------------------
  // Partial sums, twiddle split into a signed high and an unsigned low byte
  // ------------------------------------------------------------------
  logic signed [15:0] data_i;
  logic signed [15:0] data_q;
  logic signed [7:0]  cos_high;
  logic signed [8:0]  cos_low;
  logic signed [7:0]  sin_high;
  logic signed [8:0]  sin_low;

  assign data_i = data_3[31:16];
  assign data_q = data_3[15:0];
  assign cos_high = twiddle_cos[15:8];
  assign cos_low = $signed({1'b0, twiddle_cos[7:0]});
  assign sin_high = twiddle_sin[15:8];
  assign sin_low = $signed({1'b0, twiddle_sin[7:0]});

  logic signed [23:0] real_high;
  logic signed [24:0] real_low;
  logic signed [23:0] imag_high;
  logic signed [24:0] imag_low;

  always_ff @(posedge clk) begin
    real_high <= data_i * cos_high + data_q * sin_high;
    real_low <= data_i * cos_low + data_q * sin_low;
    imag_high <= data_q * cos_high - data_i * sin_high;
    imag_low <= data_q * cos_low - data_i * sin_low;
  end

  // ------------------------------------------------------------------
  // Product sums with rounding, (I + jQ)(c - js)
  // ------------------------------------------------------------------
  logic signed [31:0] real_sum;
  logic signed [31:0] imag_sum;
  logic signed [17:0] real_rounded;
  logic signed [17:0] imag_rounded;

  assign real_sum = (32'(real_high) <<< 8) + 32'(real_low) + 32'sd8192;
  assign imag_sum = (32'(imag_high) <<< 8) + 32'(imag_low) + 32'sd8192;

  always_ff @(posedge clk) begin
    real_rounded <= real_sum[31:14];
    imag_rounded <= imag_sum[31:14];
  end

  // ------------------------------------------------------------------
  // Saturation
  // ------------------------------------------------------------------
  logic [15:0] real_saturated;
  logic [15:0] imag_saturated;

  fft_saturate #(
    .WIDTH (18)
  ) u_real (
    .value  (real_rounded),
    .result (real_saturated)
  );

  fft_saturate #(
    .WIDTH (18)
  ) u_imag (
    .value  (imag_rounded),
    .result (imag_saturated)
  );

  always_ff @(posedge clk) begin
    out_data <= {real_saturated, imag_saturated};
  end

endmodule
