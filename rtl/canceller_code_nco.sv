// ------------------------------------------------------------------
// canceller_code_nco.sv: code phase, rate and period position
// ------------------------------------------------------------------
module canceller_code_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [13:0] length,
  input  logic [9:0]  hold,
  input  logic        step,
  input  logic        start,
  input  logic [23:0] start_rate,
  input  logic        aid,
  input  logic [13:0] aid_chip,
  input  logic [23:0] aid_fraction,
  input  logic [23:0] aid_rate,
  input  logic        rate_write,
  input  logic [23:0] rate_value,
  input  logic        write_chip,
  input  logic        write_fraction,
  input  logic [31:0] write_data,
  output logic [13:0] chip_now,
  output logic [23:0] fraction_now,
  output logic        advance,
  output logic        held_now,
  output logic        wrap_now,
  output logic        event_now,
  output logic        partial_now,
  output logic [13:0] chip,
  output logic [23:0] fraction
);

  // ------------------------------------------------------------------
  // Values of the present sample
  // ------------------------------------------------------------------
  logic [23:0] rate;
  logic [9:0]  position;
  logic        wrap;
  logic        event_flag;
  logic        partial;
  logic        held;
  logic [23:0] rate_now;
  logic [9:0]  position_now;

  assign chip_now = aid ? aid_chip : chip;
  assign fraction_now = aid ? aid_fraction : fraction;
  assign rate_now = aid ? aid_rate : (start ? start_rate : rate);
  assign position_now = start ? hold : position;
  assign wrap_now = wrap & ~start;
  assign event_now = event_flag & ~start;
  assign partial_now = partial & ~start;
  assign held_now = held & ~start;

  // ------------------------------------------------------------------
  // Step to the next sample
  // ------------------------------------------------------------------
  logic [24:0] fraction_sum;
  logic [14:0] chip_plus;
  logic        last_chip;
  logic        wrap_next;
  logic [13:0] chip_next;
  logic [10:0] position_plus;
  logic [10:0] position_guard;
  logic [9:0]  position_next;

  // a chip index at or above the length also wraps, so that a bad start
  // value settles within one chip
  assign fraction_sum = {1'b0, fraction_now} + {1'b0, rate_now};
  assign chip_plus = {1'b0, chip_now} + 15'd1;
  assign last_chip = chip_plus >= {1'b0, length};
  assign wrap_next = fraction_sum[24] & last_chip;
  assign chip_next = fraction_sum[24] ? (last_chip ? 14'd0 : chip_plus[13:0]) : chip_now;
  assign position_plus = {1'b0, position_now} + 11'd1;
  assign position_guard = {1'b0, position_now} + 11'd10;
  assign position_next = wrap_next ? 10'd0
                       : (position_now == hold ? hold : position_plus[9:0]);

  // ------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------
  logic phase_clock;
  logic rate_clock;

  register_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (write_chip | write_fraction | step),
    .test_enable (scan_en),
    .gated_clock (phase_clock)
  );

  register_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (step | rate_write),
    .test_enable (scan_en),
    .gated_clock (rate_clock)
  );

  // the late index moves on when the carry and the half-chip bit of the
  // fraction disagree in parity, because the rate is below one chip
  always_ff @(posedge phase_clock or negedge rst_n) begin
    if (!rst_n) begin
      chip <= '0;
      fraction <= '0;
      advance <= 1'b0;
    end
    else if (write_chip) begin
      chip <= write_data[13:0];
    end
    else if (write_fraction) begin
      fraction <= write_data[23:0];
    end
    else begin
      chip <= chip_next;
      fraction <= fraction_sum[23:0];
      advance <= fraction_sum[24] ^ fraction_sum[23] ^ fraction_now[23];
    end
  end

  always_ff @(posedge rate_clock or negedge rst_n) begin
    if (!rst_n) begin
      rate <= '0;
      position <= '0;
      wrap <= 1'b0;
      event_flag <= 1'b0;
      partial <= 1'b0;
      held <= 1'b0;
    end
    else if (step) begin
      rate <= rate_now;
      position <= position_next;
      wrap <= wrap_next;
      event_flag <= ~wrap_next & (position_plus == {1'b0, hold});
      partial <= ~wrap_next & (position_guard == {1'b0, hold});
      held <= wrap_next | (position_plus < {1'b0, hold});
    end
    else begin
      rate <= rate_value;
    end
  end

endmodule
