// ------------------------------------------------------------------
// canceller_loop_filter.sv: period report, bit decision, amplitude, DLL and FLL
// ------------------------------------------------------------------
module canceller_loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               latch,
  input  logic               first_read,
  input  logic [19:0]        next_unread,
  input  logic [16:0]        reciprocal,
  input  logic [4:0]         dll_shift,
  input  logic [4:0]         fll_shift,
  input  logic               dll_enable,
  input  logic               fll_enable,
  input  logic [23:0]        rate_base,
  input  logic               rate_aid,
  input  logic               period_end,
  input  logic signed [29:0] prompt_i,
  input  logic signed [29:0] prompt_q,
  input  logic signed [30:0] error,
  input  logic               decide_start,
  input  logic               decide,
  input  logic               take,
  input  logic               take_bit,
  input  logic signed [11:0] amplitude_i,
  input  logic signed [11:0] amplitude_q,
  input  logic               consume,
  output logic               pending_valid,
  output logic signed [11:0] pending_amplitude_i,
  output logic signed [11:0] pending_amplitude_q,
  output logic [23:0]        pending_frequency,
  output logic               report_bit,
  output logic               bit_value,
  output logic               period_flip,
  output logic               have_previous,
  output logic               reference_i,
  output logic               reference_q,
  output logic               rate_write,
  output logic [23:0]        rate_value,
  output logic               report_valid,
  output logic [127:0]       report_data
);

  // ------------------------------------------------------------------
  // Settings taken with the first sample of the period
  // ------------------------------------------------------------------
  // the reciprocal needs no copy, because it is written only while the
  // channel is stopped
  logic [4:0]  period_dll_shift;
  logic [4:0]  period_fll_shift;
  logic        period_dll_enable;
  logic        period_fll_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_dll_shift <= '0;
      period_fll_shift <= '0;
      period_dll_enable <= 1'b0;
      period_fll_enable <= 1'b0;
    end
    else if (latch) begin
      period_dll_shift <= dll_shift;
      period_fll_shift <= fll_shift;
      period_dll_enable <= dll_enable;
      period_fll_enable <= fll_enable;
    end
  end

  // a code aiding after the first sample of the period replaces the rate
  // that this period's computation would set
  logic rate_aided;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_aided <= 1'b0;
    end
    else if (clear || latch) begin
      rate_aided <= 1'b0;
    end
    else if (rate_aid) begin
      rate_aided <= 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Report, taken in the cycle of the period end
  // ------------------------------------------------------------------
  // The period end comes five cycles after the first sample of the next
  // period, so the count of the last sample is rebuilt from the first
  // reads counted since then. The sums are kept without their lowest six
  // bits, and the period results are computed from this copy.
  logic [2:0]         reads_since;
  logic [19:0]        report_count;
  logic               report_flip;
  logic               report_aided;
  logic signed [24:0] report_error;
  logic signed [23:0] report_prompt_i;
  logic signed [23:0] report_prompt_q;
  logic               period_aided;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_since <= '0;
    end
    else if (latch) begin
      reads_since <= '0;
    end
    else if (first_read && reads_since != 3'd7) begin
      reads_since <= reads_since + 3'd1;
    end
  end

  logic report_take;
  logic report_clock;

  assign report_take = period_end & ~clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end
    else begin
      report_valid <= report_take;
    end
  end

  register_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (report_take),
    .test_enable (scan_en),
    .gated_clock (report_clock)
  );

  always_ff @(posedge report_clock or negedge rst_n) begin
    if (!rst_n) begin
      report_count <= '0;
      report_bit <= 1'b0;
      report_flip <= 1'b0;
      report_aided <= 1'b0;
      report_error <= '0;
      report_prompt_i <= '0;
      report_prompt_q <= '0;
    end
    else begin
      report_count <= next_unread - 20'd2 - 20'(reads_since);
      report_bit <= bit_value;
      report_flip <= period_flip;
      report_aided <= period_aided;
      report_error <= error[30:6];
      report_prompt_i <= prompt_i[29:6];
      report_prompt_q <= prompt_q[29:6];
    end
  end

  assign report_data = {{8{report_prompt_q[23]}}, report_prompt_q,
                        {8{report_prompt_i[23]}}, report_prompt_i,
                        {7{report_error[24]}}, report_error,
                        1'b0, report_bit, report_flip, report_aided, 8'd0, report_count};
  assign reference_i = report_prompt_i[23];
  assign reference_q = report_prompt_q[23];

  // ------------------------------------------------------------------
  // Bit decision from the partial prompt or the aiding queue
  // ------------------------------------------------------------------
  logic               period_take;
  logic               period_take_bit;
  logic signed [30:0] dot;
  logic               flip_next;
  logic               bit_next;

  assign dot = (reference_i ? -31'(prompt_i) : 31'(prompt_i))
             + (reference_q ? -31'(prompt_q) : 31'(prompt_q));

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
      flip_next = dot[30];
      bit_next = bit_value ^ dot[30];
    end
  end

  always_ff @(posedge clk) begin
    if (decide_start) begin
      period_take <= take;
      period_take_bit <= take_bit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_value <= 1'b0;
      period_flip <= 1'b0;
      period_aided <= 1'b0;
      have_previous <= 1'b0;
    end
    else if (clear) begin
      bit_value <= 1'b0;
      period_flip <= 1'b0;
      period_aided <= 1'b0;
      have_previous <= 1'b0;
    end
    else begin
      if (decide) begin
        bit_value <= bit_next;
        period_flip <= flip_next;
        period_aided <= period_take;
      end
      if (period_end) begin
        have_previous <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Serial engine for the period results
  // ------------------------------------------------------------------
  // One adder works through the amplitude (17 steps for each of the two
  // prompt sums), the cross product of the FLL (24 steps), the two gain
  // shifts and the rate, all within about 90 cycles. The results wait for the
  // first sample of the next half-block, except the code rate, which is
  // written in the first cycle without a first read, since the NCO rate is
  // neither read back nor used by the re-read.
  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_AMPLITUDE_I,
    ENGINE_AMPLITUDE_Q,
    ENGINE_CROSS,
    ENGINE_FREQUENCY,
    ENGINE_DLL,
    ENGINE_WAIT
  } engine_t;

  localparam logic signed [27:0] STEP_LIMIT = 28'sd33554432;
  localparam logic signed [27:0] FREQUENCY_MAXIMUM = 28'sd8388607;
  localparam logic signed [27:0] FREQUENCY_MINIMUM = -28'sd8388608;

  engine_t            engine;
  logic signed [27:0] accumulator;
  logic [4:0]         count;
  logic               second;
  logic               left;

  function automatic logic signed [27:0] limit(input logic signed [27:0] value,
                                               input logic signed [27:0] low,
                                               input logic signed [27:0] high);
    if (value > high) begin
      limit = high;
    end
    else if (value < low) begin
      limit = low;
    end
    else begin
      limit = value;
    end
  endfunction

  function automatic logic signed [11:0] amplitude_of(input logic signed [27:0] value);
    logic signed [27:0] shifted;
    shifted = value >>> 1;
    if (shifted > 28'sd2047) begin
      amplitude_of = 12'sd2047;
    end
    else if (shifted < -28'sd2048) begin
      amplitude_of = -12'sd2048;
    end
    else begin
      amplitude_of = shifted[11:0];
    end
  endfunction

  // amplitude step, (P * reciprocal) >>> 17 from the lowest bit up
  logic signed [27:0] prompt_operand;
  logic signed [27:0] amplitude_sum;

  assign prompt_operand = (engine == ENGINE_AMPLITUDE_I) ? 28'(report_prompt_i)
                                                         : 28'(report_prompt_q);
  assign amplitude_sum = (accumulator + (reciprocal[count] ? prompt_operand : 28'sd0)) >>> 1;

  // Cross product A_q Ar_i - A_i Ar_q in pairs of steps, negated when the
  // period changed the bit. The operands carry 2^12, so no bit is lost to
  // the shift. The product stays below 2^23 in magnitude, and the shifts
  // that follow limit it at every step to the left, so it needs no limit
  // of its own. The DLL step needs one only to the left for the same
  // reason.
  logic               cross_minus;
  logic               cross_bit;
  logic signed [27:0] cross_operand;
  logic signed [27:0] cross_sum;

  assign cross_minus = (count == 5'd11) ^ report_flip ^ second;
  assign cross_bit = second ? amplitude_q[count[3:0]] : amplitude_i[count[3:0]];
  assign cross_operand = second ? (28'(pending_amplitude_i) <<< 12)
                                : (28'(pending_amplitude_q) <<< 12);
  assign cross_sum = accumulator + (cross_bit ? (cross_minus ? -cross_operand : cross_operand)
                                              : 28'sd0);

  logic [4:0] frequency_distance;
  logic [4:0] dll_distance;

  assign frequency_distance = (period_fll_shift < 5'd16) ? 5'd16 - period_fll_shift
                                                         : period_fll_shift - 5'd16;
  assign dll_distance = (period_dll_shift < 5'd15) ? 5'd15 - period_dll_shift
                                                   : period_dll_shift - 5'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine <= ENGINE_IDLE;
      pending_valid <= 1'b0;
    end
    else if (clear) begin
      engine <= ENGINE_IDLE;
      pending_valid <= 1'b0;
    end
    else if (period_end) begin
      engine <= ENGINE_AMPLITUDE_I;
      pending_valid <= 1'b0;
    end
    else begin
      case (engine)
        ENGINE_AMPLITUDE_I: begin
          if (count == 5'd16) begin
            engine <= ENGINE_AMPLITUDE_Q;
          end
        end
        ENGINE_AMPLITUDE_Q: begin
          if (count == 5'd16) begin
            engine <= ENGINE_CROSS;
          end
        end
        ENGINE_CROSS: begin
          if (count == 5'd11 && second) begin
            engine <= ENGINE_FREQUENCY;
          end
        end
        ENGINE_FREQUENCY: begin
          if (count == 5'd0) begin
            engine <= ENGINE_DLL;
            pending_valid <= 1'b1;
          end
        end
        ENGINE_DLL: begin
          if (count == 5'd0) begin
            engine <= ENGINE_WAIT;
          end
        end
        ENGINE_WAIT: begin
          if (!first_read) begin
            engine <= ENGINE_IDLE;
          end
        end
        default: begin
        end
      endcase
      if (consume) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // the engine registers hold while the engine is idle or waits
  logic engine_step;
  logic engine_clock;

  assign engine_step = period_end
                     | (engine == ENGINE_AMPLITUDE_I) | (engine == ENGINE_AMPLITUDE_Q)
                     | (engine == ENGINE_CROSS) | (engine == ENGINE_FREQUENCY)
                     | (engine == ENGINE_DLL);

  register_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_step),
    .test_enable (scan_en),
    .gated_clock (engine_clock)
  );

  always_ff @(posedge engine_clock) begin
    if (period_end) begin
      accumulator <= '0;
      count <= '0;
    end
    else begin
      case (engine)
        ENGINE_AMPLITUDE_I, ENGINE_AMPLITUDE_Q: begin
          if (count == 5'd16) begin
            accumulator <= '0;
            count <= '0;
            second <= 1'b0;
          end
          else begin
            accumulator <= amplitude_sum;
            count <= count + 5'd1;
          end
        end
        ENGINE_CROSS: begin
          second <= ~second;
          if (!second) begin
            accumulator <= cross_sum;
          end
          else if (count == 5'd11) begin
            accumulator <= cross_sum >>> 1;
            count <= frequency_distance;
            left <= (period_fll_shift < 5'd16);
          end
          else begin
            accumulator <= cross_sum >>> 1;
            count <= count + 5'd1;
          end
        end
        ENGINE_FREQUENCY: begin
          if (count == 5'd0) begin
            accumulator <= 28'(report_error);
            count <= dll_distance;
            left <= (period_dll_shift < 5'd15);
          end
          else begin
            accumulator <= left ? limit(accumulator <<< 1, FREQUENCY_MINIMUM, FREQUENCY_MAXIMUM)
                                : accumulator >>> 1;
            count <= count - 5'd1;
          end
        end
        // ENGINE_DLL, the last state that the gate passes
        default: begin
          if (count == 5'd0) begin
            accumulator <= limit(accumulator + 28'($signed({1'b0, rate_base})), 28'sd0,
                                 28'sd16777215);
          end
          else begin
            accumulator <= left ? limit(accumulator <<< 1, -STEP_LIMIT, STEP_LIMIT)
                                : accumulator >>> 1;
            count <= count - 5'd1;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Period results
  // ------------------------------------------------------------------
  logic result_take;
  logic result_clock;

  assign result_take = ((engine == ENGINE_AMPLITUDE_I) & (count == 5'd16))
                     | ((engine == ENGINE_AMPLITUDE_Q) & (count == 5'd16))
                     | ((engine == ENGINE_FREQUENCY) & (count == 5'd0));

  register_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_take),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    case (engine)
      ENGINE_AMPLITUDE_I: begin
        pending_amplitude_i <= amplitude_of(amplitude_sum);
      end
      ENGINE_AMPLITUDE_Q: begin
        pending_amplitude_q <= amplitude_of(amplitude_sum);
      end
      // ENGINE_FREQUENCY
      default: begin
        pending_frequency <= period_fll_enable ? accumulator[23:0] : 24'd0;
      end
    endcase
  end

  assign rate_write = (engine == ENGINE_WAIT) & ~first_read & ~rate_aided;
  assign rate_value = period_dll_enable ? accumulator[23:0] : rate_base;

endmodule
