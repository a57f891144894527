// ------------------------------------------------------------------
// clock_controller_tb.sv: clock controller mode and pulse testbench
// ------------------------------------------------------------------
`timescale 1ps/1ps

module clock_controller_tb;

  localparam int PERIOD = 8138;
  localparam int SHIFT_PERIOD = 40000;
  localparam longint HALF_TIME = 64'(PERIOD / 2);
  localparam longint PERIOD_TIME = 64'(PERIOD);

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------
  logic functional_clock = 1'b0;
  logic shift_clock = 1'b0;
  logic reset_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_trigger = 1'b0;
  logic clock_out;

  always #(PERIOD / 2) functional_clock = ~functional_clock;

  clock_controller u_controller (
    .functional_clock (functional_clock),
    .shift_clock      (shift_clock),
    .reset_n          (reset_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .test_trigger     (test_trigger),
    .clock_out        (clock_out)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%0t: %s", $time, message);
  endtask

  // ------------------------------------------------------------------
  // Pulse monitor
  // ------------------------------------------------------------------
  // Every high and every low phase of the output must last at least half a functional
  // period, and the mux select may change only while both of its inputs are low.
  longint last_change = 0;
  longint shortest = 64'd1000000;
  int     rising_count = 0;
  longint last_rise = 0;
  longint rise_gap = 0;

  always @(clock_out) begin
    if ($time - last_change < shortest && last_change != 0) begin
      shortest = $time - last_change;
    end
    if ($time - last_change < HALF_TIME && last_change != 0) begin
      fail($sformatf("output phase of %0d ps", $time - last_change));
    end
    last_change = $time;
    if (clock_out === 1'b1) begin
      rising_count++;
      rise_gap = $time - last_rise;
      last_rise = $time;
    end else if (clock_out !== 1'b0 && $time > 3 * PERIOD_TIME) begin
      // the controller's reset is taken at clock edges, so the output is unknown until it acts
      fail("output unknown");
    end
  end

  always @(u_controller.mux_select) begin
    if (u_controller.gated_clock !== 1'b0 || shift_clock !== 1'b0) begin
      fail("mux select changed while an input was high");
    end
    if (u_controller.gate_enable !== 1'b0 && $time > 0) begin
      fail("mux select changed while the gate was open");
    end
  end

  // ------------------------------------------------------------------
  // Steps
  // ------------------------------------------------------------------
  task automatic count_pulses(input int window, input int expected, input string what);
    int start;
    start = rising_count;
    #(window);
    if (rising_count - start != expected) begin
      fail($sformatf("%s: %0d pulses, expected %0d", what, rising_count - start, expected));
    end
  endtask

  task automatic shift_pulses(input int count);
    repeat (count) begin
      #(SHIFT_PERIOD / 2);
      shift_clock = 1'b1;
      #(SHIFT_PERIOD / 2);
      shift_clock = 1'b0;
    end
  endtask

  // a change of test_mode only under reset, at an arbitrary phase of the clock
  task automatic change_test_mode(input logic value);
    #(1234);
    reset_n = 1'b0;
    #(3 * PERIOD + 777);
    test_mode = value;
    #(3 * PERIOD + 555);
    reset_n = 1'b1;
  endtask

  task automatic trigger();
    int start;
    start = rising_count;
    #(2111);
    test_trigger = 1'b1;
    #(10 * PERIOD);
    test_trigger = 1'b0;
    #(10 * PERIOD);
    if (rising_count - start != 2) begin
      fail($sformatf("trigger gave %0d pulses", rising_count - start));
    end
    if (rise_gap != PERIOD_TIME) begin
      fail($sformatf("capture pulses %0d ps apart", rise_gap));
    end
  endtask

  // ------------------------------------------------------------------
  // Main sequence
  // ------------------------------------------------------------------
  initial begin
    // functional mode, in and out of reset, trigger ignored
    #(5 * PERIOD + 300);
    reset_n = 1'b1;
    count_pulses(100 * PERIOD, 100, "functional");
    test_trigger = 1'b1;
    count_pulses(20 * PERIOD, 20, "functional with trigger");
    test_trigger = 1'b0;

    // enter test mode under reset with scan_en high, then shift
    scan_en = 1'b1;
    change_test_mode(1'b1);
    count_pulses(20 * PERIOD, 0, "shift mode without shift clock");
    fork
      shift_pulses(25);
      count_pulses(25 * SHIFT_PERIOD + PERIOD, 25, "shift");
    join

    // capture, two pulses per trigger, with shift between captures
    for (int capture_round = 0; capture_round < 3; capture_round++) begin
      #(SHIFT_PERIOD);
      scan_en = 1'b0;
      count_pulses(20 * PERIOD, 0, "capture mode before the trigger");
      trigger();
      trigger();
      #(SHIFT_PERIOD);
      scan_en = 1'b1;
      fork
        shift_pulses(8);
        count_pulses(8 * SHIFT_PERIOD + PERIOD, 8, "shift between captures");
      join
    end

    // a trigger in shift mode gives no pulse
    trigger_in_shift();

    // reset during shift is held off, so shifting goes on
    reset_n = 1'b0;
    fork
      shift_pulses(4);
      count_pulses(4 * SHIFT_PERIOD + PERIOD, 4, "shift during reset");
    join
    reset_n = 1'b1;

    // leave test mode under reset, back to the functional clock
    scan_en = 1'b0;
    #(SHIFT_PERIOD);
    change_test_mode(1'b0);
    #(10 * PERIOD);
    count_pulses(50 * PERIOD, 50, "functional after test mode");

    // enter capture mode directly with scan_en low, then leave it
    change_test_mode(1'b1);
    #(10 * PERIOD);
    count_pulses(20 * PERIOD, 0, "capture mode entered under reset");
    trigger();
    change_test_mode(1'b0);
    #(10 * PERIOD);
    count_pulses(30 * PERIOD, 30, "functional after capture mode");

    $display("shortest output phase %0d ps", shortest);
    if (errors != 0) begin
      $fatal(1, "FAIL clock_controller_tb with %0d errors", errors);
    end
    $display("PASS clock_controller_tb");
    $finish;
  end

  task automatic trigger_in_shift();
    int start;
    start = rising_count;
    test_trigger = 1'b1;
    #(10 * PERIOD);
    test_trigger = 1'b0;
    #(10 * PERIOD);
    if (rising_count != start) begin
      fail("pulses from a trigger during shift");
    end
  endtask

endmodule
