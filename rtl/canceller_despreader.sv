// ------------------------------------------------------------------
// canceller_despreader.sv: early, prompt and late integration
// ------------------------------------------------------------------
module canceller_despreader (
  input  logic               clk,
  input  logic               enable,
  input  logic               period_start,
  input  logic               partial,
  input  logic signed [12:0] mixed_i,
  input  logic signed [12:0] mixed_q,
  input  logic               early_chip,
  input  logic               prompt_chip,
  input  logic               late_chip,
  output logic signed [31:0] running_prompt_i,
  output logic signed [31:0] prompt_i,
  output logic signed [31:0] prompt_q,
  output logic [32:0]        early_magnitude,
  output logic [32:0]        late_magnitude,
  output logic signed [18:0] partial_i,
  output logic signed [18:0] partial_q
);

  // ------------------------------------------------------------------
  // Despread terms, a chip bit of one meaning -1
  // ------------------------------------------------------------------
  // the term is added inverted with the chip bit as carry, which keeps
  // the negation out of the accumulator path
  logic signed [31:0] plus_i;
  logic signed [31:0] plus_q;

  assign plus_i = 32'(mixed_i);
  assign plus_q = 32'(mixed_q);

  function automatic logic signed [31:0] accumulate(input logic signed [31:0] sum,
                                                    input logic signed [31:0] value,
                                                    input logic chip, input logic restart);
    accumulate = (restart ? 32'sd0 : sum) + (chip ? ~value : value) + 32'(chip);
  endfunction

  // ------------------------------------------------------------------
  // Accumulators, restarted by the first sample of every period
  // ------------------------------------------------------------------
  logic signed [31:0] early_i;
  logic signed [31:0] early_q;
  logic signed [31:0] running_prompt_q;
  logic signed [31:0] late_i;
  logic signed [31:0] late_q;
  logic signed [31:0] next_prompt_i;
  logic signed [31:0] next_prompt_q;

  assign next_prompt_i = accumulate(running_prompt_i, plus_i, prompt_chip, period_start);
  assign next_prompt_q = accumulate(running_prompt_q, plus_q, prompt_chip, period_start);

  always_ff @(posedge clk) begin
    if (enable) begin
      early_i <= accumulate(early_i, plus_i, early_chip, period_start);
      early_q <= accumulate(early_q, plus_q, early_chip, period_start);
      running_prompt_i <= next_prompt_i;
      running_prompt_q <= next_prompt_q;
      late_i <= accumulate(late_i, plus_i, late_chip, period_start);
      late_q <= accumulate(late_q, plus_q, late_chip, period_start);
    end
  end

  // ------------------------------------------------------------------
  // Period results
  // ------------------------------------------------------------------
  function automatic logic [31:0] magnitude(input logic signed [31:0] value);
    magnitude = value[31] ? 32'(-value) : 32'(value);
  endfunction

  always_ff @(posedge clk) begin
    if (enable && period_start) begin
      prompt_i <= running_prompt_i;
      prompt_q <= running_prompt_q;
      early_magnitude <= 33'(magnitude(early_i)) + 33'(magnitude(early_q));
      late_magnitude <= 33'(magnitude(late_i)) + 33'(magnitude(late_q));
    end
  end

  // the partial prompt stays below 2^22 for a hold of at most 1023 samples
  always_ff @(posedge clk) begin
    if (enable && partial) begin
      partial_i <= next_prompt_i[22:4];
      partial_q <= next_prompt_q[22:4];
    end
  end

endmodule
