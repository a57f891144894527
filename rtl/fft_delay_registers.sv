// ------------------------------------------------------------------
// fft_delay_registers.sv: register delay line
// ------------------------------------------------------------------
module fft_delay_registers #(
  parameter int DELAY = 32
) (
  input  logic        clk,
  input  logic [31:0] delay_input,
  output logic [31:0] delay_output
);

  logic [31:0] line [DELAY];

  always_ff @(posedge clk) begin
    line[0] <= delay_input;
    for (int k = 1; k < DELAY; k++)
      line[k] <= line[k - 1];
  end

  assign delay_output = line[DELAY - 1];

endmodule
