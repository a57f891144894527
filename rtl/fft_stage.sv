// ------------------------------------------------------------------
// fft_stage.sv: delay feedback butterfly stage
// ------------------------------------------------------------------
module fft_stage #(
  parameter int DELAY = 128,
  parameter bit ROTATE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        in_valid,
  input  logic        in_inverse,
  input  logic [7:0]  in_index,
  input  logic [31:0] in_data,
  input  logic [31:0] delay_output,
  output logic [31:0] delay_input,
  output logic        out_valid,
  output logic        out_inverse,
  output logic [7:0]  out_index,
  output logic [31:0] out_data
);

  localparam int SHIFT = $clog2(DELAY);

  // ------------------------------------------------------------------
  // Position in the group of 2 * DELAY
  // ------------------------------------------------------------------
  logic [8:0] position;
  logic       second_half;
  logic       rotate;
  logic       group_first;
  logic       group_last;

  assign position = {in_inverse, in_index};
  assign second_half = position[SHIFT];
  assign group_first = (position[SHIFT:0] == '0);
  assign group_last = (position[SHIFT:0] == '1);

  // the -j of radix 2^2 applies to the differences of the stage before
  if (ROTATE) begin : g_rotate
    assign rotate = position[SHIFT + 1];
  end else begin : g_plain
    assign rotate = 1'b0;
  end

  // ------------------------------------------------------------------
  // Butterfly
  // ------------------------------------------------------------------
  logic [31:0] sum;
  logic [31:0] difference;

  fft_butterfly u_butterfly (
    .upper      (delay_output),
    .lower      (in_data),
    .rotate     (rotate),
    .inverse    (in_inverse),
    .sum        (sum),
    .difference (difference)
  );

  assign delay_input = second_half ? difference : in_data;

  always_ff @(posedge clk) begin
    out_data <= second_half ? sum : delay_output;
  end

  // ------------------------------------------------------------------
  // Output position and validity
  // ------------------------------------------------------------------
  logic group_valid;
  logic previous_valid;
  logic group_valid_next;

  // an output is valid only if every input of its group was valid
  assign group_valid_next = (group_first || group_valid) && in_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      previous_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (!run) begin
      group_valid <= 1'b0;
      previous_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      group_valid <= group_valid_next;
      if (group_last)
        previous_valid <= group_valid_next;
      out_valid <= second_half ? group_valid_next : previous_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_inverse <= 1'b0;
      out_index <= '0;
    end else begin
      {out_inverse, out_index} <= position - 9'(DELAY);
    end
  end

endmodule
