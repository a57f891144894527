// ------------------------------------------------------------------
// short_reset_tb.sv: short dsp reset pulses, functional and capture mode
// ------------------------------------------------------------------
`timescale 1ns/1ps

module short_reset_tb;

  // ------------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------------
  localparam real DSP_PERIOD        = 8.138;
  localparam real DSP_HALF_PERIOD   = 4.069;
  localparam real ADC_HALF_PERIOD   = 8.138;
  localparam real SHIFT_HALF_PERIOD = 20.0;
  localparam real ADC_PHASE         = 2.917;
  localparam real INPUT_DELAY       = 1.0;
  localparam real WATCHDOG_NS       = 250000.0;

  // pulses, timed from the rising edge that starts the pulse's cycle
  parameter real SHORT_FALL     = 1.5;
  parameter real SHORT_WIDTH    = 3.0;
  parameter real SPANNING_FALL  = 6.0;
  parameter real SPANNING_WIDTH = 5.0;

  // cycle of the command unit reset, counted from the pulse's cycle
  localparam int SPANNING_RESET_CYCLE = 2;
  localparam int SHORT_RESET_CYCLE    = 3;

  // the filler word is offered in the third cycle after the reset ends
  localparam int FILLER_AFTER_RESET = 3;

  localparam int POWER_UP_CYCLES    = 16;
  localparam int ADC_RELEASE_CYCLE  = 8;
  localparam int COMMAND_START      = 20;
  localparam int READY_WATCH_BEFORE = 4;
  localparam int LOCK_OUTPUTS       = 8;
  localparam int LOCK_LIMIT         = 5000;
  localparam int RESPONSE_LIMIT     = 800;
  localparam int QUIET_CYCLES       = 64;
  localparam int NO_CYCLE           = 32'h7fff_ffff;

`ifdef AGRAFFE_ISU_2CH
  localparam int NUM_CHANNELS = 2;
`else
  localparam int NUM_CHANNELS = 1;
`endif

  // ------------------------------------------------------------------
  // Packet words
  // ------------------------------------------------------------------
  localparam logic [31:0] NO_OPERATION   = 32'h0000_0000;
  localparam logic [31:0] FILLER         = 32'h0000_0000;
  localparam logic [31:0] RESET_NOTICE   = 32'h6000_0000;
  localparam logic [31:0] RESTART_NOTICE = 32'h5000_0000;
  localparam logic [31:0] LOCK_ENABLE    = 32'h0000_0001;

  localparam logic [15:0] COMMAND_BASE  = 16'h0000;
  localparam logic [15:0] CAPTURE_BASE  = 16'h1000;
  localparam logic [15:0] EXCISION_BASE = 16'h2000;
  localparam logic [15:0] OUTPUT_BASE   = 16'h3000;
  localparam logic [15:0] CHANNEL_BASE  = 16'h4000;

  // ------------------------------------------------------------------
  // Register values
  // ------------------------------------------------------------------
  typedef logic [31:0] word_list_t [$];

  // written before each pulse, each unlike its reset value
  localparam logic [31:0] EXCISION_CONTROL = 32'h0000_0351;
  localparam logic [31:0] EXCISION_TARGET  = 32'h0000_0020;
  localparam logic [31:0] OUT_SHIFT        = 32'h0000_0009;
  localparam logic [31:0] CHANNEL_CONTROL  = 32'h0000_0006;

  // channel offsets 0x002 to 0x00B
  word_list_t channel_settings = '{
    32'd511,          // code length
    32'h0123_4500,    // carrier frequency
    32'h4000_0000,    // carrier phase
    32'h0000_1234,    // code rate
    32'd5,            // code chip
    32'h0080_0000,    // code fraction
    32'd100,          // hold
    32'h0000_8312,    // reciprocal
    32'd3,            // DLL shift
    32'd5             // FLL shift
  };

  // Reset values after a dsp reset, with adc_rst_n high. LOCK_STATUS
  // resets to 0; its ADC_RESET bit reads 1 only while the adc domain is
  // in reset.
  word_list_t command_reset  = '{32'h4147_0100 | NUM_CHANNELS, 32'h0000_0002, 32'd0, 32'd0, 32'd0};
  word_list_t capture_reset  = '{32'd0, 32'd0, 32'd0, 32'd0};
  word_list_t excision_reset = '{32'h0000_0430, 32'd8, 32'hFFFF_FFFF, 32'h0000_1000, 32'hFFFF_FFFF, 32'd0};
  word_list_t output_reset   = '{32'd6};
  word_list_t channel_reset  = '{32'd0, 32'd0, 32'd1023, 32'd0, 32'd0, 32'd0,
                                 32'd0, 32'd0, 32'd64, 32'd0, 32'd0, 32'd0};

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

  always #(SHIFT_HALF_PERIOD) clk_shift = ~clk_shift;

  // Cycle k starts at the k-th rising edge of clk_dsp.
  int dsp_cycle = 0;

  always @(posedge clk_dsp) begin
    dsp_cycle <= dsp_cycle + 1;
  end

  // ------------------------------------------------------------------
  // ADC source
  // ------------------------------------------------------------------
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
  string phase_name = "power-up";

  function automatic void fail(input string reason);
    $display("CHECK FAIL short_reset_tb: %s, cycle %0d: %s", phase_name, dsp_cycle, reason);
    $fatal(1, "short_reset_tb stopped at its first failure");
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog after %0.0f ns", WATCHDOG_NS));
  end

  // ------------------------------------------------------------------
  // Pulse state
  // ------------------------------------------------------------------
  // Outputs change only after rising edges of clk_dsp, so every monitor
  // samples at the falling edge.
  logic armed = 1'b0;
  logic ready_watch = 1'b0;
  logic after_pulse = 1'b0;
  logic outputs_quiet = 1'b0;
  int   pulse_cycle = NO_CYCLE;
  int   reset_first = NO_CYCLE;
  int   reset_last = NO_CYCLE;
  int   filler_cycle = NO_CYCLE;
  int   ready_watch_end = NO_CYCLE;
  int   ready_low_first;
  int   ready_low_last;
  int   ready_low_count;
  int   words_after_pulse;
  int   filler_seen;
  int   notice_seen;

  function automatic string relative(input int cycle);
    return $sformatf("pulse cycle + %0d", cycle - pulse_cycle);
  endfunction

  // ------------------------------------------------------------------
  // Port monitor
  // ------------------------------------------------------------------
  int valid_count = 0;

  always @(negedge clk_dsp) begin
    if (armed) begin
      if ($isunknown({cmd_ready, rsp_valid, out_valid})) begin
        fail($sformatf("unknown control output: cmd_ready %b rsp_valid %b out_valid %b",
                       cmd_ready, rsp_valid, out_valid));
      end
      if (rsp_valid && $isunknown({rsp_data, rsp_last})) begin
        fail($sformatf("rsp_data %h rsp_last %b unknown with rsp_valid high", rsp_data, rsp_last));
      end
      if (out_valid) begin
        valid_count++;
      end
      if (outputs_quiet && (out_valid !== 1'b0 || out_i !== 8'd0 || out_q !== 8'd0)) begin
        fail($sformatf("out_valid %b out_i %h out_q %h in %s, after the pulse",
                       out_valid, out_i, out_q, relative(dsp_cycle)));
      end
    end
  end

  // cmd_ready low in exactly the reset cycles of the command unit
  always @(negedge clk_dsp) begin
    if (ready_watch && dsp_cycle <= ready_watch_end) begin
      automatic logic in_reset = dsp_cycle >= reset_first && dsp_cycle <= reset_last;
      if (cmd_ready === 1'b0) begin
        if (ready_low_count == 0) begin
          ready_low_first = dsp_cycle;
        end
        ready_low_last = dsp_cycle;
        ready_low_count++;
      end
      if (in_reset && cmd_ready !== 1'b0) begin
        fail($sformatf("cmd_ready high in %s, where the command unit must be in reset (pulse cycle + %0d to + %0d)",
                       relative(dsp_cycle), reset_first - pulse_cycle, reset_last - pulse_cycle));
      end
      if (!in_reset && cmd_ready !== 1'b1) begin
        fail($sformatf("cmd_ready low in %s, outside the reset of the command unit (pulse cycle + %0d to + %0d)",
                       relative(dsp_cycle), reset_first - pulse_cycle, reset_last - pulse_cycle));
      end
      if (in_reset && rsp_valid !== 1'b0) begin
        fail($sformatf("rsp_valid high in %s, during the reset of the command unit", relative(dsp_cycle)));
      end
    end
  end

  // filler word and reset notice in their cycles
  always @(negedge clk_dsp) begin
    if (after_pulse) begin
      if (rsp_valid === 1'b1) begin
        if (words_after_pulse == 0 && dsp_cycle != filler_cycle) begin
          fail($sformatf("response word %h offered in %s, but the filler word is due in %s",
                         rsp_data, relative(dsp_cycle), relative(filler_cycle)));
        end
        if (words_after_pulse == 1 && dsp_cycle != filler_cycle + 1) begin
          fail($sformatf("second response word %h offered in %s, not in the cycle after the filler word",
                         rsp_data, relative(dsp_cycle)));
        end
        if (words_after_pulse == 0) begin
          filler_seen = dsp_cycle;
        end
        if (words_after_pulse == 1) begin
          notice_seen = dsp_cycle;
        end
        words_after_pulse++;
      end else if (words_after_pulse == 0 && dsp_cycle == filler_cycle) begin
        fail($sformatf("no response word in %s, where the filler word is due", relative(dsp_cycle)));
      end else if (words_after_pulse == 1 && dsp_cycle == filler_cycle + 1) begin
        fail($sformatf("no response word in %s, where the reset notice is due", relative(dsp_cycle)));
      end
    end
  end

  // ------------------------------------------------------------------
  // Response recorder
  // ------------------------------------------------------------------
  // rsp_ready stays high, so every word offered is taken at the next edge.
  logic [32:0] received [$];
  logic [32:0] expected [$];

  always @(negedge clk_dsp) begin
    if (armed && rsp_valid === 1'b1) begin
      received.push_back({rsp_last, rsp_data});
    end
  end

  function automatic void expect_word(input logic [31:0] word, input logic last);
    expected.push_back({last, word});
  endfunction

  function automatic void expect_read(input logic [7:0] tag, input word_list_t values);
    expect_word({4'h1, 4'h0, tag, 4'h0, 12'(values.size())}, 1'b0);
    foreach (values[index]) begin
      expect_word(values[index], index == values.size() - 1);
    end
  endfunction

  task automatic compare_responses(input string what);
    int waited;
    waited = 0;
    while (received.size() < expected.size() && waited < RESPONSE_LIMIT) begin
      @(negedge clk_dsp);
      waited++;
    end
    foreach (expected[index]) begin
      if (index >= received.size()) begin
        fail($sformatf("%s: %0d of %0d response words within %0d cycles, the next expected is %h",
                       what, received.size(), expected.size(), RESPONSE_LIMIT, expected[index][31:0]));
      end
      if (received[index] !== expected[index]) begin
        fail($sformatf("%s: response word %0d is %h with rsp_last %b, expected %h with rsp_last %b",
                       what, index, received[index][31:0], received[index][32],
                       expected[index][31:0], expected[index][32]));
      end
    end
    if (received.size() > expected.size()) begin
      fail($sformatf("%s: %0d response words, expected %0d, the first extra is %h",
                     what, received.size(), expected.size(), received[expected.size()][31:0]));
    end
    received.delete();
    expected.delete();

    // back to the driver's phase, after a rising edge
    @(posedge clk_dsp);
    #(INPUT_DELAY);
  endtask

  // ------------------------------------------------------------------
  // Command driver
  // ------------------------------------------------------------------
  // Words change INPUT_DELAY after a rising edge and are taken at the
  // next edge with cmd_ready high.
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

  task automatic send_write(input logic [15:0] address, input word_list_t values);
    send_word({4'h1, 4'h0, 8'h00, 4'h0, 12'(values.size() + 1)}, 1'b0);
    send_word({16'h0000, address}, 1'b0);
    foreach (values[index]) begin
      send_word(values[index], index == values.size() - 1);
    end
  endtask

  task automatic send_read(input logic [7:0] tag, input logic [15:0] address, input int count);
    send_word({4'h2, 4'h0, tag, 4'h0, 12'd1}, 1'b0);
    send_word({16'(count), address}, 1'b1);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk_dsp);
    end
    #(INPUT_DELAY);
  endtask

  // ------------------------------------------------------------------
  // Configuration and lock
  // ------------------------------------------------------------------
  task automatic configure_and_lock();
    word_list_t channel_written;
    int start_cycle;
    int start_count;

    send_write(EXCISION_BASE, '{EXCISION_CONTROL, EXCISION_TARGET});
    send_write(OUTPUT_BASE, '{OUT_SHIFT});
    send_write(CHANNEL_BASE, '{CHANNEL_CONTROL});
    send_write(CHANNEL_BASE + 16'h0002, channel_settings);

    // read-back, so that the reset is seen to change every register
    channel_written = '{CHANNEL_CONTROL, 32'd0};
    foreach (channel_settings[index]) begin
      channel_written.push_back(channel_settings[index]);
    end
    send_read(8'h11, EXCISION_BASE, 2);
    send_read(8'h12, OUTPUT_BASE, 1);
    send_read(8'h13, CHANNEL_BASE, 12);
    expect_read(8'h11, '{EXCISION_CONTROL, EXCISION_TARGET});
    expect_read(8'h12, '{OUT_SHIFT});
    expect_read(8'h13, channel_written);
    compare_responses("read-back of the configuration");

    // frame lock and running output
    send_write(CAPTURE_BASE, '{LOCK_ENABLE});
    start_cycle = dsp_cycle;
    start_count = valid_count;
    while (valid_count - start_count < LOCK_OUTPUTS) begin
      if (dsp_cycle - start_cycle > LOCK_LIMIT) begin
        fail($sformatf("%0d out_valid pulses within %0d cycles of the lock write",
                       valid_count - start_count, LOCK_LIMIT));
      end
      @(posedge clk_dsp);
    end
    #(INPUT_DELAY);
    expect_word(RESTART_NOTICE, 1'b1);
    compare_responses("frame lock");
    $display("%s: %0d out_valid pulses by %0d cycles after the lock write",
             phase_name, LOCK_OUTPUTS, dsp_cycle - start_cycle);
  endtask

  // ------------------------------------------------------------------
  // Pulse and reads
  // ------------------------------------------------------------------
  string results [$];

  task automatic pulse_and_read(input string name, input real fall, input real width, input int reset_cycle);
    phase_name = name;
    configure_and_lock();
    wait_cycles(8);

    // cmd_ready is watched from a few cycles before the pulse
    ready_low_count = 0;
    reset_first = NO_CYCLE;
    reset_last = NO_CYCLE;
    ready_watch_end = NO_CYCLE;
    ready_watch = 1'b1;
    wait_cycles(READY_WATCH_BEFORE);

    @(posedge clk_dsp);
    #(fall);
    pulse_cycle = dsp_cycle;
    reset_first = pulse_cycle + reset_cycle;
    reset_last = reset_first;
    filler_cycle = reset_last + FILLER_AFTER_RESET;
    ready_watch_end = pulse_cycle + COMMAND_START - 1;
    words_after_pulse = 0;
    filler_seen = NO_CYCLE;
    notice_seen = NO_CYCLE;
    after_pulse = 1'b1;
    dsp_rst_n = 1'b0;

    // the units are reset at once
    #0.2;
    if (out_valid !== 1'b0 || out_i !== 8'd0 || out_q !== 8'd0) begin
      fail($sformatf("out_valid %b out_i %h out_q %h 0.2 ns after dsp_rst_n falls", out_valid, out_i, out_q));
    end
    outputs_quiet = 1'b1;
    #(width - 0.2);
    dsp_rst_n = 1'b1;

    // packets from pulse cycle + 20 on
    do begin
      @(posedge clk_dsp);
      #(INPUT_DELAY);
    end while (dsp_cycle < pulse_cycle + COMMAND_START);
    send_word(NO_OPERATION, 1'b1);
    send_read(8'h01, COMMAND_BASE, 5);
    send_read(8'h02, CAPTURE_BASE, 4);
    send_read(8'h03, EXCISION_BASE, 6);
    send_read(8'h04, OUTPUT_BASE, 1);
    send_read(8'h05, CHANNEL_BASE, 12);

    expect_word(FILLER, 1'b1);
    expect_word(RESET_NOTICE, 1'b1);
    expect_read(8'h01, command_reset);
    expect_read(8'h02, capture_reset);
    expect_read(8'h03, excision_reset);
    expect_read(8'h04, output_reset);
    expect_read(8'h05, channel_reset);
    compare_responses("responses after the pulse");

    if (ready_low_count != reset_last - reset_first + 1) begin
      fail($sformatf("cmd_ready low in %0d cycles, expected %0d", ready_low_count, reset_last - reset_first + 1));
    end

    // nothing more, and the output stays off
    wait_cycles(QUIET_CYCLES);
    compare_responses("quiet cycles after the reads");

    results.push_back($sformatf("%s, low from %0.3f to %0.3f ns: cmd_ready low + %0d to + %0d, filler + %0d, reset notice + %0d",
                                name, fall, fall + width, ready_low_first - pulse_cycle,
                                ready_low_last - pulse_cycle, filler_seen - pulse_cycle,
                                notice_seen - pulse_cycle));
    $display("%s", results[$]);
    ready_watch = 1'b0;
    after_pulse = 1'b0;
    outputs_quiet = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Capture mode
  // ------------------------------------------------------------------
  // test_trigger high and low for longer than two clk_adc periods, and
  // each trigger's window ends after the latest possible second pulse
  localparam real TRIGGER_HIGH  = 40.0;
  localparam real TRIGGER_LOW   = 80.0;
  localparam real GATE_WATCH    = 130.0;
  localparam real LONG_RESET    = 12.0 * ADC_HALF_PERIOD;
  localparam real RELEASE_WATCH = 32.0 * ADC_HALF_PERIOD;
  localparam int  ENTRY_CYCLES  = 8;
  localparam int  SETTLE_CYCLES = 32;
  localparam int  TRIGGERS      = 3;

  // pulse timed from a rising edge of clk_dsp, within its high phase
  parameter real CAPTURE_FALL  = 0.5;
  parameter real CAPTURE_WIDTH = 3.0;

  // trigger and pulse of each change after the capture pulse
  parameter int DOMAIN_RELEASE_TRIGGER = 1;
  parameter int DOMAIN_RELEASE_PULSE   = 2;
  parameter int COMMAND_RESET_TRIGGER  = 2;
  parameter int COMMAND_ASSERT_PULSE   = 1;
  parameter int COMMAND_RELEASE_PULSE  = 2;

  // watched resets
  localparam int DSP_RESET      = 0;
  localparam int ADC_RESET      = 1;
  localparam int COMMAND_RESET  = 2;
  localparam int UNIT_RESET     = 3;
  localparam int DSP_CONTROLLER = 4;
  localparam int ADC_CONTROLLER = 5;
  localparam int WATCHED        = 6;

  typedef string change_list_t [$];

  string watched_name [WATCHED] = '{
    "u_dsp_reset_sync.reset_n",
    "u_adc_reset_sync.reset_n",
    "u_cmd_reset_sync.reset_n",
    "unit_reset_n",
    "u_dsp_clock_controller reset",
    "u_adc_clock_controller reset"
  };

  logic [WATCHED-1:0] watched_levels;

  assign watched_levels = {dut.u_adc_clock_controller.controller_reset_n,
                           dut.u_dsp_clock_controller.controller_reset_n,
                           dut.unit_reset_n,
                           dut.u_cmd_reset_sync.reset_n,
                           dut.u_adc_reset_sync.reset_n,
                           dut.u_dsp_reset_sync.reset_n};

  // ------------------------------------------------------------------
  // Pulse and edge counts
  // ------------------------------------------------------------------
  // Index 0 is the dsp domain, 1 the adc domain. Pulses are rising edges
  // of a controller's clock_out, edges those of its functional clock.
  logic         capture_watch = 1'b0;
  logic         capture_pulse_low = 1'b0;
  logic         edge_in_pulse = 1'b0;
  string        stage_name = "";
  realtime      stage_start = 0.0;
  realtime      reset_fall_time = -1.0;
  int           stage_pulses [2] = '{0, 0};
  int           stage_edges [2] = '{0, 0};
  realtime      pulse_time [2] = '{-1.0, -1.0};
  realtime      edge_time [2] = '{-1.0, -1.0};
  change_list_t changes [WATCHED];

  always @(posedge dut.u_dsp_clock_controller.clock_out) begin
    stage_pulses[0]++;
    pulse_time[0] = $realtime;
  end

  always @(posedge dut.u_adc_clock_controller.clock_out) begin
    stage_pulses[1]++;
    pulse_time[1] = $realtime;
  end

  always @(posedge clk_dsp) begin
    stage_edges[0]++;
    edge_time[0] = $realtime;
  end

  always @(posedge clk_adc) begin
    stage_edges[1]++;
    edge_time[1] = $realtime;
  end

  always @(clk_dsp or clk_adc) begin
    if (capture_pulse_low) begin
      edge_in_pulse = 1'b1;
    end
  end

  function automatic void begin_stage(input string name);
    stage_name = name;
    stage_start = $realtime;
    stage_pulses = '{0, 0};
    stage_edges = '{0, 0};
  endfunction

  function automatic void expect_pulses(input int count);
    if (stage_pulses[0] != count || stage_pulses[1] != count) begin
      fail($sformatf("%0d pulses at the dsp clock_out and %0d at the adc clock_out in %s, expected %0d each",
                     stage_pulses[0], stage_pulses[1], stage_name, count));
    end
  endfunction

  // ------------------------------------------------------------------
  // Reset changes
  // ------------------------------------------------------------------
  // Units' resets are placed by the pulses of their domain, the
  // controllers' own resets by the edges of the functional clock.
  function automatic string moment(input int signal);
    int domain;
    domain = (signal == ADC_RESET || signal == ADC_CONTROLLER) ? 1 : 0;
    if ($realtime == reset_fall_time) begin
      return "the dsp_rst_n fall";
    end
    if (signal < DSP_CONTROLLER && $realtime == pulse_time[domain]) begin
      return $sformatf("%s pulse %0d", stage_name, stage_pulses[domain]);
    end
    if (signal >= DSP_CONTROLLER && $realtime == edge_time[domain]) begin
      return $sformatf("%s %s edge %0d", stage_name, domain ? "clk_adc" : "clk_dsp", stage_edges[domain]);
    end
    return $sformatf("%s %0.3f ns, off the pulses", stage_name, $realtime - stage_start);
  endfunction

  function automatic void note_change(input int signal, input logic level);
    if (capture_watch) begin
      changes[signal].push_back($sformatf("%s at %s",
                                          level === 1'b1 ? "rises" : level === 1'b0 ? "falls" : "unknown",
                                          moment(signal)));
    end
  endfunction

  always @(watched_levels[DSP_RESET])      note_change(DSP_RESET, watched_levels[DSP_RESET]);
  always @(watched_levels[ADC_RESET])      note_change(ADC_RESET, watched_levels[ADC_RESET]);
  always @(watched_levels[COMMAND_RESET])  note_change(COMMAND_RESET, watched_levels[COMMAND_RESET]);
  always @(watched_levels[UNIT_RESET])     note_change(UNIT_RESET, watched_levels[UNIT_RESET]);
  always @(watched_levels[DSP_CONTROLLER]) note_change(DSP_CONTROLLER, watched_levels[DSP_CONTROLLER]);
  always @(watched_levels[ADC_CONTROLLER]) note_change(ADC_CONTROLLER, watched_levels[ADC_CONTROLLER]);

  function automatic string joined(input change_list_t list);
    string text;
    text = list.size() == 0 ? "no change" : list[0];
    for (int index = 1; index < list.size(); index++) begin
      text = {text, ", ", list[index]};
    end
    return text;
  endfunction

  function automatic void clear_changes();
    foreach (changes[signal]) begin
      changes[signal].delete();
    end
  endfunction

  // ------------------------------------------------------------------
  // Capture sequence
  // ------------------------------------------------------------------
  task automatic give_trigger(input string name);
    @(posedge clk_dsp);
    #(INPUT_DELAY);
    begin_stage(name);
    test_trigger = 1'b1;
    #(TRIGGER_HIGH);
    test_trigger = 1'b0;
    #(TRIGGER_LOW);
    expect_pulses(2);
  endtask

  task automatic enter_capture();
    phase_name = "capture mode entry";

    // the port monitors follow clk_dsp, which the units no longer see
    armed = 1'b0;

    // test_mode changes only under reset
    @(posedge clk_dsp);
    #(INPUT_DELAY);
    dsp_rst_n = 1'b0;
    wait_cycles(ENTRY_CYCLES);
    test_mode = 1'b1;
    wait_cycles(ENTRY_CYCLES);
    dsp_rst_n = 1'b1;
    wait_cycles(SETTLE_CYCLES);

    capture_watch = 1'b1;
    begin_stage("closed gates");
    #(GATE_WATCH);
    expect_pulses(0);
    if (watched_levels !== '1) begin
      fail($sformatf("resets %b after entering capture mode, expected all released", watched_levels));
    end
  endtask

  task automatic capture_pulse();
    change_list_t expected [WATCHED];
    string        domain_fall;
    string        domain_rise;
    string        command_fall;
    string        command_rise;

    phase_name = "capture pulse";
    clear_changes();

    @(posedge clk_dsp);
    #(CAPTURE_FALL);
    begin_stage("capture pulse");
    reset_fall_time = $realtime;
    capture_pulse_low = 1'b1;
    dsp_rst_n = 1'b0;
    #(CAPTURE_WIDTH);
    dsp_rst_n = 1'b1;
    capture_pulse_low = 1'b0;
    if (edge_in_pulse) begin
      fail("an edge of clk_dsp or clk_adc lies inside the capture pulse");
    end

    // gates stay closed
    #(GATE_WATCH);
    expect_pulses(0);

    for (int index = 1; index <= TRIGGERS; index++) begin
      give_trigger($sformatf("trigger %0d", index));
    end

    domain_fall = "falls at the dsp_rst_n fall";
    domain_rise = $sformatf("rises at trigger %0d pulse %0d", DOMAIN_RELEASE_TRIGGER, DOMAIN_RELEASE_PULSE);
    command_fall = $sformatf("falls at trigger %0d pulse %0d", COMMAND_RESET_TRIGGER, COMMAND_ASSERT_PULSE);
    command_rise = $sformatf("rises at trigger %0d pulse %0d", COMMAND_RESET_TRIGGER, COMMAND_RELEASE_PULSE);
    expected[DSP_RESET] = '{domain_fall, domain_rise};
    expected[ADC_RESET] = '{domain_fall, domain_rise};
    expected[COMMAND_RESET] = '{command_fall, command_rise};
    expected[UNIT_RESET] = '{domain_fall, domain_rise, command_fall, command_rise};

    foreach (changes[signal]) begin
      results.push_back($sformatf("capture pulse, %s: %s", watched_name[signal], joined(changes[signal])));
      $display("%s", results[$]);
    end
    foreach (expected[signal]) begin
      if (changes[signal] != expected[signal]) begin
        fail($sformatf("%s: %s, expected %s", watched_name[signal], joined(changes[signal]),
                       joined(expected[signal])));
      end
    end
  endtask

  task automatic long_capture_reset();
    int    reset_pulses [2];
    int    release_pulses [2];
    int    change_count [WATCHED];

    phase_name = "long capture reset";
    clear_changes();

    @(posedge clk_dsp);
    #(INPUT_DELAY);
    begin_stage("long reset");
    reset_fall_time = $realtime;
    dsp_rst_n = 1'b0;
    #(LONG_RESET);
    reset_pulses = stage_pulses;
    begin_stage("release");
    dsp_rst_n = 1'b1;
    #(RELEASE_WATCH);
    release_pulses = stage_pulses;

    begin_stage("closed gates after the long reset");
    #(GATE_WATCH);
    expect_pulses(0);

    foreach (changes[signal]) begin
      results.push_back($sformatf("long reset, %s: %s", watched_name[signal], joined(changes[signal])));
      $display("%s", results[$]);
    end
    results.push_back($sformatf("long reset, pulses during the reset: dsp %0d, adc %0d; after the release: dsp %0d, adc %0d",
                                reset_pulses[0], reset_pulses[1], release_pulses[0], release_pulses[1]));
    $display("%s", results[$]);

    // every reset taken once and released
    foreach (changes[signal]) begin
      if (changes[signal].size() != 2 || changes[signal][0].substr(0, 4) != "falls"
          || changes[signal][1].substr(0, 4) != "rises") begin
        fail($sformatf("%s: %s, expected one fall and one rise", watched_name[signal], joined(changes[signal])));
      end
    end
    if (reset_pulses[0] == 0 || reset_pulses[1] == 0) begin
      fail($sformatf("pulses during the long reset: dsp %0d, adc %0d, expected the functional clocks",
                     reset_pulses[0], reset_pulses[1]));
    end
    if (watched_levels !== '1) begin
      fail($sformatf("resets %b after the long reset, expected all released", watched_levels));
    end

    // a trigger afterwards gives its two pulses and no reset
    foreach (changes[signal]) begin
      change_count[signal] = changes[signal].size();
    end
    give_trigger("trigger after the long reset");
    foreach (changes[signal]) begin
      if (changes[signal].size() != change_count[signal]) begin
        fail($sformatf("%s changes in the trigger after the long reset: %s",
                       watched_name[signal], joined(changes[signal])));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Main sequence
  // ------------------------------------------------------------------
  initial begin
    if (SHORT_FALL <= 0.0 || SHORT_FALL + SHORT_WIDTH >= DSP_PERIOD) begin
      fail("the short pulse must lie between two rising edges of clk_dsp");
    end
    if (SPANNING_FALL <= 0.0 || SPANNING_FALL >= DSP_PERIOD || SPANNING_FALL + SPANNING_WIDTH <= DSP_PERIOD
        || SPANNING_FALL + SPANNING_WIDTH >= 2.0 * DSP_PERIOD) begin
      fail("the spanning pulse must hold exactly one rising edge of clk_dsp");
    end

    // Both resets at power-up, because only adc_rst_n clears the capture
    // write side. adc_rst_n stays high from then on. The RTL assertions
    // fail on unknown operands, so they wait for the reset.
    $assertoff(0, dut);
    #(INPUT_DELAY);
    dsp_rst_n = 1'b0;
    adc_rst_n = 1'b0;
    wait_cycles(2);
    armed = 1'b1;
    $asserton(0, dut);
    wait_cycles(ADC_RELEASE_CYCLE - 2);
    adc_rst_n = 1'b1;
    wait_cycles(POWER_UP_CYCLES - ADC_RELEASE_CYCLE);
    dsp_rst_n = 1'b1;

    send_word(NO_OPERATION, 1'b1);
    expect_word(FILLER, 1'b1);
    expect_word(RESET_NOTICE, 1'b1);
    compare_responses("power-up reset");

    pulse_and_read("spanning pulse", SPANNING_FALL, SPANNING_WIDTH, SPANNING_RESET_CYCLE);
    pulse_and_read("short pulse", SHORT_FALL, SHORT_WIDTH, SHORT_RESET_CYCLE);

    enter_capture();
    capture_pulse();
    long_capture_reset();

    $display("cycles counted from the rising edge of clk_dsp that starts the pulse's cycle,");
    $display("capture pulses counted per trigger and domain from the rising edge of test_trigger:");
    foreach (results[index]) begin
      $display("  %s", results[index]);
    end
    $display("CHECK PASS short_reset_tb");
    $finish;
  end

endmodule
