// ------------------------------------------------------------------
// agraffe_isu_tb.sv: self-checking testbench of the whole block
// ------------------------------------------------------------------
`timescale 1ns/1ps

module agraffe_isu_tb;

  import agraffe_tb_pkg::*;

  // ------------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------------
  string test_name;
  string case_path;
  string edge_name;
  real   period_ns;
  int    period_ps;
  int    adc_phase;
  int    adc_phase_ps;
  int    watchdog_cycles;
  logic  falling_edge_lock;
  int    specified_latency;
  int    adc_stop_cycles;
  int    filler_delay;
  int    initial_step_ps;
  int    adc_samples_total;
  int    outputs_total;
  int    script_length;

  logic [31:0] script [SCRIPT_WORDS];
  logic [19:0] adc_words [ADC_WORDS];
  logic [15:0] expected_output [OUTPUT_WORDS];

  // ------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------
  logic        clk_dsp;
  logic        clk_adc;
  logic        clk_shift;
  logic        dsp_rst_n;
  logic        adc_rst_n;
  logic [9:0]  adc_data;
  logic        adc_q;
  logic [31:0] cmd_data;
  logic        cmd_last;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [31:0] rsp_data;
  logic        rsp_last;
  logic        rsp_valid;
  logic        rsp_ready;
  logic [7:0]  out_i;
  logic [7:0]  out_q;
  logic        out_valid;
  logic        test_mode;
  logic        test_trigger;
  logic        scan_en;
  logic [7:0]  scan_in;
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

  // clk_shift stays low, and test_mode, test_trigger and scan_en move only in a test session
  assign clk_shift = 1'b0;
  assign scan_in = '0;

  // ------------------------------------------------------------------
  // Failure reporting
  // ------------------------------------------------------------------
  int error_count;
  int dsp_cycle;

  function automatic void fail(input string reason);
    error_count++;
    $display("BENCH FAIL: cycle %0d: %s", dsp_cycle, reason);
    if (error_count >= MAX_REPORTED_ERRORS) begin
      $display("BENCH FAIL: %0d failed checks in test %s, run stopped", error_count, test_name);
      $fatal(1, "testbench checks failed");
    end
  endfunction

  // The calling process stops here, so nothing is printed after the verdict.
  event never;

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish(0);
    end else begin
      $display("BENCH FAIL: %0d failed checks in test %s", error_count, test_name);
      $fatal(1, "testbench checks failed");
    end
    @(never);
  endtask

  // Every process starts 1 ps into the run, after the settings of time
  // zero, because gate-level runs start the variables at random values.
  task automatic wait_for_settings();
    #0.001;
    wait (period_ps > 0);
  endtask

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------
  // Both clocks run from integer picosecond times, so the 1:2 ratio is
  // exact over the whole run. clk_dsp rises at dsp_origin_ps + k*period.
  longint dsp_origin_ps;
  longint adc_rise_ps;
  longint adc_shift_ps;
  int     adc_step_request_ps;
  logic   adc_step_running;

  initial begin
    clk_dsp = 1'b0;
    wait_for_settings();
    #(real'(dsp_origin_ps) / 1000.0);
    forever begin
      clk_dsp = 1'b1;
      #(real'(period_ps / 2) / 1000.0);
      clk_dsp = 1'b0;
      #(real'(period_ps - period_ps / 2) / 1000.0);
    end
  end

  always @(posedge clk_dsp)
    dsp_cycle = dsp_cycle + 1;

  // A phase step is taken while the adc domain is in reset, or at once
  // when the script steps the phase of a running lock. It lengthens or
  // shortens one low phase of clk_adc.
  initial begin
    longint now_ps;
    longint next_rise_ps;
    clk_adc = 1'b0;
    wait_for_settings();
    now_ps = 0;
    next_rise_ps = dsp_origin_ps + adc_phase_ps + initial_step_ps;
    forever begin
      #(real'(next_rise_ps - now_ps) / 1000.0);
      now_ps = next_rise_ps;
      adc_rise_ps = now_ps;
      clk_adc = 1'b1;
      #(real'(period_ps) / 1000.0);
      now_ps = now_ps + period_ps;
      clk_adc = 1'b0;
      next_rise_ps = now_ps + period_ps;
      if (adc_step_request_ps != 0 && (!adc_rst_n || adc_step_running)) begin
        next_rise_ps = next_rise_ps + adc_step_request_ps;
        adc_shift_ps = adc_shift_ps + adc_step_request_ps;
        adc_step_request_ps = 0;
      end
    end
  end

  // cycle n starts at the n-th rising edge of clk_dsp and holds that edge
  function automatic int cycle_of_time(input longint time_ps);
    return int'((time_ps - dsp_origin_ps) / period_ps) + 1;
  endfunction

  // ------------------------------------------------------------------
  // ADC source
  // ------------------------------------------------------------------
  // Words are launched 1 ns after the rising edge of clk_adc and taken
  // by the block at the next rising edge. A Q half taken at edge e is
  // written at edge e+2, and the write cycle of the sample follows from
  // that edge as the capture unit defines it for the selected lock edge.
  // Nominal edges (phase steps taken out) give the latency reference.
  // The I half of repeat_sample is driven twice, which delays that
  // sample and every later one by one clk_adc period.
  int     adc_sample;
  int     repeat_sample;
  logic   adc_driving_q;
  int     write_cycle [ADC_WORDS];
  longint last_q_nominal_ps;
  int     last_q_sample;

  function automatic int write_cycle_of_edge(input longint q_nominal_ps);
    longint write_edge_ps;
    write_edge_ps = q_nominal_ps + 4 * period_ps;
    if (falling_edge_lock)
      write_edge_ps = write_edge_ps + period_ps / 2;
    return cycle_of_time(write_edge_ps);
  endfunction

  // write cycle of a sample still to come, with the phase as it stands
  function automatic int future_write_cycle(input int sample);
    return write_cycle_of_edge(last_q_nominal_ps + longint'(sample - last_q_sample) * 4 * period_ps);
  endfunction

  initial begin
    adc_data = '0;
    adc_q = 1'b0;
    adc_sample = 0;
    repeat_sample = -1;
    adc_driving_q = 1'b0;
    wait_for_settings();
    adc_data = adc_words[0][19:10];
    forever begin
      @(posedge clk_adc);
      if (adc_driving_q) begin
        last_q_nominal_ps = adc_rise_ps - adc_shift_ps;
        last_q_sample = adc_sample;
        write_cycle[adc_sample] = write_cycle_of_edge(last_q_nominal_ps);
        adc_sample++;
        if (adc_sample >= adc_samples_total) begin
          fail($sformatf("ADC input exhausted after %0d samples", adc_sample));
          finish_run();
        end
      end
      if (!adc_driving_q && adc_sample == repeat_sample)
        repeat_sample = -1;
      else
        adc_driving_q = ~adc_driving_q;
      #(INPUT_DELAY_NS);
      adc_q = adc_driving_q;
      adc_data = adc_driving_q ? adc_words[adc_sample][9:0] : adc_words[adc_sample][19:10];
    end
  end

  // ------------------------------------------------------------------
  // Reset view at the clock edge
  // ------------------------------------------------------------------
  // The command unit takes a copy of dsp_rst_n that is asserted and
  // released at the second clk_dsp edge after dsp_rst_n changes, so its
  // ports are judged in reset from that edge on. Inputs change 1 ns
  // after the edge and outputs are read at the falling edge.
  logic reset_before_edge;
  logic command_reset_n;
  logic in_dsp_reset;
  logic reset_seen;
  int   dsp_reset_count;
  int   adc_reset_count;
  int   dsp_release_cycle;

  always @(posedge clk_dsp) begin
    command_reset_n = reset_before_edge;
    reset_before_edge = dsp_rst_n;
  end

  task automatic after_rise();
    @(posedge clk_dsp);
    #(INPUT_DELAY_NS);
  endtask

  // ------------------------------------------------------------------
  // Command driver
  // ------------------------------------------------------------------
  int   command_queue [$];
  logic command_queue_last [$];
  int   words_accepted;
  int   command_stall_cycles;
  int   first_accept_cycle;
  int   last_accept_cycle;
  logic await_first_accept;

  // A test session drives the command port itself.
  logic test_session;

  initial begin
    cmd_valid = 1'b0;
    cmd_data = '0;
    cmd_last = 1'b0;
    words_accepted = 0;
    command_stall_cycles = 0;
    await_first_accept = 1'b0;
    wait_for_settings();
    forever begin
      @(negedge clk_dsp);
      if (test_session) begin
        @(posedge clk_dsp);
        continue;
      end
      if (cmd_valid && cmd_ready) begin
        if (await_first_accept) begin
          first_accept_cycle = dsp_cycle;
          await_first_accept = 1'b0;
        end
        words_accepted++;
        last_accept_cycle = dsp_cycle;
        command_stall_cycles = 0;
        @(posedge clk_dsp);
        void'(command_queue.pop_front());
        void'(command_queue_last.pop_front());
      end else begin
        if (cmd_valid)
          command_stall_cycles++;
        @(posedge clk_dsp);
      end
      #(INPUT_DELAY_NS);
      if (command_queue.size() > 0) begin
        cmd_valid = 1'b1;
        cmd_data = command_queue[0];
        cmd_last = command_queue_last[0];
      end else begin
        cmd_valid = 1'b0;
        cmd_data = '0;
        cmd_last = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Response ready
  // ------------------------------------------------------------------
  int          rsp_ready_mode;
  logic [15:0] ready_lfsr;

  initial begin
    rsp_ready = 1'b0;
    rsp_ready_mode = READY_HIGH;
    ready_lfsr = 16'hACE1;
    wait_for_settings();
    forever begin
      after_rise();
      ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
      case (rsp_ready_mode)
        READY_LOW:    rsp_ready = 1'b0;
        READY_RANDOM: rsp_ready = ready_lfsr[0] | ready_lfsr[3];
        default:      rsp_ready = 1'b1;
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Response monitor
  // ------------------------------------------------------------------
  // A received packet is assigned to a stream by the first rule whose
  // mask and value match its first word, and is compared with the head
  // of that stream's expected packets. Streams keep their own order, so
  // reports and notices may interleave with command responses freely.
  int          rule_mask [$];
  int          rule_value [$];
  int          rule_stream [$];
  int          expected_packets [STREAMS][$];
  int          received_packets [STREAMS];
  logic [31:0] packet_words [$];
  logic [31:0] filler_word;
  int          reset_notice_stream;
  int          after_reset_state;
  logic [31:0] held_data;
  logic        held_last;
  logic        held_valid;
  int          filler_cycle;

  function automatic int stream_of(input logic [31:0] header);
    for (int rule = 0; rule < rule_mask.size(); rule++)
      if ((header & rule_mask[rule]) == rule_value[rule])
        return rule_stream[rule];
    return -1;
  endfunction

  function automatic string packet_text();
    string text;
    text = "";
    foreach (packet_words[k])
      text = {text, $sformatf(" %08h", packet_words[k])};
    return text;
  endfunction

  function automatic void compare_packet();
    int stream;
    int start;
    int length;

    stream = stream_of(packet_words[0]);
    if (stream < 0) begin
      fail($sformatf("response of no known kind:%s", packet_text()));
      return;
    end
    if (expected_packets[stream].size() == 0) begin
      fail($sformatf("response on stream %0d that the model does not give:%s", stream, packet_text()));
      return;
    end

    start = expected_packets[stream].pop_front();
    length = script[start];
    received_packets[stream]++;
    if (length != packet_words.size()) begin
      fail($sformatf("response %0d on stream %0d has %0d words, the model has %0d:%s",
                     received_packets[stream], stream, packet_words.size(), length, packet_text()));
      return;
    end
    for (int k = 0; k < length; k++)
      if (packet_words[k] != script[start + 1 + k]) begin
        fail($sformatf("response %0d on stream %0d, word %0d is %08h, the model has %08h:%s",
                       received_packets[stream], stream, k, packet_words[k],
                       script[start + 1 + k], packet_text()));
        return;
      end
  endfunction

  function automatic void take_response_word(input logic [31:0] word, input logic last);
    packet_words.push_back(word);
    if (!last)
      return;

    // filler word ends whatever the reset cut, then the reset notice
    if (after_reset_state == AWAIT_FILLER) begin
      if (word != filler_word)
        fail($sformatf("first response word after the dsp reset is %08h, not the filler %08h",
                       word, filler_word));
      after_reset_state = AWAIT_NOTICE;
      packet_words.delete();
      return;
    end
    if (after_reset_state == AWAIT_NOTICE) begin
      if (stream_of(packet_words[0]) != reset_notice_stream)
        fail($sformatf("packet after the filler word is not a reset notice:%s", packet_text()));
      after_reset_state = AWAIT_NONE;
    end

    compare_packet();
    packet_words.delete();
  endfunction

  function automatic int expected_pending();
    int count;
    count = 0;
    for (int stream = 0; stream < STREAMS; stream++)
      count += expected_packets[stream].size();
    return count;
  endfunction

  // ------------------------------------------------------------------
  // Output monitor
  // ------------------------------------------------------------------
  // Each lock opens a segment: its first valid output is sample s0+128
  // of the ADC stream, and valid outputs then follow every fourth cycle
  // until a reset. Every output is compared with the model.
  int   segment_s0 [$];
  int   segment_offset [$];
  int   segment_count [$];
  int   segment_minimum [$];
  int   active_minimum;
  int   active_s0;
  int   active_offset;
  int   active_count;
  logic segment_active;
  int   segment_index;
  int   last_valid_cycle;
  logic streaming;
  logic stop_allowed;
  int   outputs_checked;
  int   latency_first;
  int   latency_min;
  int   latency_max;
  int   latency_samples;
  int   throughput_window;
  int   throughput_start;
  int   throughput_count;
  logic throughput_open;
  logic throughput_done;

  int quiet_from;
  int quiet_until;

  function automatic void check_output_cycle();
    int sample;
    int latency;
    logic [15:0] expected;

    if (out_valid && dsp_cycle >= quiet_from && dsp_cycle <= quiet_until)
      fail("out_valid high after a reset or a frame stop and before the next lock");
    if (!out_valid) begin
      if (out_i != 0 || out_q != 0)
        fail($sformatf("out_i/out_q are %02h/%02h while out_valid is low", out_i, out_q));
      if (streaming && dsp_cycle - last_valid_cycle >= 4) begin
        if (!stop_allowed)
          fail($sformatf("out_valid missing %0d cycles after the last pulse", dsp_cycle - last_valid_cycle));
        else if (segment_active && segment_index < active_minimum)
          fail($sformatf("output after the lock at sample %0d stopped after %0d samples, the model gives %0d before the reset",
                         active_s0, segment_index, active_minimum));
        streaming = 1'b0;
        segment_active = 1'b0;
      end
      return;
    end

    if (streaming && dsp_cycle - last_valid_cycle != 4)
      fail($sformatf("out_valid pulses %0d cycles apart", dsp_cycle - last_valid_cycle));
    if (!streaming) begin
      if (segment_s0.size() == 0) begin
        fail("valid output before the model announces a lock");
        streaming = 1'b1;
        last_valid_cycle = dsp_cycle;
        return;
      end
      active_s0 = segment_s0.pop_front();
      active_offset = segment_offset.pop_front();
      active_count = segment_count.pop_front();
      active_minimum = segment_minimum.pop_front();
      segment_active = 1'b1;
      segment_index = 0;
      stop_allowed = 1'b0;
    end
    streaming = 1'b1;
    last_valid_cycle = dsp_cycle;
    if (!segment_active)
      return;

    if (segment_index >= active_count) begin
      fail($sformatf("output %0d after the lock at sample %0d is beyond the model's %0d",
                     segment_index, active_s0, active_count));
      segment_index++;
      return;
    end

    sample = active_s0 + HOP_SAMPLES + segment_index;
    expected = expected_output[active_offset + segment_index];
    if ({out_i, out_q} != expected)
      fail($sformatf("output of sample %0d (lock at %0d, index %0d) is %02h/%02h, the model has %02h/%02h",
                     sample, active_s0, segment_index, out_i, out_q, expected[15:8], expected[7:0]));
    outputs_checked++;

    latency = dsp_cycle - write_cycle[sample];
    if (latency_samples == 0) begin
      latency_first = latency;
      if (latency != specified_latency)
        fail($sformatf("latency of sample %0d is %0d cycles, specified %0d",
                       sample, latency, specified_latency));
    end else if (latency != latency_first) begin
      fail($sformatf("latency of sample %0d is %0d cycles, the first sample measured had %0d",
                     sample, latency, latency_first));
    end
    latency_samples++;
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;

    // whole four-cycle periods from the first valid pulse
    if (throughput_open && !throughput_done) begin
      if (throughput_start < 0)
        throughput_start = dsp_cycle;
      if (dsp_cycle < throughput_start + throughput_window)
        throughput_count++;
      else
        throughput_done = 1'b1;
    end

    segment_index++;
  endfunction

  // ------------------------------------------------------------------
  // Port checks, once per cycle at the falling edge
  // ------------------------------------------------------------------
  always @(negedge clk_dsp) begin
    if ($time > 0 && reset_seen && !test_session) begin
      in_dsp_reset = !command_reset_n;

      // no port takes or gives a word while the logic behind it is in reset
      if (in_dsp_reset) begin
        if (cmd_ready)
          fail("cmd_ready high during the dsp reset");
        if (rsp_valid)
          fail("rsp_valid high during the dsp reset");
        if (after_reset_state != AWAIT_FILLER) begin
          after_reset_state = AWAIT_FILLER;
          packet_words.delete();
        end
        held_valid = 1'b0;
      end else begin
        // the filler word is offered in a fixed cycle after the reset ends
        if (after_reset_state == AWAIT_FILLER && rsp_valid && packet_words.size() == 0
            && dsp_cycle != filler_cycle)
          fail($sformatf("filler word offered %0d cycles after the dsp reset release, specified %0d",
                         dsp_cycle - dsp_release_cycle, filler_cycle - dsp_release_cycle));
        if (after_reset_state == AWAIT_FILLER && !rsp_valid && dsp_cycle == filler_cycle)
          fail("no filler word offered in the third cycle after the dsp reset");
        if (held_valid && !(rsp_valid && rsp_data == held_data && rsp_last == held_last))
          fail("response word changed or withdrawn before it was taken");
        held_valid = rsp_valid && !rsp_ready;
        held_data = rsp_data;
        held_last = rsp_last;
        if (rsp_valid && rsp_ready)
          take_response_word(rsp_data, rsp_last);
      end

      // the output may stop from the assertion of either reset until the next lock
      if (!dsp_rst_n || !adc_rst_n)
        stop_allowed = 1'b1;
      check_output_cycle();
    end
  end

  // ------------------------------------------------------------------
  // Step tasks
  // ------------------------------------------------------------------
  task automatic wait_sent(input int limit);
    int waited;
    waited = 0;
    while (command_queue.size() > 0) begin
      @(negedge clk_dsp);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d command words still waiting after %0d cycles", command_queue.size(), limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_responses(input int limit);
    int waited;
    waited = 0;
    while (expected_pending() > 0) begin
      if (waited >= limit) begin
        for (int stream = 0; stream < STREAMS; stream++)
          if (expected_packets[stream].size() > 0)
            fail($sformatf("stream %0d: %0d responses of the model never arrived, the next starts %08h",
                           stream, expected_packets[stream].size(),
                           script[expected_packets[stream][0] + 1]));
        finish_run();
      end
      @(negedge clk_dsp);
      waited++;
    end
  endtask

  // The command stream must stall while a response cannot be queued.
  task automatic expect_stall(input int cycles);
    repeat (cycles)
      @(negedge clk_dsp);
    if (command_queue.size() == 0)
      fail("command stream did not stall while responses were held back");
    else if (command_stall_cycles < cycles / 2)
      fail($sformatf("command stream took a word %0d cycles ago while responses were held back",
                     command_stall_cycles));
  endtask

  // The release is 1 ns after a rising edge. Words waiting in the
  // command queue stand at cmd_data through the reset, so the first of
  // them must be taken in the cycle that the script gives, counted
  // from the cycle of the release.
  task automatic release_dsp_reset(input int accept_cycle);
    after_rise();
    dsp_rst_n = 1'b1;
    dsp_release_cycle = dsp_cycle;
    filler_cycle = dsp_cycle + accept_cycle + filler_delay;
    quiet_until = dsp_cycle + QUIET_AFTER_RELEASE;
    if (command_queue.size() > 0) begin
      await_first_accept = 1'b1;
      for (int k = 0; k < RESET_ACCEPT_LIMIT && await_first_accept; k++)
        @(negedge clk_dsp);
      if (await_first_accept)
        fail($sformatf("no command word taken within %0d cycles after the dsp reset", RESET_ACCEPT_LIMIT));
      else if (first_accept_cycle - dsp_release_cycle != accept_cycle)
        fail($sformatf("first command word after the dsp reset taken %0d cycles after the release, specified %0d",
                       first_accept_cycle - dsp_release_cycle, accept_cycle));
      await_first_accept = 1'b0;
    end
  endtask

  // Flags: bits 31:16 give the number of command words to be taken
  // before the reset is asserted (zero asserts it at once), bits 15:8
  // the cycle after the release in which the next word is taken, and
  // bits 7:0 the number of words that follow in the script. Those words
  // are queued once the command unit is in reset, so that they stand at
  // cmd_data until the reset ends.
  task automatic dsp_reset(input int cycles, input logic [31:0] flags, input int start);
    int target;
    target = words_accepted + int'(flags[31:16]);
    while (words_accepted < target)
      @(negedge clk_dsp);
    @(posedge clk_dsp);
    #(real'(period_ps) / 3000.0);
    dsp_rst_n = 1'b0;
    dsp_reset_count++;
    quiet_from = dsp_cycle + 1;
    quiet_until = 32'h7fffffff;
    repeat (3)
      @(posedge clk_dsp);
    for (int k = 0; k < int'(flags[7:0]); k++) begin
      command_queue.push_back(script[start + k]);
      command_queue_last.push_back(k == int'(flags[7:0]) - 1);
    end
    repeat (cycles - 3)
      @(posedge clk_dsp);
    release_dsp_reset(int'(flags[15:8]));
  endtask

  // The adc reset is asserted and released at falling edges of clk_adc.
  // It is released just before the I half of the given sample is taken,
  // and a phase step, if any, is taken while it is asserted.
  task automatic release_adc_reset(input int sample);
    if (adc_sample > sample || adc_sample == sample && adc_driving_q) begin
      fail($sformatf("adc reset release at sample %0d is already past", sample));
      finish_run();
    end
    @(negedge clk_adc);
    while (adc_sample != sample || adc_driving_q)
      @(negedge clk_adc);
    adc_rst_n = 1'b1;
    quiet_until = dsp_cycle + QUIET_AFTER_RELEASE;
  endtask

  task automatic adc_reset(input int sample, input int step_ps);
    @(negedge clk_adc);
    adc_rst_n = 1'b0;
    adc_reset_count++;
    adc_step_request_ps = step_ps;
    quiet_from = dsp_cycle + adc_stop_cycles;
    quiet_until = 32'h7fffffff;
    release_adc_reset(sample);
    if (adc_step_request_ps != 0)
      fail("clk_adc phase step was not taken during the adc reset");
  endtask

  // The last word of the packet is taken two cycles before the write
  // cycle of the given sample. A control write that reaches the register
  // bus one to four cycles after its last word is then taken in the
  // same lock: the first sample whose write cycle is w-2 or later.
  task automatic send_timed(input int sample, input int start, input int length);
    int accept_cycle;
    accept_cycle = future_write_cycle(sample) - 2;
    if (command_queue.size() > 0 || accept_cycle - length <= dsp_cycle) begin
      fail($sformatf("timed packet for sample %0d cannot be placed", sample));
      finish_run();
    end
    while (dsp_cycle < accept_cycle - length)
      @(negedge clk_dsp);
    for (int k = 0; k < length; k++) begin
      command_queue.push_back(script[start + k]);
      command_queue_last.push_back(k == length - 1);
    end
    while (command_queue.size() > 0)
      @(negedge clk_dsp);
    if (last_accept_cycle != accept_cycle)
      fail($sformatf("timed packet for sample %0d taken in cycle %0d, planned %0d",
                     sample, last_accept_cycle, accept_cycle));
  endtask

  task automatic end_of_run(input int limit);
    int waited;
    waited = 0;
    while (expected_pending() > 0 || segment_s0.size() > 0
           || segment_active && segment_index < active_count) begin
      if (waited >= limit) begin
        if (segment_s0.size() > 0)
          fail($sformatf("%0d locks announced by the model gave no output", segment_s0.size()));
        if (segment_active && segment_index < active_count)
          fail($sformatf("%0d of %0d outputs after the lock at sample %0d did not arrive",
                         active_count - segment_index, active_count, active_s0));
        wait_responses(0);
        finish_run();
      end
      @(negedge clk_dsp);
      waited++;
    end

    if (throughput_open) begin
      if (!throughput_done)
        fail("the throughput window did not close");
      else
        $display("FIGURE samples_per_kcycle %0d", throughput_count * 1000 / throughput_window);
    end
    if (latency_samples > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end else begin
      fail("no output sample was measured");
    end
    $display("test %s: %0d output samples checked, %0d dsp resets, %0d adc resets, %0d cycles",
             test_name, outputs_checked, dsp_reset_count, adc_reset_count, dsp_cycle);
    $display("responses checked: %0d command, %0d and %0d channel reports, %0d slip, %0d restart, %0d reset",
             received_packets[0], received_packets[1], received_packets[2], received_packets[3],
             received_packets[4], received_packets[5]);
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Test session
  // ------------------------------------------------------------------
  // The session starts under the power-on reset. test_mode rises while
  // dsp_rst_n is asserted, and after the release the functional clocks
  // pass for five cycles before the gate closes. Every rising edge of
  // test_trigger, launched 1 ns after clk_dsp edge e, then gives block
  // edges e+4 and e+5 (clocking section). Ports may change only after
  // those edges. A word offered with valid and ready high before a block
  // edge is taken at it, so the responses taken must be the model's in
  // order, each exactly once. A shift interval with clk_shift held low
  // must give no edge at all. The session ends under dsp_rst_n again,
  // with test_mode low, and adc_rst_n is held asserted throughout.
  logic [31:0] session_commands [$];
  logic        session_command_last [$];
  logic [31:0] session_responses [$];
  logic        session_response_last [$];

  function automatic logic [36:0] session_ports();
    return {cmd_ready, rsp_valid, rsp_last, rsp_data, out_valid, out_i != 8'd0 || out_q != 8'd0};
  endfunction

  task automatic offer_session_word();
    if (session_commands.size() > 0) begin
      cmd_valid = 1'b1;
      cmd_data = session_commands[0];
      cmd_last = session_command_last[0];
    end else begin
      cmd_valid = 1'b0;
      cmd_data = '0;
      cmd_last = 1'b0;
    end
  endtask

  task automatic run_test_session(input int triggers, input int start, output int next);
    int          pc;
    int          count;
    int          length;
    int          taken;
    logic [36:0] ports;
    logic        take_command;
    int          last_trigger;

    pc = start;
    count = int'(script[pc++]);
    for (int packet = 0; packet < count; packet++) begin
      length = int'(script[pc++]);
      for (int k = 0; k < length; k++) begin
        session_commands.push_back(script[pc++]);
        session_command_last.push_back(k == length - 1);
      end
    end
    count = int'(script[pc++]);
    for (int packet = 0; packet < count; packet++) begin
      length = int'(script[pc++]);
      for (int k = 0; k < length; k++) begin
        session_responses.push_back(script[pc++]);
        session_response_last.push_back(k == length - 1);
      end
    end
    next = pc;

    test_session = 1'b1;
    rsp_ready_mode = READY_LOW;
    after_rise();
    test_mode = 1'b1;
    repeat (4)
      @(posedge clk_dsp);
    after_rise();
    dsp_rst_n = 1'b1;

    // five free cycles, then the gate stays closed
    repeat (12)
      @(negedge clk_dsp);
    ports = session_ports();
    if (!cmd_ready || !rsp_valid || !rsp_last || rsp_data != session_responses[0])
      fail($sformatf("test mode: cmd_ready %b and response %b/%b/%08h after the release, not the filler word",
                     cmd_ready, rsp_valid, rsp_last, rsp_data));
    if (out_valid || out_i != 0 || out_q != 0)
      fail("test mode: output valid or not zero after the release");

    // responses enabled, then shift with clk_shift low: no edge may come
    rsp_ready_mode = READY_HIGH;
    for (int k = 0; k < 16; k++) begin
      if (k == 4) begin
        after_rise();
        scan_en = 1'b1;
      end
      if (k == 12) begin
        after_rise();
        scan_en = 1'b0;
      end
      @(negedge clk_dsp);
      if (session_ports() != ports)
        fail($sformatf("test mode: ports changed with the clock stopped (scan_en %b)", scan_en));
    end

    // triggers, ten cycles apart, high for five
    taken = 0;
    last_trigger = -1;
    after_rise();
    offer_session_word();
    for (int trigger = 0; trigger < triggers; trigger++) begin
      test_trigger = 1'b1;
      for (int cycle = 0; cycle < 10; cycle++) begin
        @(negedge clk_dsp);
        if (cycle != 4 && cycle != 5 && session_ports() != ports)
          fail($sformatf("test mode: ports changed in cycle %0d after trigger %0d, outside its two pulses",
                         cycle, trigger));
        ports = session_ports();
        take_command = 1'b0;
        if (cycle == 3 || cycle == 4) begin
          if (rsp_valid && rsp_ready) begin
            if (taken >= session_responses.size())
              fail($sformatf("test mode: response word %08h beyond the model's %0d words",
                             rsp_data, session_responses.size()));
            else if (rsp_data != session_responses[taken] || rsp_last != session_response_last[taken])
              fail($sformatf("test mode: response word %0d is %08h/%b, the model has %08h/%b", taken,
                             rsp_data, rsp_last, session_responses[taken], session_response_last[taken]));
            taken++;
            last_trigger = trigger;
          end
          take_command = cmd_valid && cmd_ready;
        end
        @(posedge clk_dsp);
        #(INPUT_DELAY_NS);
        if (take_command) begin
          void'(session_commands.pop_front());
          void'(session_command_last.pop_front());
          offer_session_word();
        end
        if (cycle == 4)
          test_trigger = 1'b0;
      end
    end
    if (taken != session_responses.size() || session_commands.size() > 0)
      fail($sformatf("test mode: %0d of %0d response words and %0d command words left after %0d triggers",
                     session_responses.size() - taken, session_responses.size(), session_commands.size(),
                     triggers));
    $display("test session: %0d response words taken, the last after trigger %0d of %0d",
             taken, last_trigger + 1, triggers);

    // back to functional mode under the reset
    #(real'(period_ps) / 3000.0);
    dsp_rst_n = 1'b0;
    repeat (8)
      @(posedge clk_dsp);
    #(INPUT_DELAY_NS);
    test_mode = 1'b0;
    repeat (8)
      @(posedge clk_dsp);
    test_session = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Script
  // ------------------------------------------------------------------
  task automatic run_script();
    int pc;
    int op;
    int argument;
    int length;

    pc = SCRIPT_HEADER_WORDS;
    while (pc < script_length) begin
      op = int'(script[pc][31:24]);
      argument = int'(script[pc][23:0]);
      pc++;
      case (op)
        OP_WAIT_SAMPLE: begin
          while (adc_sample < argument)
            @(negedge clk_dsp);
        end

        OP_WAIT_CYCLES: begin
          repeat (argument)
            @(negedge clk_dsp);
        end

        OP_SEND: begin
          for (int k = 0; k < argument; k++) begin
            command_queue.push_back(script[pc + k]);
            command_queue_last.push_back(k == argument - 1);
          end
          pc += argument;
        end

        OP_WAIT_SENT: begin
          wait_sent(argument);
        end

        OP_EXPECT: begin
          length = int'(script[pc]);
          if (argument >= STREAMS)
            fail($sformatf("script names stream %0d", argument));
          else
            expected_packets[argument].push_back(pc);
          pc += 1 + length;
        end

        OP_RULE: begin
          rule_mask.push_back(script[pc]);
          rule_value.push_back(script[pc + 1]);
          rule_stream.push_back(argument);
          pc += 2;
        end

        OP_RESET_RULE: begin
          filler_word = script[pc];
          reset_notice_stream = argument;
          pc += 1;
        end

        OP_READY: begin
          rsp_ready_mode = argument;
        end

        OP_RELEASE_DSP: begin
          release_dsp_reset(argument);
        end

        OP_RELEASE_ADC: begin
          release_adc_reset(argument);
        end

        OP_REPEAT_I_HALF: begin
          if (adc_sample >= argument) begin
            fail($sformatf("repeated I half of sample %0d is already past", argument));
            finish_run();
          end
          repeat_sample = argument;
        end

        OP_SEND_TIMED: begin
          send_timed(int'(script[pc]), pc + 1, argument);
          pc += 1 + argument;
        end

        // A write that clears LOCK_ENABLE has just been taken. The output may stop, and must be
        // low from the given number of cycles on until the next lock.
        OP_FRAME_STOP: begin
          stop_allowed = 1'b1;
          quiet_from = dsp_cycle + argument;
          quiet_until = quiet_from + QUIET_AFTER_RELEASE;
        end

        OP_DSP_RESET: begin
          dsp_reset(argument, script[pc], pc + 1);
          pc += 1 + int'(script[pc][7:0]);
        end

        OP_ADC_RESET: begin
          adc_reset(argument, int'(signed'(script[pc])));
          pc += 1;
        end

        OP_LOCK: begin
          segment_s0.push_back(argument);
          segment_offset.push_back(int'(script[pc]));
          segment_count.push_back(int'(script[pc + 1]));
          segment_minimum.push_back(int'(script[pc + 2]));
          pc += 3;
        end

        OP_EXPECT_STALL: begin
          expect_stall(argument);
        end

        OP_THROUGHPUT: begin
          throughput_window = argument;
          throughput_start = -1;
          throughput_count = 0;
          throughput_open = 1'b1;
          throughput_done = 1'b0;
        end

        OP_WAIT_RESPONSES: begin
          wait_responses(argument);
        end

        OP_PHASE_STEP: begin
          adc_step_running = 1'b1;
          adc_step_request_ps = int'(signed'(script[pc]));
          pc += 1;
          wait (adc_step_request_ps == 0);
          adc_step_running = 1'b0;
        end

        OP_TEST_SESSION: begin
          run_test_session(argument, pc, pc);
        end

        OP_END: begin
          end_of_run(argument);
          return;
        end

        default: begin
          fail($sformatf("unknown script step %02h at word %0d", op, pc - 1));
          finish_run();
        end
      endcase
    end
    fail("script has no end step");
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------
  initial begin
    dsp_rst_n = 1'b0;
    adc_rst_n = 1'b0;
    reset_seen = 1'b0;
    in_dsp_reset = 1'b1;
    reset_before_edge = 1'b0;
    command_reset_n = 1'b0;
    error_count = 0;
    dsp_cycle = 0;
    quiet_from = 32'h7fffffff;
    quiet_until = 32'h7fffffff;
    adc_step_request_ps = 0;
    adc_step_running = 1'b0;
    after_reset_state = AWAIT_FILLER;
    reset_notice_stream = -1;
    filler_word = '0;
    held_valid = 1'b0;
    filler_cycle = 32'h7fffffff;
    foreach (received_packets[stream])
      received_packets[stream] = 0;
    latency_min = 32'h7fffffff;
    latency_max = -1;
    latency_samples = 0;
    outputs_checked = 0;
    streaming = 1'b0;
    segment_active = 1'b0;
    stop_allowed = 1'b1;
    throughput_open = 1'b0;
    throughput_done = 1'b0;
    period_ps = 0;
    test_mode = 1'b0;
    test_trigger = 1'b0;
    scan_en = 1'b0;
    test_session = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.138;
`ifdef AGRAFFE_ISU_2CH
    case_path = {"tests/cases/agraffe_isu_2ch/", test_name, "/"};
`else
    case_path = {"tests/cases/", test_name, "/"};
`endif
    $readmemh({case_path, "script.hex"}, script);
    $readmemh({case_path, "adc.hex"}, adc_words);
    $readmemh({case_path, "output.hex"}, expected_output);

    if (script[0] !== SCRIPT_MAGIC) begin
      $display("BENCH FAIL: %sscript.hex is missing or is not a test script", case_path);
      $fatal(1, "no test case");
    end
    script_length = int'(script[1]);
    adc_samples_total = int'(script[2]);
    outputs_total = int'(script[3]);
    watchdog_cycles = int'(script[5]);
    falling_edge_lock = script[6][0];
    specified_latency = int'(script[6][31:16]);
    initial_step_ps = int'(signed'(script[7]));
    adc_stop_cycles = int'(script[8]);
    filler_delay = int'(script[9]);
    if (script_length > SCRIPT_WORDS || adc_samples_total > ADC_WORDS || outputs_total > OUTPUT_WORDS) begin
      $display("BENCH FAIL: test case %s is larger than the testbench arrays", test_name);
      $fatal(1, "test case too large");
    end

    edge_name = falling_edge_lock ? "falling" : "rising";
    dsp_origin_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if ($value$plusargs("adc_phase=%d", adc_phase) && adc_phase != int'(script[4])) begin
      $display("BENCH FAIL: +adc_phase=%0d, but test case %s was made for %0d", adc_phase, test_name, script[4]);
      $fatal(1, "clk_adc phase differs from the test case");
    end
    adc_phase_ps = int'(script[4]) * int'(dsp_origin_ps) / 1024;
    adc_shift_ps = initial_step_ps;
    $display("test %s: clk_dsp %0d ps, clk_adc %0d ps rising %0d ps after clk_dsp, lock on the %s edge",
             test_name, dsp_origin_ps, 2 * dsp_origin_ps, adc_phase_ps + initial_step_ps,
             edge_name);
    period_ps = int'(dsp_origin_ps);

    // both resets held for eight cycles, then the script releases them
    repeat (4)
      @(posedge clk_dsp);
    reset_seen = 1'b1;
    repeat (4)
      @(posedge clk_dsp);
    run_script();
  end

  // watchdog
  initial begin
    wait_for_settings();
    #(real'(period_ps) / 1000.0 * real'(watchdog_cycles + 8));
    $display("BENCH FAIL: watchdog after %0d cycles in test %s", watchdog_cycles, test_name);
    $fatal(1, "watchdog");
  end

endmodule
