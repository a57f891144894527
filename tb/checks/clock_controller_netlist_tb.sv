// ------------------------------------------------------------------
// clock_controller_netlist_tb.sv: controller pulses over a phase sweep
// ------------------------------------------------------------------
`timescale 1ps/1ps

module clock_controller_netlist_tb;

  // ------------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------------
  parameter int PERIOD = 8138;
  parameter int SHIFT_PERIOD = 40000;
  parameter int STEPS = 50;

  // allowed shortening of a phase by unequal rise and fall delays
  parameter int DISTORTION = 0;

  // largest delay from a clock input to clock_out, and whether delays are annotated
  parameter int INSERTION_LIMIT = 1000;
  parameter bit TIMED = 1'b0;

  localparam int HALF = PERIOD / 2;
  localparam int SHIFT_HALF = SHIFT_PERIOD / 2;
  localparam int SHIFT_PULSES = 6;
  localparam int WINDOW_CYCLES = 20;
  localparam int SETTLE_CYCLES = 10;

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------
  logic functional_clock = 1'b0;
  logic shift_clock = 1'b0;
  logic reset_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_trigger = 1'b0;
  wire  clock_out;

  clock_controller dut (
    .functional_clock (functional_clock),
    .shift_clock      (shift_clock),
    .reset_n          (reset_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .test_trigger     (test_trigger),
    .clock_out        (clock_out)
  );

  initial begin
    #(HALF);
    forever begin
      functional_clock = 1'b1;
      #(HALF);
      functional_clock = 1'b0;
      #(PERIOD - HALF);
    end
  end

  // ------------------------------------------------------------------
  // Failure reporting
  // ------------------------------------------------------------------
  int    errors = 0;
  int    step = 0;
  string stage = "start";

  // stage lines let violation reports be matched to the stimulus
  function automatic void set_stage(input string name);
    stage = name;
    $display("STAGE %0t step %0d %s", $time, step, name);
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("CHECK FAIL: step %0d, %s, %0t: %s", step, stage, $time, message);
    end
  endfunction

  // ------------------------------------------------------------------
  // Output monitor
  // ------------------------------------------------------------------
  // Every high and low phase at clock_out must last at least half a
  // functional period, less the distortion allowed for timed runs.
  logic   armed = 1'b0;
  longint last_change = 0;
  longint shortest_high = 64'd1000000000;
  longint shortest_low = 64'd1000000000;
  longint output_rises [$];
  longint functional_rises [$];
  longint shift_rises [$];

  always @(clock_out) begin
    if (armed) begin
      if ($isunknown(clock_out)) begin
        fail("clock_out unknown");
      end else begin
        if (clock_out === 1'b0 && $time - last_change < shortest_high) begin
          shortest_high = $time - last_change;
        end
        if (clock_out === 1'b1 && $time - last_change < shortest_low) begin
          shortest_low = $time - last_change;
        end
        if ($time - last_change < HALF - DISTORTION) begin
          fail($sformatf("%s phase of %0d ps", clock_out ? "low" : "high", $time - last_change));
        end
      end
      if (clock_out === 1'b1) begin
        output_rises.push_back($time);
      end
    end
    last_change = $time;
  end

  always @(reset_n or test_mode or scan_en or test_trigger) begin
    $display("CONTROL %0t reset_n %b test_mode %b scan_en %b test_trigger %b",
             $time, reset_n, test_mode, scan_en, test_trigger);
  end

  always @(posedge functional_clock) begin
    functional_rises.push_back($time);
  end

  always @(posedge shift_clock) begin
    shift_rises.push_back($time);
  end

  // ------------------------------------------------------------------
  // Pulse checks
  // ------------------------------------------------------------------
  function automatic int rises_between(input longint from_time, input longint to_time);
    int count;
    count = 0;
    foreach (output_rises[index]) begin
      if (output_rises[index] >= from_time && output_rises[index] < to_time) begin
        count++;
      end
    end
    return count;
  endfunction

  // every output rise in the window follows a source rise within the insertion limit
  longint least_insertion = 64'd1000000000;
  longint most_insertion = 0;

  function automatic void check_source(input longint from_time, input longint to_time,
                                       input longint source_rises [$], input string source);
    foreach (output_rises[index]) begin
      if (output_rises[index] >= from_time && output_rises[index] < to_time) begin
        logic   found;
        longint delay;
        found = 1'b0;
        foreach (source_rises[source_index]) begin
          delay = output_rises[index] - source_rises[source_index];
          if (delay >= 0 && delay <= INSERTION_LIMIT) begin
            found = 1'b1;
            if (delay < least_insertion) least_insertion = delay;
            if (delay > most_insertion) most_insertion = delay;
          end
        end
        if (!found) begin
          fail($sformatf("output rise at %0t follows no rise of %s", output_rises[index], source));
        end
      end
    end
  endfunction

  // every output rise in the window is exactly one period after the one before
  function automatic void check_spacing(input longint from_time, input longint to_time, input int spacing);
    longint previous;
    previous = -1;
    foreach (output_rises[index]) begin
      if (output_rises[index] >= from_time && output_rises[index] < to_time) begin
        if (previous >= 0 && output_rises[index] - previous != spacing) begin
          fail($sformatf("output rises %0d ps apart, expected %0d", output_rises[index] - previous, spacing));
        end
        previous = output_rises[index];
      end
    end
  endfunction

  function automatic void expect_rises(input longint from_time, input longint to_time, input int expected);
    int count;
    count = rises_between(from_time, to_time);
    if (count != expected) begin
      fail($sformatf("%0d output pulses, expected %0d", count, expected));
    end
  endfunction

  // ------------------------------------------------------------------
  // Stimulus steps
  // ------------------------------------------------------------------
  int phase = 0;

  task automatic cycles(input int count);
    repeat (count) begin
      @(posedge functional_clock);
    end
  endtask

  // the next change comes at the swept phase after a functional rising edge
  task automatic at_phase();
    @(posedge functional_clock);
    #(phase);
  endtask

  task automatic functional_window();
    longint start;
    set_stage("functional");
    cycles(SETTLE_CYCLES);
    start = $time;
    cycles(WINDOW_CYCLES);
    expect_rises(start, $time, WINDOW_CYCLES);
    check_spacing(start, $time, PERIOD);
    check_source(start, $time, functional_rises, "the functional clock");
  endtask

  task automatic quiet_window(input string name);
    longint start;
    set_stage(name);
    start = $time;
    cycles(WINDOW_CYCLES);
    expect_rises(start, $time, 0);
  endtask

  // test_trigger stays high and then low for four functional periods each
  task automatic trigger(input int expected);
    longint start;
    longint first;
    set_stage(expected == 0 ? "trigger in shift" : "capture");
    at_phase();
    test_trigger = 1'b1;
    start = $time;
    cycles(4);
    at_phase();
    test_trigger = 1'b0;
    cycles(SETTLE_CYCLES);
    expect_rises(start, $time, expected);
    if (expected == 2) begin
      check_spacing(start, $time, PERIOD);
      check_source(start, $time, functional_rises, "the functional clock");
      first = 0;
      foreach (output_rises[index]) begin
        if (first == 0 && output_rises[index] >= start) begin
          first = output_rises[index];
        end
      end
      if (first - start <= 3 * PERIOD || first - start > 4 * PERIOD + INSERTION_LIMIT) begin
        fail($sformatf("first capture pulse %0d ps after the trigger", first - start));
      end
    end
  endtask

  // clk_shift is low for half a shift period around every change of scan_en
  task automatic set_scan_en(input logic value);
    #(SHIFT_HALF);
    at_phase();
    scan_en = value;
    #(SHIFT_HALF);
  endtask

  task automatic shift(input int count);
    longint start;
    set_stage("shift");
    at_phase();
    start = $time;
    repeat (count) begin
      #(SHIFT_HALF);
      shift_clock = 1'b1;
      #(SHIFT_HALF);
      shift_clock = 1'b0;
    end
    expect_rises(start, $time, count);
    check_spacing(start, $time, SHIFT_PERIOD);
    check_source(start, $time, shift_rises, "clk_shift");
  endtask

  // test_mode changes only while reset_n is asserted
  task automatic change_test_mode(input logic value);
    set_stage(value ? "enter test mode" : "leave test mode");
    at_phase();
    reset_n = 1'b0;
    cycles(3);
    at_phase();
    test_mode = value;
    cycles(3);
    at_phase();
    reset_n = 1'b1;
    cycles(SETTLE_CYCLES);
  endtask

  // ------------------------------------------------------------------
  // Phase sweep
  // ------------------------------------------------------------------
  initial begin
    #(PERIOD / 4);
    reset_n = 1'b0;
    // the controller takes its reset at the second functional edge, and its output is unknown before
    cycles(3);
    armed = 1'b1;
    cycles(2);
    reset_n = 1'b1;

    for (step = 0; step < STEPS; step++) begin
      phase = step * PERIOD / STEPS;
      output_rises.delete();
      functional_rises.delete();
      shift_rises.delete();

      // functional clock, with a trigger that must change nothing
      functional_window();
      at_phase();
      test_trigger = 1'b1;
      functional_window();
      at_phase();
      test_trigger = 1'b0;
      functional_window();

      // capture mode entered with scan_en low, then shift and capture again
      change_test_mode(1'b1);
      quiet_window("capture idle");
      trigger(2);
      set_scan_en(1'b1);
      quiet_window("shift idle");
      shift(SHIFT_PULSES);
      set_scan_en(1'b0);
      quiet_window("capture idle after shift");
      trigger(2);

      // a trigger during shift stays behind the mux
      set_scan_en(1'b1);
      trigger(0);
      shift(2);
      set_scan_en(1'b0);
      trigger(2);

      // back to the functional clock with scan_en low
      change_test_mode(1'b0);
      functional_window();

      // shift mode entered with scan_en high, then scan_en falls under reset
      set_scan_en(1'b1);
      change_test_mode(1'b1);
      shift(SHIFT_PULSES);
      set_stage("scan_en falls under reset");
      at_phase();
      reset_n = 1'b0;
      cycles(3);
      set_scan_en(1'b0);
      cycles(3);
      at_phase();
      reset_n = 1'b1;
      cycles(SETTLE_CYCLES);
      quiet_window("capture idle after reset");
      trigger(2);

      // shift mode left with scan_en high
      set_scan_en(1'b1);
      shift(2);
      change_test_mode(1'b0);
      functional_window();
      set_scan_en(1'b0);
      functional_window();
    end

    $display("period %0d ps, %0d phase steps, shortest high phase %0d ps, shortest low phase %0d ps",
             PERIOD, STEPS, shortest_high, shortest_low);
    $display("insertion delay from %0d to %0d ps", least_insertion, most_insertion);
    if (TIMED && least_insertion == 0) begin
      fail("timed run without delays at the output");
    end
    if (!TIMED && most_insertion != 0) begin
      fail("delays at the output in a run without timing");
    end
    if (errors != 0) begin
      $fatal(1, "CHECK FAIL clock_controller_netlist_tb: %0d errors", errors);
    end
    $display("CHECK PASS clock_controller_netlist_tb");
    $finish;
  end

endmodule
