// ------------------------------------------------------------------
// fft_tb.sv: self-checking unit testbench of the FFT
// ------------------------------------------------------------------
`timescale 1ns/1ps

module fft_tb;

  localparam int BLOCKS = 18;
  localparam int POINTS = 256;
  localparam int LATENCY = agraffe_pkg::FFT_LATENCY;
  localparam int MAX_REPORTED_ERRORS = 20;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int RESTART_LOW_CYCLES = 24;

  // ------------------------------------------------------------------
  // Vectors
  // ------------------------------------------------------------------
  logic [31:0] schedule [BLOCKS];
  logic [31:0] input_words [BLOCKS * POINTS];
  logic [31:0] expected_words [BLOCKS * POINTS];
  string       vector_folder;
  real         period_ns;

  task automatic load_vectors();
    if (!$value$plusargs("vectors=%s", vector_folder))
      vector_folder = "build/fft";
    $readmemh({vector_folder, "/fft_schedule.hex"}, schedule);
    $readmemh({vector_folder, "/fft_input.hex"}, input_words);
    $readmemh({vector_folder, "/fft_expected.hex"}, expected_words);
    for (int block = 0; block < BLOCKS; block++)
      if ($isunknown(schedule[block]))
        fail($sformatf("schedule entry %0d is missing", block));
  endtask

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------
  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        seq_run;
  logic        fwd_valid;
  logic [31:0] fwd_data;
  logic [7:0]  fwd_index;
  logic        inv_valid;
  logic [31:0] inv_data;
  logic [7:0]  inv_index;
  logic        out_valid;
  logic [31:0] out_data;
  logic [7:0]  out_index;
  logic        out_inverse;

  fft dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .seq_run     (seq_run),
    .fwd_valid   (fwd_valid),
    .fwd_data    (fwd_data),
    .fwd_index   (fwd_index),
    .inv_valid   (inv_valid),
    .inv_data    (inv_data),
    .inv_index   (inv_index),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_index   (out_index),
    .out_inverse (out_inverse)
  );

  assign scan_en = 1'b0;

  // ------------------------------------------------------------------
  // Clock and cycle count
  // ------------------------------------------------------------------
  // Cycle n starts at the n-th rising edge. Inputs are driven and outputs are
  // sampled at the falling edge, so that no process races the registers.
  int cycle;

  initial begin
    clk = 1'b0;
    cycle = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.138;
    #(period_ns);
    forever begin
      clk = 1'b1;
      cycle = cycle + 1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // ------------------------------------------------------------------
  // Failure reporting
  // ------------------------------------------------------------------
  int error_count;

  function automatic void fail(input string reason);
    error_count++;
    if (error_count <= MAX_REPORTED_ERRORS)
      $display("BENCH FAIL: cycle %0d: %s", cycle, reason);
  endfunction

  // ------------------------------------------------------------------
  // Stream bookkeeping
  // ------------------------------------------------------------------
  int started_blocks;
  int block_start [BLOCKS];
  int drop_cycle [BLOCKS];
  int last_end_cycle;
  logic [8:0] last_end_position;

  function automatic bit block_inverse(input int block);
    return schedule[block][0];
  endfunction

  // outputs still in flight at this cycle are no longer expected
  function automatic void drop_in_flight(input int from_cycle);
    for (int block = 0; block < started_blocks; block++)
      if (drop_cycle[block] > from_cycle)
        drop_cycle[block] = from_cycle;
  endfunction

  // ------------------------------------------------------------------
  // Driver
  // ------------------------------------------------------------------
  task automatic drive_idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      fwd_valid = 1'b0;
      inv_valid = 1'b0;
      fwd_data = $urandom;
      inv_data = $urandom;
      fwd_index = 8'($urandom);
      inv_index = 8'($urandom);
    end
  endtask

  task automatic drive_block(input int block);
    bit   inverse;
    logic [8:0] start_position;
    inverse = block_inverse(block);
    for (int n = 0; n < POINTS; n++) begin
      @(negedge clk);
      if (n == 0) begin
        // a block out of step with the running position clears the pipeline
        start_position = last_end_position + 9'(cycle - last_end_cycle);
        if (started_blocks > 0 && start_position != {inverse, 8'd0})
          drop_in_flight(cycle + 2);
        block_start[block] = cycle;
        drop_cycle[block] = 1 << 30;
        started_blocks = block + 1;
      end
      fwd_valid = !inverse;
      inv_valid = inverse;
      fwd_data = inverse ? 32'($urandom) : input_words[block * POINTS + n];
      inv_data = inverse ? input_words[block * POINTS + n] : 32'($urandom);
      fwd_index = inverse ? 8'($urandom) : 8'(n);
      inv_index = inverse ? 8'(n) : 8'($urandom);
    end
    last_end_cycle = cycle;
    last_end_position = {inverse, 8'd255};
  endtask

  initial begin
    rst_n = 1'b0;
    seq_run = 1'b0;
    fwd_valid = 1'b0;
    inv_valid = 1'b0;
    fwd_data = '0;
    inv_data = '0;
    fwd_index = '0;
    inv_index = '0;
    started_blocks = 0;
    last_end_cycle = 0;
    last_end_position = '0;
    error_count = 0;
    load_vectors();

    drive_idle(8);
    rst_n = 1'b1;
    drive_idle(40);
    seq_run = 1'b1;

    for (int block = 0; block < BLOCKS; block++) begin
      if (schedule[block][1]) begin
        // seq_run falls while earlier blocks are still in the pipeline
        drive_idle(1);
        seq_run = 1'b0;
        drop_in_flight(cycle + 1);
        drive_idle(RESTART_LOW_CYCLES);
        seq_run = 1'b1;
      end
      drive_idle(int'(schedule[block][31:16]));
      drive_block(block);
    end

    drive_idle(LATENCY + POINTS + 40);
    finish_run();
  end

  // ------------------------------------------------------------------
  // Monitor
  // ------------------------------------------------------------------
  int checked_outputs;
  int expected_outputs;

  always @(negedge clk) begin
    int   output_cycle;
    bit   expected_valid;
    int   expected_block;
    int   expected_position;
    if (rst_n === 1'b1) begin
      output_cycle = cycle;
      expected_valid = 1'b0;
      expected_block = 0;
      expected_position = 0;
      for (int block = 0; block < started_blocks; block++) begin
        int position;
        position = output_cycle - block_start[block] - LATENCY;
        if (position >= 0 && position < POINTS && output_cycle < drop_cycle[block]) begin
          expected_valid = 1'b1;
          expected_block = block;
          expected_position = position;
        end
      end

      if (out_valid !== expected_valid) begin
        fail($sformatf("out_valid %b, expected %b", out_valid, expected_valid));
      end else if (expected_valid) begin
        checked_outputs++;
        if (out_index !== 8'(expected_position))
          fail($sformatf("block %0d: out_index %0d, expected %0d", expected_block, out_index, expected_position));
        if (out_inverse !== block_inverse(expected_block))
          fail($sformatf("block %0d: out_inverse %b, expected %b", expected_block, out_inverse,
                         block_inverse(expected_block)));
        if (out_data !== expected_words[expected_block * POINTS + expected_position])
          fail($sformatf("block %0d position %0d: out_data %h, expected %h", expected_block, expected_position,
                         out_data, expected_words[expected_block * POINTS + expected_position]));
      end
    end
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog expired");
      finish_run();
    end
  end

  // ------------------------------------------------------------------
  // End of run
  // ------------------------------------------------------------------
  bit finished;

  // the simulator may run on after $finish within the same time step
  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    expected_outputs = 0;
    for (int block = 0; block < started_blocks; block++)
      for (int position = 0; position < POINTS; position++)
        if (block_start[block] + LATENCY + position < drop_cycle[block])
          expected_outputs++;
    if (started_blocks != BLOCKS)
      fail($sformatf("%0d of %0d blocks were sent", started_blocks, BLOCKS));
    if (checked_outputs != expected_outputs)
      fail($sformatf("%0d outputs checked, %0d expected", checked_outputs, expected_outputs));
    if (expected_outputs < (BLOCKS - 3) * POINTS)
      fail($sformatf("only %0d outputs were expected", expected_outputs));
    $display("checked %0d outputs of %0d blocks, %0d errors", checked_outputs, started_blocks, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d failed checks", error_count);
      $fatal(1, "testbench checks failed");
    end
  endtask

endmodule
