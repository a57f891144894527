// ------------------------------------------------------------------
// clock_controller.sv: functional, shift and capture clock selection
// ------------------------------------------------------------------
module clock_controller (
  input  logic functional_clock,
  input  logic shift_clock,
  input  logic reset_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic test_trigger,
  output logic clock_out
);

  // ------------------------------------------------------------------
  // Controller reset and retiming
  // ------------------------------------------------------------------
  logic controller_reset_n;
  logic test_mode_retimed;
  logic test_mode_delayed;
  logic trigger_retimed;
  logic trigger_previous;
  logic trigger_rise;

  // The gate enable and the mux select may only change at a clock edge, so the controller's reset,
  // and the hold of that reset during shift, are both taken at an edge. An asynchronous assertion,
  // or a fall of scan_en under reset, opened the closed gate just ahead of a rising edge and cut
  // the first pulse short.
  logic reset_request_n;

  assign reset_request_n = reset_n | scan_en;

  synchronizer #(
    .WIDTH (1)
  ) u_reset_sync (
    .clk      (functional_clock),
    .rst_n    (1'b1),
    .data_in  (reset_request_n),
    .data_out (controller_reset_n)
  );

  synchronizer #(
    .WIDTH (1)
  ) u_test_mode_sync (
    .clk      (functional_clock),
    .rst_n    (controller_reset_n),
    .data_in  (test_mode),
    .data_out (test_mode_retimed)
  );

  synchronizer #(
    .WIDTH (1)
  ) u_trigger_sync (
    .clk      (functional_clock),
    .rst_n    (controller_reset_n),
    .data_in  (test_trigger),
    .data_out (trigger_retimed)
  );

  assign trigger_rise = trigger_retimed & ~trigger_previous;

  // ------------------------------------------------------------------
  // Gate enable and mux select
  // ------------------------------------------------------------------
  logic gate_enable;
  logic second_pulse;
  logic select_test;
  logic functional;
  logic mux_select;

  // The gate opens only when both copies of test_mode are low and closes as soon as the
  // retimed copy rises, while the select follows both copies. The select therefore changes
  // one cycle after the gate has closed, and one cycle before it opens again.
  assign functional = ~(test_mode_retimed | test_mode_delayed);

  always_ff @(posedge functional_clock or negedge controller_reset_n) begin
    if (!controller_reset_n) begin
      test_mode_delayed <= 1'b0;
      select_test <= 1'b0;
      trigger_previous <= 1'b0;
    end else begin
      test_mode_delayed <= test_mode_retimed;
      select_test <= test_mode_retimed & test_mode_delayed;
      trigger_previous <= trigger_retimed;
    end
  end

  // two pulses per trigger in test mode
  always_ff @(posedge functional_clock or negedge controller_reset_n) begin
    if (!controller_reset_n) begin
      gate_enable <= 1'b1;
      second_pulse <= 1'b0;
    end else if (trigger_rise && select_test) begin
      gate_enable <= 1'b1;
      second_pulse <= 1'b1;
    end else if (second_pulse) begin
      gate_enable <= 1'b1;
      second_pulse <= 1'b0;
    end else begin
      gate_enable <= functional;
    end
  end

  // scan_en changes only while both mux inputs are low
  assign mux_select = select_test & scan_en;

  // ------------------------------------------------------------------
  // Clock cells
  // ------------------------------------------------------------------
  logic gated_clock;

  clock_gate u_clock_gate (
    .clk         (functional_clock),
    .enable      (gate_enable),
    .gated_clock (gated_clock)
  );

  clock_mux u_clock_mux (
    .clock0    (gated_clock),
    .clock1    (shift_clock),
    .select    (mux_select),
    .clock_out (clock_out)
  );

endmodule
