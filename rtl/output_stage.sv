// ------------------------------------------------------------------
// output_stage.sv: rounding shift and saturation to 8 bits
// ------------------------------------------------------------------
module output_stage
  import agraffe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic [7:0]  out_i,
  output logic [7:0]  out_q,
  output logic        out_valid,
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error
);

  localparam logic [11:0] SHIFT_OFFSET = 12'h000;

  // ------------------------------------------------------------------
  // Shift register on the register bus
  // ------------------------------------------------------------------
  logic        selected;
  logic        request_take;
  logic        request_clock;
  logic        request_write;
  logic        request_read;
  logic [11:0] request_offset;
  logic [3:0]  request_shift;
  logic        request_zero;
  logic        refused;
  logic [3:0]  out_shift;

  assign selected = (reg_address[15:12] == UNIT_OUTPUT);
  assign request_take = (reg_write || reg_read) && selected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_read <= 1'b0;
    end else begin
      request_write <= reg_write && selected;
      request_read <= reg_read && selected;
    end
  end

  register_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_take),
    .test_enable (scan_en),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock or negedge rst_n) begin
    if (!rst_n) begin
      request_offset <= '0;
      request_shift <= '0;
      request_zero <= 1'b0;
    end else begin
      request_offset <= reg_address[11:0];
      request_shift <= reg_wdata[3:0];
      request_zero <= (reg_wdata[3:0] == 4'd0);
    end
  end

  // a shift of zero has no rounding bit, so it is refused
  assign refused = (request_offset != SHIFT_OFFSET) || (request_write && request_zero);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_shift <= 4'd6;
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else begin
      if (request_write && !refused)
        out_shift <= request_shift;
      reg_rdata <= (request_read && !refused) ? {28'd0, out_shift} : 32'd0;
      reg_error <= (request_write || request_read) && refused;
    end
  end

  // ------------------------------------------------------------------
  // Stage 1, rounding
  // ------------------------------------------------------------------
  logic signed [16:0] rounding;
  logic signed [16:0] rounded_i;
  logic signed [16:0] rounded_q;
  logic [3:0]         stage_shift;
  logic               stage_valid;

  assign rounding = 17'sd1 <<< (out_shift - 4'd1);

  always_ff @(posedge clk) begin
    rounded_i <= $signed(in_data[31:16]) + rounding;
    rounded_q <= $signed(in_data[15:0]) + rounding;
    stage_shift <= out_shift;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= in_valid;
  end

  // ------------------------------------------------------------------
  // Stage 2, shift, saturation and output registers
  // ------------------------------------------------------------------
  logic signed [16:0] shifted_i;
  logic signed [16:0] shifted_q;
  logic [7:0]         limited_i;
  logic [7:0]         limited_q;

  assign shifted_i = rounded_i >>> stage_shift;
  assign shifted_q = rounded_q >>> stage_shift;

  always_comb begin
    limited_i = shifted_i[7:0];
    if (shifted_i > 17'sd127)
      limited_i = 8'h7F;
    else if (shifted_i < -17'sd128)
      limited_i = 8'h80;
    limited_q = shifted_q[7:0];
    if (shifted_q > 17'sd127)
      limited_q = 8'h7F;
    else if (shifted_q < -17'sd128)
      limited_q = 8'h80;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
      out_valid <= 1'b0;
    end else begin
      out_i <= stage_valid ? limited_i : 8'd0;
      out_q <= stage_valid ? limited_q : 8'd0;
      out_valid <= stage_valid;
    end
  end

endmodule
