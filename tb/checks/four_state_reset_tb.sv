// ------------------------------------------------------------------
// four_state_reset_tb.sv: no unknown outputs after reset
// ------------------------------------------------------------------
`timescale 1ns/1ps

module four_state_reset_tb;

  // ------------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------------
  // the outputs are checked from this clk_dsp edge after dsp_rst_n falls
  parameter int RESET_ACT_CYCLES = 2;

  parameter int POWER_UP_CYCLES = 6;
  parameter int RESET_CYCLES = 24;
  parameter int ADC_RELEASE_CYCLE = 16;
  parameter int VALID_OUTPUTS = 256;
  parameter int TAIL_CYCLES = 1024;
  parameter int WATCHDOG_CYCLES = 12000;

  localparam real DSP_HALF_PERIOD = 4.069;
  localparam real ADC_HALF_PERIOD = 8.138;
  localparam real SHIFT_HALF_PERIOD = 20.0;
  localparam real ADC_PHASE = 2.917;
  localparam real INPUT_DELAY = 1.0;

  localparam logic [31:0] NO_OPERATION = 32'h0000_0000;
  localparam logic [31:0] WRITE_ONE_REGISTER = 32'h1000_0002;
  localparam logic [31:0] CAPTURE_CONTROL = 32'h0000_1000;
  localparam logic [31:0] LOCK_ENABLE = 32'h0000_0001;
  localparam logic [31:0] FILLER = 32'h0000_0000;
  localparam logic [31:0] RESET_NOTICE = 32'h6000_0000;
  localparam logic [31:0] RESTART_NOTICE = 32'h5000_0000;

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------
  logic        clk_dsp = 1'b0;
  logic        clk_adc = 1'b0;
  logic        clk_shift = 1'b0;
  logic        dsp_rst_n = 1'b1;
  logic        adc_rst_n = 1'b1;
  logic [9:0]  adc_data = '0;
  logic        adc_q = 1'b0;
  logic [31:0] cmd_data = '0;
  logic        cmd_last = 1'b0;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [31:0] rsp_data;
  logic        rsp_last;
  logic        rsp_valid;
  logic        rsp_ready = 1'b1;
  logic [7:0]  out_i;
  logic [7:0]  out_q;
  logic        out_valid;
  logic        test_mode = 1'b0;
  logic        test_trigger = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // the default channel count, because a netlist has no parameters
`ifdef AGRAFFE_ISU_2CH
  agraffe_isu_2ch dut (
`else
  agraffe_isu dut (
`endif
    .clk_dsp      (clk_dsp),
    .clk_adc      (clk_adc),
    .clk_shift    (clk_shift),
    .dsp_rst_n    (dsp_rst_n),
    .adc_rst_n    (adc_rst_n),
    .adc_data     (adc_data),
    .adc_q        (adc_q),
    .cmd_data     (cmd_data),
    .cmd_last     (cmd_last),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .rsp_data     (rsp_data),
    .rsp_last     (rsp_last),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .out_i        (out_i),
    .out_q        (out_q),
    .out_valid    (out_valid),
    .test_mode    (test_mode),
    .test_trigger (test_trigger),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------
  always #(DSP_HALF_PERIOD) clk_dsp = ~clk_dsp;

  initial begin
    #(ADC_PHASE);
    forever begin
      clk_adc = 1'b1;
      #(ADC_HALF_PERIOD);
      clk_adc = 1'b0;
      #(ADC_HALF_PERIOD);
    end
  end

  // the shift clock runs but is not selected in functional mode
  always #(SHIFT_HALF_PERIOD) clk_shift = ~clk_shift;

  int dsp_cycle = 0;

  always @(posedge clk_dsp) begin
    dsp_cycle <= dsp_cycle + 1;
  end

  // ------------------------------------------------------------------
  // ADC source
  // ------------------------------------------------------------------
  // I and Q halves alternate, with values from a 16-bit LFSR, so every
  // input is known from the first edge on.
  logic [15:0] lfsr = 16'hACE1;

  always @(posedge clk_adc) begin
    #(INPUT_DELAY);
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    adc_data = lfsr[9:0];
    adc_q = ~adc_q;
  end

  // ------------------------------------------------------------------
  // Failure reporting
  // ------------------------------------------------------------------
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("CHECK FAIL: cycle %0d: %s", dsp_cycle, message);
    end
  endfunction

  // ------------------------------------------------------------------
  // Output monitor
  // ------------------------------------------------------------------
  // Outputs change only after rising edges of clk_dsp, so they are
  // sampled at the falling edge.
  logic armed = 1'b0;
  int   valid_count = 0;
  int   unknown_control = 0;
  int   unknown_data = 0;
  int   nonzero_idle = 0;

  always @(negedge clk_dsp) begin
    if (armed) begin
      if ($isunknown({cmd_ready, rsp_valid, rsp_last, out_valid, scan_out})) begin
        unknown_control++;
        fail($sformatf("control output unknown: cmd_ready %b rsp_valid %b rsp_last %b out_valid %b scan_out %b",
                       cmd_ready, rsp_valid, rsp_last, out_valid, scan_out));
      end
      if ($isunknown(rsp_data)) begin
        unknown_data++;
        fail($sformatf("rsp_data unknown (%h) with rsp_valid %b", rsp_data, rsp_valid));
      end
      if ($isunknown({out_i, out_q})) begin
        unknown_data++;
        fail($sformatf("out_i %h out_q %h unknown with out_valid %b", out_i, out_q, out_valid));
      end
      if (out_valid === 1'b0 && {out_i, out_q} !== 16'h0000) begin
        nonzero_idle++;
        fail($sformatf("out_i %h out_q %h not zero while out_valid is low", out_i, out_q));
      end
      if (out_valid === 1'b1) begin
        valid_count++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Response monitor
  // ------------------------------------------------------------------
  // rsp_ready stays high, so every word offered is taken at the next edge.
  logic [31:0] responses [$];

  always @(negedge clk_dsp) begin
    if (armed && rsp_valid === 1'b1) begin
      if (rsp_last !== 1'b1) begin
        fail($sformatf("response %h without rsp_last", rsp_data));
      end
      responses.push_back(rsp_data);
      $display("cycle %0d: response %h", dsp_cycle, rsp_data);
    end
  end

  // ------------------------------------------------------------------
  // Command driver
  // ------------------------------------------------------------------
  task automatic send_word(input logic [31:0] word, input logic last);
    logic taken;
    cmd_data = word;
    cmd_last = last;
    cmd_valid = 1'b1;
    taken = 1'b0;
    while (!taken) begin
      @(negedge clk_dsp);
      taken = cmd_ready === 1'b1;
      @(posedge clk_dsp);
    end
    #(INPUT_DELAY);
    cmd_valid = 1'b0;
    cmd_last = 1'b0;
    cmd_data = '0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk_dsp);
    end
  endtask

  // ------------------------------------------------------------------
  // Phases
  // ------------------------------------------------------------------
  logic [31:0] expected_responses [$];

  task automatic enable_lock();
    send_word(NO_OPERATION, 1'b1);
    send_word(WRITE_ONE_REGISTER, 1'b0);
    send_word(CAPTURE_CONTROL, 1'b0);
    send_word(LOCK_ENABLE, 1'b1);
  endtask

  // waits for the first valid outputs of a lock and runs on for a few frames
  task automatic run_to_output(input string phase_name);
    int start_cycle;
    int start_count;
    int first_cycle;
    start_cycle = dsp_cycle;
    start_count = valid_count;
    first_cycle = 0;
    while (valid_count - start_count < VALID_OUTPUTS && dsp_cycle < start_cycle + WATCHDOG_CYCLES) begin
      @(posedge clk_dsp);
      if (first_cycle == 0 && valid_count > start_count) begin
        first_cycle = dsp_cycle;
      end
    end
    wait_cycles(TAIL_CYCLES);
    if (valid_count - start_count < VALID_OUTPUTS) begin
      fail($sformatf("%s: %0d valid outputs within %0d cycles", phase_name, valid_count - start_count, WATCHDOG_CYCLES));
    end
    $display("%s: from cycle %0d, first out_valid in cycle %0d, %0d valid outputs by cycle %0d",
             phase_name, start_cycle, first_cycle, valid_count - start_count, dsp_cycle);
  endtask

  // ------------------------------------------------------------------
  // Main sequence
  // ------------------------------------------------------------------
  int reset_cycle;

  initial begin
    // registers and memories start unknown, with the resets released
    // The RTL assertions fail on unknown operands, so they stay off until the reset has acted.
    $assertoff(0, dut);
    wait_cycles(POWER_UP_CYCLES);
    #(INPUT_DELAY);
    dsp_rst_n = 1'b0;
    adc_rst_n = 1'b0;
    reset_cycle = dsp_cycle;

    // both resets, the adc one released first
    fork
      begin
        wait_cycles(RESET_ACT_CYCLES);
        armed = 1'b1;
        $asserton(0, dut);
      end
      begin
        wait_cycles(ADC_RELEASE_CYCLE);
        #(INPUT_DELAY);
        adc_rst_n = 1'b1;
      end
    join
    wait_cycles(RESET_CYCLES - ADC_RELEASE_CYCLE);
    #(INPUT_DELAY);
    dsp_rst_n = 1'b1;
    $display("both resets asserted in cycle %0d, outputs checked from cycle %0d, dsp_rst_n released in cycle %0d",
             reset_cycle, reset_cycle + RESET_ACT_CYCLES, dsp_cycle);
    enable_lock();
    expected_responses = '{FILLER, RESET_NOTICE, RESTART_NOTICE};
    run_to_output("first lock");

    // dsp reset alone while the output runs
    #(INPUT_DELAY + 2.5);
    dsp_rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    #(INPUT_DELAY);
    dsp_rst_n = 1'b1;
    enable_lock();
    expected_responses = '{FILLER, RESET_NOTICE, RESTART_NOTICE, FILLER, RESET_NOTICE, RESTART_NOTICE};
    run_to_output("lock after a dsp reset");

    // adc reset alone while the output runs, after which the capture unit locks by itself
    @(posedge clk_adc);
    #(INPUT_DELAY);
    adc_rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    @(posedge clk_adc);
    #(INPUT_DELAY);
    adc_rst_n = 1'b1;
    expected_responses.push_back(RESTART_NOTICE);
    run_to_output("lock after an adc reset");

    // ------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------
    if (responses != expected_responses) begin
      fail($sformatf("responses %p, expected %p", responses, expected_responses));
    end
    $display("samples with an unknown control output %0d, unknown data %0d, nonzero idle output %0d",
             unknown_control, unknown_data, nonzero_idle);
    if (errors != 0) begin
      $fatal(1, "CHECK FAIL four_state_reset_tb: %0d errors", errors);
    end
    $display("CHECK PASS four_state_reset_tb");
    $finish;
  end

endmodule
