// ------------------------------------------------------------------
// fft_delay_registers.sv: register delay line
// ------------------------------------------------------------------
module fft_delay_registers #(
  parameter int DELAY = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] delay_input,
  output logic [31:0] delay_output
);

  if (DELAY == 1) begin : g_register

    always_ff @(posedge clk) begin
      delay_output <= delay_input;
    end

  end else begin : g_file

    localparam int POINTER_BITS = $clog2(DELAY);

    // ------------------------------------------------------------------
    // Write pointer
    // ------------------------------------------------------------------
    logic [POINTER_BITS-1:0] pointer;
    logic [DELAY-1:0]        word_select;

    // every delay of the FFT is a power of two, so the pointer wraps at DELAY by itself
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        pointer <= '0;
      else
        pointer <= pointer + 1'b1;
    end

    always_comb begin
      for (int k = 0; k < DELAY; k++)
        word_select[k] = (pointer == POINTER_BITS'(k));
    end

    // ------------------------------------------------------------------
    // Words, each loaded once in DELAY cycles
    // ------------------------------------------------------------------
    logic [31:0] line [DELAY];

    for (genvar index = 0; index < DELAY; index++) begin : g_word
      logic        word_clock;
      logic [31:0] word;

      register_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_select[index]),
        .test_enable (scan_en),
        .gated_clock (word_clock)
      );

      always_ff @(posedge word_clock) begin
        word <= delay_input;
      end

      assign line[index] = word;
    end

    // ------------------------------------------------------------------
    // Read of the word about to be overwritten
    // ------------------------------------------------------------------
    // The multiplexer is an AND-OR of the one-hot select, so that in each
    // cycle only the terms of the word leaving and the word entering change.
    always_comb begin
      delay_output = '0;
      for (int k = 0; k < DELAY; k++)
        delay_output = delay_output | (line[k] & {32{word_select[k]}});
    end

  end

endmodule
