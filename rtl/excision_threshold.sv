// ------------------------------------------------------------------
// excision_threshold.sv: bin count and slow threshold loop
// ------------------------------------------------------------------
module excision_threshold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bin_valid,
  input  logic        bin_first,
  input  logic        bin_above,
  input  logic [7:0]  bin_index,
  input  logic [3:0]  step_shift,
  input  logic [8:0]  target,
  input  logic [31:0] threshold_min,
  input  logic [31:0] threshold_max,
  input  logic        threshold_write,
  input  logic [31:0] threshold_wdata,
  input  logic        hold,
  output logic [31:0] threshold,
  output logic [8:0]  excision_count
);

  // ------------------------------------------------------------------
  // Bins above the threshold in the current block
  // ------------------------------------------------------------------
  logic [8:0] running_count;
  logic       block_end;
  logic       block_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_count <= '0;
      block_end <= 1'b0;
      block_first <= 1'b0;
    end else begin
      if (bin_valid)
        running_count <= ((bin_index == 8'd0) ? 9'd0 : running_count) + {8'd0, bin_above};
      block_end <= bin_valid && (bin_index == 8'd255);
      if (bin_valid && (bin_index == 8'd255))
        block_first <= bin_first;
    end
  end

  // ------------------------------------------------------------------
  // Loop step, direction and sum
  // ------------------------------------------------------------------
  logic        step_valid;
  logic        raise;
  logic        lower;
  logic [31:0] step;
  logic        sum_valid;
  logic [32:0] sum;
  logic        block_end_clock;
  logic        sum_clock;

  // a threshold write cancels an update in flight, so the written value
  // stands, and HOLD drops the update of the block just ended
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      raise <= 1'b0;
      lower <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      step_valid <= block_end && !block_first && !threshold_write;
      raise <= running_count > target;
      lower <= running_count < target;
      sum_valid <= step_valid && !threshold_write && !hold;
    end
  end

  // count and step of the block just ended
  register_clock_gate u_block_end_gate (
    .clk         (clk),
    .enable      (block_end),
    .test_enable (scan_en),
    .gated_clock (block_end_clock)
  );

  always_ff @(posedge block_end_clock or negedge rst_n) begin
    if (!rst_n)
      excision_count <= '0;
    else
      excision_count <= running_count;
  end

  always_ff @(posedge block_end_clock) begin
    step <= threshold >> step_shift;
  end

  register_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (step_valid),
    .test_enable (scan_en),
    .gated_clock (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    if (raise)
      sum <= {1'b0, threshold} + {1'b0, step};
    else if (lower)
      sum <= {1'b0, threshold} - {1'b0, step};
    else
      sum <= {1'b0, threshold};
  end

  // ------------------------------------------------------------------
  // Clamp and threshold register
  // ------------------------------------------------------------------
  logic        above_maximum;
  logic        below_minimum;
  logic        limits_crossed;
  logic [31:0] clamped;
  logic        threshold_clock;

  // the minimum wins when the limits are crossed
  assign above_maximum = sum > {1'b0, threshold_max};
  assign below_minimum = sum < {1'b0, threshold_min};
  assign limits_crossed = threshold_max < threshold_min;

  always_comb begin
    if (below_minimum)
      clamped = threshold_min;
    else if (above_maximum)
      clamped = limits_crossed ? threshold_min : threshold_max;
    else
      clamped = sum[31:0];
  end

  register_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (threshold_write || sum_valid),
    .test_enable (scan_en),
    .gated_clock (threshold_clock)
  );

  always_ff @(posedge threshold_clock or negedge rst_n) begin
    if (!rst_n)
      threshold <= 32'hFFFF_FFFF;
    else if (threshold_write)
      threshold <= threshold_wdata;
    else
      threshold <= clamped;
  end

endmodule
