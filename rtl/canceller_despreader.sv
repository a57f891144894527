// ------------------------------------------------------------------
// canceller_despreader.sv: prompt and early-minus-late integration
// ------------------------------------------------------------------
module canceller_despreader (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               enable,
  input  logic               restart,
  input  logic signed [12:0] mixed_i,
  input  logic signed [12:0] mixed_q,
  input  logic               prompt_chip,
  input  logic               early_chip,
  input  logic               late_chip,
  input  logic               error_gate,
  input  logic               reference_i,
  input  logic               reference_q,
  output logic signed [29:0] prompt_i,
  output logic signed [29:0] prompt_q,
  output logic signed [30:0] error
);

  // ------------------------------------------------------------------
  // Despread terms, a chip or reference bit of one meaning -1
  // ------------------------------------------------------------------
  logic signed [13:0] projection;
  logic signed [13:0] error_term;

  function automatic logic signed [13:0] turn(input logic signed [12:0] value, input logic minus);
    turn = minus ? -14'(value) : 14'(value);
  endfunction

  assign projection = turn(mixed_i, reference_i) + turn(mixed_q, reference_q);

  always_comb begin
    if (!error_gate || early_chip == late_chip) begin
      error_term = 14'sd0;
    end
    else if (late_chip) begin
      error_term = projection;
    end
    else begin
      error_term = -projection;
    end
  end

  // ------------------------------------------------------------------
  // Accumulators, restarted by the first sample of every period
  // ------------------------------------------------------------------
  logic sum_clock;

  register_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clock (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    prompt_i <= (restart ? 30'sd0 : prompt_i) + 30'(turn(mixed_i, prompt_chip));
    prompt_q <= (restart ? 30'sd0 : prompt_q) + 30'(turn(mixed_q, prompt_chip));
    error <= (restart ? 31'sd0 : error) + 31'(error_term);
  end

endmodule
