// ------------------------------------------------------------------
// window.sv: periodic Hann window on the block read stream
// ------------------------------------------------------------------
module window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [7:0]  in_index,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [7:0]  out_index
);

  // ------------------------------------------------------------------
  // Stage 1: coefficient lookup, mirrored about position 128
  // ------------------------------------------------------------------
  logic [7:0]  rom_address;
  logic [15:0] rom_coefficient;
  logic [15:0] coefficient;
  logic [31:0] sample;

  assign rom_address = (in_index > 8'd128) ? 8'd0 - in_index : in_index;

  window_rom u_rom (
    .address     (rom_address),
    .coefficient (rom_coefficient)
  );

  always_ff @(posedge clk) begin
    coefficient <= rom_coefficient;
    sample <= in_data;
  end

  // ------------------------------------------------------------------
  // Stage 2: partial products over the coefficient bytes
  // ------------------------------------------------------------------
  logic signed [24:0] i_low;
  logic signed [24:0] i_high;
  logic signed [24:0] q_low;
  logic signed [24:0] q_high;
  logic signed [8:0]  coefficient_low;
  logic signed [8:0]  coefficient_high;

  assign coefficient_low = $signed({1'b0, coefficient[7:0]});
  assign coefficient_high = $signed({1'b0, coefficient[15:8]});

  always_ff @(posedge clk) begin
    i_low <= $signed(sample[31:16]) * coefficient_low;
    i_high <= $signed(sample[31:16]) * coefficient_high;
    q_low <= $signed(sample[15:0]) * coefficient_low;
    q_high <= $signed(sample[15:0]) * coefficient_high;
  end

  // ------------------------------------------------------------------
  // Stage 3: product with the rounding constant
  // ------------------------------------------------------------------
  localparam logic signed [32:0] ROUNDING = 33'sd1024;

  logic signed [32:0] i_product;
  logic signed [32:0] q_product;

  always_ff @(posedge clk) begin
    i_product <= (33'(i_high) <<< 8) + 33'(i_low) + ROUNDING;
    q_product <= (33'(q_high) <<< 8) + 33'(q_low) + ROUNDING;
  end

  // ------------------------------------------------------------------
  // Stage 4: shift and saturation
  // ------------------------------------------------------------------
  function automatic logic [15:0] saturate(input logic signed [32:0] product);
    logic signed [21:0] shifted;
    shifted = 22'(product >>> 11);
    if (shifted > 22'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -22'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  always_ff @(posedge clk) begin
    out_data <= {saturate(i_product), saturate(q_product)};
  end

  // ------------------------------------------------------------------
  // Valid and index
  // ------------------------------------------------------------------
  logic [2:0] valid_pipe;
  logic [7:0] index_pipe [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      out_valid <= 1'b0;
      for (int stage = 0; stage < 3; stage++) begin
        index_pipe[stage] <= '0;
      end
      out_index <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], in_valid};
      out_valid <= valid_pipe[2];
      index_pipe[0] <= in_index;
      index_pipe[1] <= index_pipe[0];
      index_pipe[2] <= index_pipe[1];
      out_index <= index_pipe[2];
    end
  end

endmodule
