// ------------------------------------------------------------------
// capture_tb.sv: capture unit and frame sequencer testbench
// ------------------------------------------------------------------
`timescale 1ps/1ps

module capture_tb;
  import agraffe_pkg::*;

  localparam int PERIOD = 8138;
  localparam int HALF = PERIOD / 2;
  localparam int READ_START = 784;
  localparam int MAX_SAMPLES = 8192;
  localparam int MAX_EDGES = 32768;

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------
  logic clk_dsp = 1'b0;
  logic clk_adc = 1'b0;
  logic adc_enable = 1'b0;
  int   adc_delay = 0;
  int   adc_stretch = 0;
  int   cycle = 0;

  always #(HALF) clk_dsp = ~clk_dsp;

  always @(posedge clk_dsp) begin
    cycle <= cycle + 1;
  end

  // clk_adc rises adc_delay after a clk_dsp rising edge, then runs at half the rate
  initial begin
    forever begin
      wait (adc_enable);
      #(adc_delay);
      while (adc_enable) begin
        clk_adc = 1'b1;
        #(PERIOD);
        clk_adc = 1'b0;
        #(PERIOD + adc_stretch);
        adc_stretch = 0;
      end
    end
  end

  // cycle numbers as the tb counter shows them, rising edges at HALF + j * PERIOD
  localparam longint PERIOD_TIME = 64'(PERIOD);
  localparam longint HALF_TIME = 64'(HALF);

  function automatic int rising_cycle(input longint at);
    return int'((at - HALF_TIME) / PERIOD_TIME) + 1;
  endfunction

  function automatic int falling_cycle(input longint at);
    return int'(at / PERIOD_TIME) + 1;
  endfunction

  function automatic bit first_half(input longint at);
    return ((at - HALF_TIME) % PERIOD_TIME) < HALF_TIME;
  endfunction

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------
  logic        adc_reset_source_n = 1'b0;
  logic        dsp_reset_source_n = 1'b0;
  logic        adc_rst_n;
  logic        rst_n;
  logic [9:0]  adc_data = '0;
  logic        adc_q = 1'b0;
  logic        reg_write = 1'b0;
  logic        reg_read = 1'b0;
  logic [15:0] reg_address = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        frame_sync;
  logic        frame_run;
  logic        seq_run;
  logic        seq_restart;
  logic [8:0]  seq_frame_cycle;
  logic [23:0] seq_block;
  logic        out_valid;
  logic [31:0] out_data;
  logic [7:0]  out_index;
  logic        slip;

  reset_synchronizer u_adc_reset_sync (
    .clk            (clk_adc),
    .reset_source_n (adc_reset_source_n),
    .scan_en        (1'b0),
    .reset_n        (adc_rst_n)
  );

  reset_synchronizer u_dsp_reset_sync (
    .clk            (clk_dsp),
    .reset_source_n (dsp_reset_source_n),
    .scan_en        (1'b0),
    .reset_n        (rst_n)
  );

  capture u_capture (
    .clk_adc         (clk_adc),
    .adc_rst_n       (adc_rst_n),
    .adc_data        (adc_data),
    .adc_q           (adc_q),
    .clk             (clk_dsp),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .seq_run         (seq_run),
    .seq_frame_cycle (seq_frame_cycle),
    .seq_block       (seq_block),
    .frame_sync      (frame_sync),
    .frame_run       (frame_run),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_index       (out_index),
    .slip            (slip),
    .reg_write       (reg_write),
    .reg_read        (reg_read),
    .reg_address     (reg_address),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error)
  );

  frame_sequencer u_sequencer (
    .clk             (clk_dsp),
    .rst_n           (rst_n),
    .frame_sync      (frame_sync),
    .frame_run       (frame_run),
    .seq_run         (seq_run),
    .seq_restart     (seq_restart),
    .seq_frame_cycle (seq_frame_cycle),
    .seq_block       (seq_block)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // ------------------------------------------------------------------
  // ADC stream and write model
  // ------------------------------------------------------------------
  // The pins are sampled at each clk_adc edge and the Q half is written two edges later.
  bit          stream_on = 1'b0;
  bit          stream_irregular = 1'b0;
  int          stream_step = 0;
  bit          drop_q = 1'b0;
  int          edge_count = 0;
  longint      edge_time [MAX_EDGES];
  int          sample_count = 0;
  int          sample_edge [MAX_SAMPLES];
  logic [31:0] sample_word [MAX_SAMPLES];
  logic [9:0]  held_i = '0;
  bit          held_valid = 1'b0;

  function automatic logic [31:0] pack(input logic [9:0] i, input logic [9:0] q);
    return {{6{i[9]}}, i, {6{q[9]}}, q};
  endfunction

  function automatic longint write_time(input int sample);
    return edge_time[sample_edge[sample] + 2];
  endfunction

  always @(posedge clk_adc) begin
    edge_time[edge_count] = $time;
    if (stream_on) begin
      if (!adc_q) begin
        held_i = adc_data;
        held_valid = 1'b1;
      end else begin
        if (held_valid) begin
          sample_word[sample_count] = pack(held_i, adc_data);
          sample_edge[sample_count] = edge_count;
          sample_count++;
        end
        held_valid = 1'b0;
      end
    end
    edge_count++;

    // a stray Q and a repeated I right after the start test the pairing rule
    if (!stream_on) begin
      adc_q <= 1'b0;
      adc_data <= 10'($urandom);
    end else begin
      stream_step++;
      if (stream_irregular && (stream_step == 4 || stream_step == 6)) begin
        adc_q <= (stream_step == 4);
      end else if (drop_q && !adc_q) begin
        adc_q <= 1'b0;
        drop_q = 1'b0;
      end else begin
        adc_q <= ~adc_q;
      end
      adc_data <= 10'($urandom);
    end
  end

  // ------------------------------------------------------------------
  // Frame and output monitor
  // ------------------------------------------------------------------
  int lock_from = 0;
  int first_sample = -1;
  int frame_zero = -1;
  int restart_count = 0;
  int slip_count = 0;
  int valid_count = 0;
  bit frame_expected = 1'b0;

  // the lock takes the first sample whose write cycle is lock_from or later
  // After an adc reset released at clk_adc edge r, the first pair written is the first
  // whose Q half is sampled at edge r+3 or later, and it takes address 0.
  int address_base = 0;
  int renumber_edge = -1;

  function automatic int predicted_first(input bit falling);
    if (renumber_edge >= 0) begin
      for (int sample = 0; sample < sample_count; sample++) begin
        if (sample_edge[sample] >= renumber_edge) begin
          address_base = sample;
          renumber_edge = -1;
          break;
        end
      end
    end
    for (int sample = address_base; sample < sample_count; sample++) begin
      int written;
      written = falling ? falling_cycle(write_time(sample)) : rising_cycle(write_time(sample));
      if (written >= lock_from) begin
        return sample;
      end
    end
    return -1;
  endfunction

  function automatic int written_cycle(input int sample, input bit falling);
    return falling ? falling_cycle(write_time(sample)) : rising_cycle(write_time(sample));
  endfunction

  bit         edge_in_use = 1'b0;
  logic [8:0] fault_pointer = '0;

  always @(negedge clk_dsp) begin
    if (seq_restart) begin
      restart_count++;
      first_sample = predicted_first(edge_in_use);
      if (!frame_expected) begin
        fail("unexpected restart");
      end else if (first_sample < 0) begin
        fail("restart before the predicted sample was written");
      end else if (cycle + 1 != written_cycle(first_sample, edge_in_use) + READ_START) begin
        fail($sformatf("frame cycle 0 at %0d, expected %0d", cycle + 1,
                       written_cycle(first_sample, edge_in_use) + READ_START));
      end
      frame_zero = cycle + 1;
      frame_expected = 1'b0;
    end

    if (seq_run && cycle >= frame_zero) begin
      if (seq_frame_cycle != 9'((cycle - frame_zero) % 512)) begin
        fail("frame cycle out of step");
      end
      if (seq_block != 24'((cycle - frame_zero) / 512)) begin
        fail("block number out of step");
      end
    end

    if (slip) begin
      slip_count++;
    end

    if (frame_zero >= 0 && first_sample >= 0 && seq_run) begin
      int offset;
      int block;
      int position;
      int sample;
      offset = cycle - frame_zero - CAPTURE_LATENCY;
      block = offset / 512;
      position = offset % 512;
      if (offset >= 0 && position < 256) begin
        sample = first_sample + 128 * block + position;
        if (!out_valid) begin
          fail($sformatf("no output for block %0d position %0d", block, position));
        end else if (out_index != 8'(position)) begin
          fail($sformatf("index %0d, expected %0d", out_index, position));
        end else if (out_data != sample_word[sample]) begin
          fail($sformatf("sample %0d is %h, expected %h", sample, out_data, sample_word[sample]));
        end
        valid_count++;
      end else if (offset >= 0 && out_valid) begin
        fail("output outside the forward slot");
      end
    end else if (frame_zero < 0 && out_valid) begin
      fail("output before the lock");
    end
  end

  // ------------------------------------------------------------------
  // Register bus, data exactly two cycles after the request
  // ------------------------------------------------------------------
  task automatic register_access(input bit write, input logic [15:0] address,
                                 input logic [31:0] data, output logic [31:0] read_value,
                                 output logic error_value);
    @(negedge clk_dsp);
    reg_write = write;
    reg_read = ~write;
    reg_address = address;
    reg_wdata = data;
    @(negedge clk_dsp);
    reg_write = 1'b0;
    reg_read = 1'b0;
    if (reg_rdata != '0 || reg_error) begin
      fail("register response one cycle early");
    end
    @(negedge clk_dsp);
    read_value = reg_rdata;
    error_value = reg_error;
    @(negedge clk_dsp);
    if (reg_rdata != '0 || reg_error) begin
      fail("register response held too long");
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic        error_value;
    register_access(1'b1, address, data, ignored, error_value);
    if (error_value) begin
      fail($sformatf("write to %h refused", address));
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic error_value;
    register_access(1'b0, address, '0, value, error_value);
    if (error_value) begin
      fail($sformatf("read of %h refused", address));
    end
  endtask

  // ------------------------------------------------------------------
  // Scenario steps
  // ------------------------------------------------------------------
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_dsp);
  endtask

  // restart both domains with clk_adc rising offset picoseconds after a clk_dsp edge
  longint adc_start_time = 0;

  task automatic restart_domains(input int offset);
    dsp_reset_source_n = 1'b0;
    adc_reset_source_n = 1'b0;
    stream_on = 1'b0;
    adc_enable = 1'b0;
    wait_cycles(8);
    frame_zero = -1;
    first_sample = -1;
    @(posedge clk_dsp);
    adc_start_time = $time;
    adc_delay = offset;
    adc_enable = 1'b1;
    wait_cycles(12);
    adc_reset_source_n = 1'b1;
    dsp_reset_source_n = 1'b1;
    wait_cycles(40);
    start_stream(1'b1);
  endtask

  task automatic start_stream(input bit irregular);
    @(negedge clk_adc);
    stream_irregular = irregular;
    address_base = 0;
    renumber_edge = -1;
    edge_count = 0;
    sample_count = 0;
    stream_step = 0;
    held_valid = 1'b0;
    stream_on = 1'b1;
  endtask

  // lock enable written in cycle w, so the lock takes the first write of cycle w-2 or later
  task automatic enable_lock(input bit falling);
    edge_in_use = falling;
    @(negedge clk_dsp);
    lock_from = cycle + 1 - 2;
    frame_expected = 1'b1;
    write_register(16'h1000, {30'd0, falling, 1'b1});
  endtask

  task automatic check_lock_status(input bit falling);
    logic [31:0] status;
    logic        new_bit;
    logic [3:0]  samples;
    bit          early_half;
    read_register(16'h1001, status);
    new_bit = 1'((first_sample - address_base + 1) & 1);
    early_half = first_half(write_time(first_sample));
    if (falling) begin
      samples = {early_half ? ~new_bit : new_bit, ~new_bit, new_bit, new_bit};
    end else begin
      samples = {~new_bit, ~new_bit, new_bit, early_half ? new_bit : ~new_bit};
    end
    if (status[0] != 1'b1 || status[1] != 1'b0) begin
      fail($sformatf("lock status %h, expected locked without adc reset", status));
    end
    if (status[5:2] != samples || status[6] != falling) begin
      fail($sformatf("edge samples %b edge %b, expected %b %b", status[5:2], status[6], samples, falling));
    end
    if (status[24:16] != 9'(first_sample - address_base)) begin
      fail($sformatf("first address %0d, expected %0d", status[24:16], 9'(first_sample - address_base)));
    end
  endtask

  // one scenario, returns frame cycle 0 against the clk_dsp edge that clk_adc follows,
  // less four cycles for each sample before the first one
  task automatic lock_scenario(input int offset, input bit falling, input int blocks,
                               output int latency);
    restart_domains(offset);
    wait_cycles(300);
    enable_lock(falling);
    wait (frame_zero >= 0);
    wait_cycles(512 * blocks + 8);
    check_lock_status(falling);
    latency = frame_zero - rising_cycle(adc_start_time) - 4 * first_sample;
    $display("offset %0d ps, %s edge: first sample %0d written in cycle %0d, frame cycle 0 in %0d",
             offset, falling ? "falling" : "rising", first_sample,
             written_cycle(first_sample, falling), frame_zero);
  endtask

  // ------------------------------------------------------------------
  // Main sequence
  // ------------------------------------------------------------------
  initial begin
    int          latency_a;
    int          latency_b;
    int          latency_c;
    int          latency_d;
    int          ignored;
    int          restarts;
    int          slips;
    logic [31:0] value;
    logic        error_value;

    // normal lock at both edges and several phases
    lock_scenario(0, 1'b0, 3, ignored);
    lock_scenario(3 * PERIOD / 10, 1'b0, 2, ignored);
    lock_scenario(7 * PERIOD / 10, 1'b0, 2, ignored);
    lock_scenario(3 * PERIOD / 10, 1'b1, 2, ignored);
    lock_scenario(7 * PERIOD / 10, 1'b1, 2, ignored);
    if (slip_count != 0) begin
      fail("slip in normal operation");
    end

    // register map and refusals
    register_access(1'b0, 16'h1004, '0, value, error_value);
    if (!error_value || value != '0) begin
      fail("unmapped offset not refused");
    end
    register_access(1'b1, 16'h1001, 32'h1, value, error_value);
    if (!error_value) begin
      fail("write to lock status not refused");
    end
    register_access(1'b0, 16'h2000, '0, value, error_value);
    if (error_value || value != '0) begin
      fail("access to another unit answered");
    end
    read_register(16'h1000, value);
    if (value != 32'h3) begin
      fail($sformatf("control reads %h", value));
    end

    // pointer change on either side of a clk_dsp rising edge
    lock_scenario(PERIOD - 20, 1'b1, 1, latency_a);
    lock_scenario(PERIOD + 20, 1'b1, 1, latency_b);
    lock_scenario(PERIOD - 20, 1'b0, 1, latency_c);
    lock_scenario(PERIOD + 20, 1'b0, 1, latency_d);
    if (latency_a != latency_b) begin
      fail($sformatf("falling edge lock moved from %0d to %0d", latency_a, latency_b));
    end
    if (latency_d != latency_c + 1) begin
      fail($sformatf("rising edge lock at %0d and %0d, expected one cycle apart", latency_c, latency_d));
    end

    // adc reset alone at pointer 170 and just after a wrap, with the stream running on
    $display("cycle %0d: adc reset alone", cycle);
    for (int trial = 0; trial < 2; trial++) begin
      int target;
      target = (trial == 0) ? 170 : 1;
      wait ((sample_count - address_base) % 512 == target);
      @(negedge clk_adc);
      adc_reset_source_n = 1'b0;
      wait_cycles(6);
      if (frame_run || seq_run) begin
        fail("frame still running during the adc reset");
      end
      read_register(16'h1001, value);
      if (value[1] != 1'b1 || value[0] != 1'b0) begin
        fail($sformatf("lock status %h during the adc reset", value));
      end
      @(negedge clk_adc);
      adc_reset_source_n = 1'b1;
      renumber_edge = edge_count + 4;
      lock_from = 0;
      frame_expected = 1'b1;
      frame_zero = -1;
      first_sample = -1;
      wait_cycles(40);
      if (out_valid) begin
        fail("output while waiting for the relock");
      end
      wait (frame_zero >= 0);
      wait_cycles(512 + 8);
      check_lock_status(1'b0);
    end

    // one cycle late arrivals are counted without a slip
    $display("cycle %0d: one cycle shift", cycle);
    write_register(16'h1003, '0);
    @(posedge clk_adc);
    adc_stretch = PERIOD;
    wait_cycles(512 * 3);
    read_register(16'h1003, value);
    if (value[7:0] != 8'd0 || value[15:8] < 8'd2) begin
      fail($sformatf("arrival counts %h after a one cycle shift", value));
    end
    if (slip_count != 0) begin
      fail("slip for a one cycle shift");
    end

    // an extra I half makes every later arrival two cycles late, a slip without relock
    $display("cycle %0d: two cycle shift", cycle);
    restarts = restart_count;
    drop_q = 1'b1;
    wait_cycles(512 * 4);
    read_register(16'h1002, value);
    if (value[0] != 1'b1 || value[31:16] < 16'd3 || value[31:16] != 16'(slip_count)) begin
      fail($sformatf("slip status %h with %0d slip pulses", value, slip_count));
    end
    if (restart_count != restarts || !frame_run) begin
      fail("relock after a slip");
    end
    wait (slip);
    write_register(16'h1002, '0);
    read_register(16'h1002, value);
    if (value != '0) begin
      fail($sformatf("slip status %h after the clear", value));
    end
    slips = slip_count;
    wait_cycles(512);
    read_register(16'h1002, value);
    if (value != {16'd1, 15'd0, 1'b1} || slip_count != slips + 1) begin
      fail($sformatf("slip status %h one frame after the clear", value));
    end

    // a pointer step of more than one restarts the lock
    $display("cycle %0d: pointer step", cycle);
    // The released pointer register keeps the false value until the next write, whose
    // step back is a restart too, so the lock takes the write after that one.
    @(posedge clk_adc);
    wait (u_capture.write_enable);
    @(posedge clk_adc);
    #1000;
    fault_pointer = u_capture.u_write.gray_pointer ^ 9'h0c0;
    force u_capture.u_write.gray_pointer = fault_pointer;
    @(posedge clk_adc);
    #1000;
    release u_capture.u_write.gray_pointer;
    @(posedge clk_adc);
    #1000;
    lock_from = cycle + 1;
    frame_expected = 1'b1;
    wait_cycles(20);
    if (seq_run) begin
      fail("frame still running after a pointer step of more than one");
    end
    frame_zero = -1;
    first_sample = -1;
    wait (frame_zero >= 0);
    wait_cycles(512 + 8);
    check_lock_status(1'b0);

    $display("restarts %0d, slips %0d, output samples checked %0d", restart_count, slip_count, valid_count);
    if (valid_count < 256 * 14) begin
      fail("too few output samples checked");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL capture_tb with %0d errors", errors);
    end
    $display("PASS capture_tb");
    $finish;
  end

  initial begin
    #(64'd700_000_000);
    $fatal(1, "capture_tb timed out");
  end

endmodule
