// ------------------------------------------------------------------
// canceller_code_nco.sv: code phase, rate and period position
// ------------------------------------------------------------------
module canceller_code_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] length_less_one,
  input  logic [9:0]  hold,
  input  logic        step,
  input  logic        snapshot,
  input  logic        restore,
  input  logic        start,
  input  logic [23:0] start_rate,
  input  logic        aid,
  input  logic [13:0] aid_chip,
  input  logic [23:0] aid_fraction,
  input  logic [23:0] aid_rate,
  input  logic        update,
  input  logic [23:0] update_rate,
  input  logic        write_chip,
  input  logic        write_fraction,
  input  logic [31:0] write_data,
  output logic [13:0] chip_now,
  output logic [23:0] fraction_now,
  output logic        held_now,
  output logic        wrap_now,
  output logic        event_now,
  output logic        partial_now,
  output logic [13:0] chip,
  output logic [23:0] fraction
);

  // ------------------------------------------------------------------
  // Hold comparisons, taken from registers because the hold is static
  // while the channel runs
  // ------------------------------------------------------------------
  logic [9:0] hold_less_one;
  logic [9:0] hold_less_ten;

  always_ff @(posedge clk) begin
    hold_less_one <= hold - 10'd1;
    hold_less_ten <= hold - 10'd10;
  end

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
  assign position_now = start ? hold : position;
  assign wrap_now = wrap & ~start;
  assign event_now = event_flag & ~start;
  assign partial_now = partial & ~start;
  assign held_now = held & ~start;

  always_comb begin
    if (aid) begin
      rate_now = aid_rate;
    end
    else if (update) begin
      rate_now = update_rate;
    end
    else if (start) begin
      rate_now = start_rate;
    end
    else begin
      rate_now = rate;
    end
  end

  // ------------------------------------------------------------------
  // Step to the next sample
  // ------------------------------------------------------------------
  logic [24:0] fraction_sum;
  logic        last_chip;
  logic        wrap_next;
  logic [13:0] chip_next;
  logic [9:0]  position_next;
  logic        event_next;
  logic        partial_next;
  logic        held_next;

  // a chip index at or above the length also wraps, so that a bad start
  // value settles within one chip
  assign fraction_sum = {1'b0, fraction_now} + {1'b0, rate_now};
  assign last_chip = chip_now >= length_less_one;
  assign wrap_next = fraction_sum[24] & last_chip;
  assign chip_next = fraction_sum[24] ? (last_chip ? 14'd0 : chip_now + 14'd1) : chip_now;
  assign position_next = wrap_next ? 10'd0 : (position_now == hold ? hold : position_now + 10'd1);
  assign event_next = ~wrap_next & (position_now == hold_less_one);
  assign partial_next = ~wrap_next & (position_now == hold_less_ten);
  assign held_next = wrap_next | (position_now < hold_less_one);

  // ------------------------------------------------------------------
  // State and the copy taken for the re-read
  // ------------------------------------------------------------------
  logic [13:0] saved_chip;
  logic [23:0] saved_fraction;
  logic [23:0] saved_rate;
  logic [9:0]  saved_position;
  logic        saved_wrap;
  logic        saved_event;
  logic        saved_partial;
  logic        saved_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip <= '0;
      saved_chip <= '0;
    end
    else if (write_chip) begin
      chip <= write_data[13:0];
      saved_chip <= write_data[13:0];
    end
    else if (restore) begin
      chip <= saved_chip;
    end
    else begin
      if (snapshot) begin
        saved_chip <= chip;
      end
      if (step) begin
        chip <= chip_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction <= '0;
      saved_fraction <= '0;
    end
    else if (write_fraction) begin
      fraction <= write_data[23:0];
      saved_fraction <= write_data[23:0];
    end
    else if (restore) begin
      fraction <= saved_fraction;
    end
    else begin
      if (snapshot) begin
        saved_fraction <= fraction;
      end
      if (step) begin
        fraction <= fraction_sum[23:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= '0;
      position <= '0;
      wrap <= 1'b0;
      event_flag <= 1'b0;
      partial <= 1'b0;
      held <= 1'b0;
      saved_rate <= '0;
      saved_position <= '0;
      saved_wrap <= 1'b0;
      saved_event <= 1'b0;
      saved_partial <= 1'b0;
      saved_held <= 1'b0;
    end
    else if (restore) begin
      rate <= saved_rate;
      position <= saved_position;
      wrap <= saved_wrap;
      event_flag <= saved_event;
      partial <= saved_partial;
      held <= saved_held;
    end
    else begin
      if (snapshot) begin
        saved_rate <= rate;
        saved_position <= position;
        saved_wrap <= wrap;
        saved_event <= event_flag;
        saved_partial <= partial;
        saved_held <= held;
      end
      if (step) begin
        rate <= rate_now;
        position <= position_next;
        wrap <= wrap_next;
        event_flag <= event_next;
        partial <= partial_next;
        held <= held_next;
      end
    end
  end

endmodule
