// ------------------------------------------------------------------
// canceller_loop_filter.sv: amplitude, bit decision, DLL, FLL and report
// ------------------------------------------------------------------
module canceller_loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               latch,
  input  logic [16:0]        reciprocal,
  input  logic [4:0]         dll_shift,
  input  logic [4:0]         fll_shift,
  input  logic [12:0]        threshold,
  input  logic               dll_enable,
  input  logic               fll_enable,
  input  logic [23:0]        rate_base,
  input  logic               rate_aid,
  input  logic [23:0]        aid_rate,
  input  logic               period_end,
  input  logic [27:0]        period_last,
  input  logic signed [31:0] running_prompt_i,
  input  logic signed [31:0] prompt_i,
  input  logic signed [31:0] prompt_q,
  input  logic [32:0]        early_magnitude,
  input  logic [32:0]        late_magnitude,
  input  logic               decide,
  input  logic               take,
  input  logic               take_bit,
  input  logic signed [18:0] partial_i,
  input  logic signed [18:0] partial_q,
  input  logic               consume,
  output logic               pending_valid,
  output logic signed [11:0] pending_amplitude_i,
  output logic signed [11:0] pending_amplitude_q,
  output logic [31:0]        pending_frequency,
  output logic [23:0]        pending_rate,
  output logic               pending_flip,
  output logic               locked,
  output logic               bit_value,
  output logic               period_busy,
  output logic               decision_busy,
  output logic               report_valid,
  output logic [127:0]       report_data
);

  // ------------------------------------------------------------------
  // Settings taken with the first sample of the period
  // ------------------------------------------------------------------
  logic [16:0] period_reciprocal;
  logic [4:0]  period_dll_shift;
  logic [4:0]  period_fll_shift;
  logic [12:0] period_threshold;
  logic        period_dll_enable;
  logic        period_fll_enable;
  logic [23:0] period_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_reciprocal <= '0;
      period_dll_shift <= '0;
      period_fll_shift <= '0;
      period_threshold <= '0;
      period_dll_enable <= 1'b0;
      period_fll_enable <= 1'b0;
      period_base <= '0;
    end
    else if (latch) begin
      period_reciprocal <= reciprocal;
      period_dll_shift <= dll_shift;
      period_fll_shift <= fll_shift;
      period_threshold <= threshold;
      period_dll_enable <= dll_enable;
      period_fll_enable <= fll_enable;
      period_base <= rate_aid ? aid_rate : rate_base;
    end
  end

  // ------------------------------------------------------------------
  // Sequence counters
  // ------------------------------------------------------------------
  // the period sequence uses the multiplier in steps 0 to 6 and the
  // decision, at least seven cycles after a period end, in its steps 1
  // and 2, so the two never meet
  logic [3:0] step;
  logic [2:0] decision_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 4'd0;
      decision_step <= 3'd0;
    end
    else if (clear) begin
      step <= 4'd0;
      decision_step <= 3'd0;
    end
    else begin
      if (period_end) begin
        step <= 4'd1;
      end
      else if (step == 4'd10) begin
        step <= 4'd0;
      end
      else if (step != 4'd0) begin
        step <= step + 4'd1;
      end

      if (decide) begin
        decision_step <= 3'd1;
      end
      else if (decision_step == 3'd5) begin
        decision_step <= 3'd0;
      end
      else if (decision_step != 3'd0) begin
        decision_step <= decision_step + 3'd1;
      end
    end
  end

  assign period_busy = (step != 4'd0);
  assign decision_busy = (decision_step != 3'd0);

  // ------------------------------------------------------------------
  // Shared multiplier
  // ------------------------------------------------------------------
  logic signed [18:0] multiplicand;
  logic signed [17:0] multiplier;
  logic signed [36:0] product;
  logic signed [36:0] product_hold;
  logic signed [11:0] amplitude_i;
  logic signed [11:0] amplitude_q;
  logic signed [11:0] amplitude_now;
  logic signed [17:0] reciprocal_operand;

  assign reciprocal_operand = $signed({1'b0, period_reciprocal});

  always_ff @(posedge clk) begin
    if (period_end) begin
      multiplicand <= 19'($signed(running_prompt_i[31:18]));
      multiplier <= reciprocal_operand;
    end
    else if (step == 4'd1) begin
      multiplicand <= $signed({1'b0, prompt_i[17:0]});
      multiplier <= reciprocal_operand;
    end
    else if (step == 4'd2) begin
      multiplicand <= 19'($signed(prompt_q[31:18]));
      multiplier <= reciprocal_operand;
    end
    else if (step == 4'd3) begin
      multiplicand <= $signed({1'b0, prompt_q[17:0]});
      multiplier <= reciprocal_operand;
    end
    else if (step == 4'd4) begin
      multiplicand <= 19'(amplitude_now);
      multiplier <= 18'(pending_amplitude_q);
    end
    else if (step == 4'd6) begin
      multiplicand <= 19'(amplitude_now);
      multiplier <= 18'(pending_amplitude_i);
    end
    else if (decision_step == 3'd1) begin
      multiplicand <= partial_i;
      multiplier <= 18'(pending_amplitude_i);
    end
    else if (decision_step == 3'd2) begin
      multiplicand <= partial_q;
      multiplier <= 18'(pending_amplitude_q);
    end
  end

  canceller_multiplier u_multiplier (
    .clk          (clk),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .product      (product)
  );

  // ------------------------------------------------------------------
  // Amplitude, (P * reciprocal) >>> 24 from the two halves of P
  // ------------------------------------------------------------------
  logic signed [33:0] amplitude_sum;
  logic signed [27:0] amplitude_shifted;

  // the lower half of P is unsigned, so its product is too
  assign amplitude_sum = 34'(product_hold) + $signed({17'd0, product[34:18]});
  assign amplitude_shifted = 28'(amplitude_sum >>> 6);

  always_comb begin
    if (amplitude_shifted > 28'sd2047) begin
      amplitude_now = 12'sd2047;
    end
    else if (amplitude_shifted < -28'sd2048) begin
      amplitude_now = -12'sd2048;
    end
    else begin
      amplitude_now = amplitude_shifted[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (step == 4'd3 || step == 4'd5 || step == 4'd7 || decision_step == 3'd4) begin
      product_hold <= product;
    end
    if (step == 4'd4) begin
      amplitude_i <= amplitude_now;
    end
    if (step == 4'd6) begin
      amplitude_q <= amplitude_now;
    end
  end

  // ------------------------------------------------------------------
  // Lock state
  // ------------------------------------------------------------------
  logic [12:0] magnitude;

  assign magnitude = 13'(amplitude_i[11] ? -13'(amplitude_i) : 13'(amplitude_i))
                   + 13'(amplitude_q[11] ? -13'(amplitude_q) : 13'(amplitude_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
    end
    else if (clear) begin
      locked <= 1'b0;
    end
    else if (step == 4'd7) begin
      locked <= (magnitude >= period_threshold);
    end
  end

  // ------------------------------------------------------------------
  // Shifter shared by the two loops, DLL in step 2 and FLL in step 10
  // ------------------------------------------------------------------
  logic signed [33:0] dll_error;
  logic signed [25:0] cross_product;
  logic signed [49:0] shift_input;
  logic [4:0]         shift_amount;
  logic signed [49:0] shifted;

  always_comb begin
    if (step == 4'd2) begin
      shift_input = 50'(dll_error) <<< 8;
      shift_amount = period_dll_shift;
    end
    else begin
      shift_input = 50'(cross_product) <<< 16;
      shift_amount = period_fll_shift;
    end
  end

  assign shifted = shift_input >>> shift_amount;

  // ------------------------------------------------------------------
  // Delay-locked loop, rate = base + (e << 8) >>> dll_shift, clamped
  // ------------------------------------------------------------------
  logic signed [26:0] dll_step;
  logic signed [45:0] dll_shifted;
  logic signed [27:0] rate_sum;
  logic [23:0]        rate_next;
  logic               rate_override;

  assign dll_shifted = shifted[45:0];
  assign rate_sum = 28'($signed({1'b0, period_base})) + 28'(dll_step);

  always_comb begin
    if (!period_dll_enable) begin
      rate_next = period_base;
    end
    else if (rate_sum < 28'sd0) begin
      rate_next = 24'd0;
    end
    else if (rate_sum > 28'sd16777215) begin
      rate_next = 24'hFFFFFF;
    end
    else begin
      rate_next = rate_sum[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (step == 4'd1) begin
      dll_error <= $signed({1'b0, early_magnitude}) - $signed({1'b0, late_magnitude});
    end
    if (step == 4'd2) begin
      if (dll_shifted > 46'sd33554432) begin
        dll_step <= 27'sd33554432;
      end
      else if (dll_shifted < -46'sd33554432) begin
        dll_step <= -27'sd33554432;
      end
      else begin
        dll_step <= dll_shifted[26:0];
      end
    end
  end

  // a code aiding after the first sample of the period replaces the rate
  // that this period's sequence would set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_override <= 1'b0;
    end
    else if (clear || latch) begin
      rate_override <= 1'b0;
    end
    else if (rate_aid) begin
      rate_override <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rate_aid) begin
      pending_rate <= aid_rate;
    end
    else if (step == 4'd3 && !rate_override) begin
      pending_rate <= rate_next;
    end
  end

  // ------------------------------------------------------------------
  // Frequency-locked loop, (cross_product << 16) >>> fll_shift, saturated
  // ------------------------------------------------------------------
  logic               have_previous;
  logic               report_bit;
  logic               report_flip;
  logic               report_aided;
  logic [27:0]        report_last;
  logic signed [25:0] cross_difference;
  logic signed [49:0] cross_shifted;
  logic [31:0]        frequency_next;

  assign cross_difference = 26'(product) - 26'(product_hold);
  assign cross_shifted = shifted;

  always_comb begin
    if (cross_shifted > 50'sd2147483647) begin
      frequency_next = 32'h7FFFFFFF;
    end
    else if (cross_shifted < -50'sd2147483648) begin
      frequency_next = 32'h80000000;
    end
    else begin
      frequency_next = cross_shifted[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (step == 4'd9) begin
      if (!(period_fll_enable && have_previous)) begin
        cross_product <= '0;
      end
      else if (report_flip) begin
        cross_product <= -cross_difference;
      end
      else begin
        cross_product <= cross_difference;
      end
    end
  end

  // ------------------------------------------------------------------
  // Bit decision from the partial prompt or the aiding queue
  // ------------------------------------------------------------------
  logic               period_take;
  logic               period_take_bit;
  logic               period_flip;
  logic               period_aided;
  logic signed [37:0] dot;
  logic               flip_next;
  logic               bit_next;

  assign dot = 38'(product) + 38'(product_hold);

  always_comb begin
    if (!have_previous) begin
      flip_next = 1'b0;
      bit_next = period_take & period_take_bit;
    end
    else if (period_take) begin
      flip_next = period_take_bit ^ bit_value;
      bit_next = period_take_bit;
    end
    else begin
      flip_next = dot[37];
      bit_next = bit_value ^ dot[37];
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      period_take <= take;
      period_take_bit <= take_bit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_value <= 1'b0;
      period_flip <= 1'b0;
      period_aided <= 1'b0;
      pending_flip <= 1'b0;
    end
    else if (clear) begin
      bit_value <= 1'b0;
      period_flip <= 1'b0;
      period_aided <= 1'b0;
      pending_flip <= 1'b0;
    end
    else if (decision_step == 3'd5) begin
      bit_value <= bit_next;
      period_flip <= flip_next;
      period_aided <= period_take;
      pending_flip <= flip_next;
    end
  end

  // ------------------------------------------------------------------
  // Pending update and report
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (period_end) begin
      report_bit <= bit_value;
      report_flip <= period_flip;
      report_aided <= period_aided;
      report_last <= period_last;
    end
    if (step == 4'd7) begin
      pending_amplitude_i <= amplitude_i;
      pending_amplitude_q <= amplitude_q;
    end
    if (step == 4'd10) begin
      pending_frequency <= frequency_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      have_previous <= 1'b0;
    end
    else if (clear) begin
      pending_valid <= 1'b0;
      have_previous <= 1'b0;
    end
    else if (step == 4'd10) begin
      pending_valid <= 1'b1;
      have_previous <= 1'b1;
    end
    else if (consume) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      report_data <= '0;
    end
    else begin
      report_valid <= (step == 4'd10) & ~clear;
      if (step == 4'd10 && !clear) begin
        report_data <= {prompt_q, prompt_i, 16'(amplitude_i), 16'(amplitude_q),
                        locked, report_bit, report_flip, report_aided, report_last};
      end
    end
  end

endmodule
