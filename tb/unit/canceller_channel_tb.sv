// ------------------------------------------------------------------
// canceller_channel_tb.sv: canceller channel against model vectors
// ------------------------------------------------------------------
`timescale 1ns / 1ps

module canceller_channel_tb;
  import agraffe_pkg::*;

  parameter int CHANNEL = 0;

  localparam int MAXIMUM_SAMPLES = 32768;
  localparam int MAXIMUM_ACCESS_WORDS = 4096;
  localparam int MAXIMUM_REPORT_WORDS = 1024;
  localparam int STREAM_START = CAPTURE_LATENCY + CHANNEL_LATENCY * CHANNEL;
  localparam int GAP_ACCESS_CYCLE = 300;
  localparam int IDLE_CYCLES = 64;

  // residual interferer power after the channel, in thousandths of the
  // power before it; a replica sign that lags the data bit gives over 2000
  localparam int RESIDUAL_LIMIT = 250;

  // ------------------------------------------------------------------
  // Clock, reset and device
  // ------------------------------------------------------------------
  logic         clk;
  logic         rst_n = 1'b0;
  logic         seq_restart = 1'b0;
  logic [8:0]   seq_frame_cycle = '0;
  logic [23:0]  seq_block = '0;
  logic         in_valid = 1'b0;
  logic [31:0]  in_data = '0;
  logic [7:0]   in_index = '0;
  logic         out_valid;
  logic [31:0]  out_data;
  logic [7:0]   out_index;
  logic         report_valid;
  logic [127:0] report_data;
  logic         reg_write = 1'b0;
  logic         reg_read = 1'b0;
  logic [15:0]  reg_address = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         reg_error;

  initial clk = 1'b0;
  always #4.069 clk = ~clk;

  canceller_channel #(
    .CHANNEL (CHANNEL)
  ) u_channel (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .seq_run         (1'b1),
    .seq_restart     (seq_restart),
    .seq_frame_cycle (seq_frame_cycle),
    .seq_block       (seq_block),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_index        (in_index),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_index       (out_index),
    .report_valid    (report_valid),
    .report_data     (report_data),
    .reg_write       (reg_write),
    .reg_read        (reg_read),
    .reg_address     (reg_address),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error)
  );

  // ------------------------------------------------------------------
  // Vectors
  // ------------------------------------------------------------------
  logic [31:0] header [8];
  logic [31:0] samples [MAXIMUM_SAMPLES];
  logic [31:0] expected [MAXIMUM_SAMPLES];
  logic [31:0] clean [MAXIMUM_SAMPLES];
  logic [31:0] accesses [MAXIMUM_ACCESS_WORDS];
  logic [31:0] reports [MAXIMUM_REPORT_WORDS];
  logic [31:0] first_output [MAXIMUM_SAMPLES];
  logic        first_seen [MAXIMUM_SAMPLES];
  string       directory;

  int frames_first;
  int frames_second;
  int access_count;
  int report_count;
  int depth_first;
  int depth_last;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors folder given");
    end
    $readmemh({directory, "/channel_header.hex"}, header);
    $readmemh({directory, "/channel_samples.hex"}, samples);
    $readmemh({directory, "/channel_expected.hex"}, expected);
    $readmemh({directory, "/channel_clean.hex"}, clean);
    $readmemh({directory, "/channel_accesses.hex"}, accesses);
    $readmemh({directory, "/channel_reports.hex"}, reports);
    if ($isunknown(header[0]) || header[0] == 0) begin
      $fatal(1, "no vectors in %s", directory);
    end
    frames_first = header[0];
    frames_second = header[1];
    access_count = header[2];
    report_count = header[3];
    depth_first = header[4];
    depth_last = header[5];
  end

  // ------------------------------------------------------------------
  // Check counters
  // ------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end
    else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %0t: %s", $time, what);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Output, two reads and residual
  // ------------------------------------------------------------------
  localparam int DELAY = CHANNEL_LATENCY;

  logic        sent_valid [DELAY];
  logic [7:0]  sent_index [DELAY];
  int          sent_sample [DELAY];
  logic        sent_first [DELAY];
  real         power_before = 0.0;
  real         power_after = 0.0;

  function automatic real power(input logic [31:0] a, input logic [31:0] b);
    real di;
    real dq;
    di = real'($signed(a[31:16])) - real'($signed(b[31:16]));
    dq = real'($signed(a[15:0])) - real'($signed(b[15:0]));
    return di * di + dq * dq;
  endfunction

  task automatic check_output();
    int sample;
    sample = sent_sample[DELAY - 1];
    check(out_valid == sent_valid[DELAY - 1], $sformatf("out_valid %0b", out_valid));
    if (sent_valid[DELAY - 1] && out_valid) begin
      check(out_index == sent_index[DELAY - 1], $sformatf("out_index %0d", out_index));
      check(out_data == expected[sample],
            $sformatf("sample %0d read %s: %08x, model %08x", sample,
                      sent_first[DELAY - 1] ? "first" : "again", out_data, expected[sample]));
      if (first_seen[sample]) begin
        check(out_data == first_output[sample],
              $sformatf("sample %0d: reads differ, %08x then %08x", sample,
                        first_output[sample], out_data));
      end
      else begin
        first_seen[sample] = 1'b1;
        first_output[sample] = out_data;
        if (sample >= depth_first && sample < depth_last) begin
          power_before += power(samples[sample], clean[sample]);
          power_after += power(out_data, clean[sample]);
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Reports, held between pulses
  // ------------------------------------------------------------------
  int           reports_seen = 0;
  logic [127:0] held_report = '0;

  task automatic check_report();
    logic [127:0] model;
    if (report_valid) begin
      if (reports_seen < report_count) begin
        model = {reports[4 * reports_seen + 3], reports[4 * reports_seen + 2],
                 reports[4 * reports_seen + 1], reports[4 * reports_seen]};
        check(report_data == model, $sformatf("report %0d: %032x, model %032x",
                                              reports_seen, report_data, model));
      end
      else begin
        check(1'b0, "report beyond the model's");
      end
      reports_seen++;
      held_report = report_data;
    end
    else begin
      check(report_data == held_report, "report_data changed between reports");
    end
  endtask

  // ------------------------------------------------------------------
  // Register bus, data and refusal exactly two cycles after the request
  // ------------------------------------------------------------------
  logic        asked [2];
  logic [31:0] asked_data [2];
  logic        asked_error [2];
  int          next_access = 0;

  task automatic check_bus();
    if (asked[1]) begin
      check(reg_rdata == asked_data[1] && reg_error == asked_error[1],
            $sformatf("access %0d: rdata %08x error %0b, model %08x %0b", next_access - 1,
                      reg_rdata, reg_error, asked_data[1], asked_error[1]));
    end
    else begin
      check(reg_rdata == 32'd0 && reg_error == 1'b0, "bus response without a request");
    end
  endtask

  function automatic int access_cycle(input int entry);
    int place;
    place = accesses[6 * entry + 1];
    if (place >= 'h100) begin
      return GAP_ACCESS_CYCLE + 3 * (place - 'h100);
    end
    return STREAM_START + place;
  endfunction

  task automatic drive_bus(input int frame, input int cycle);
    int          entry;
    logic [31:0] offset;
    reg_write = 1'b0;
    reg_read = 1'b0;
    entry = next_access;
    if (entry < access_count && accesses[6 * entry] == frame && access_cycle(entry) == cycle) begin
      offset = accesses[6 * entry + 3];
      reg_write = accesses[6 * entry + 2][0];
      reg_read = ~accesses[6 * entry + 2][0];
      reg_wdata = accesses[6 * entry + 4];
      if (offset[12]) begin
        reg_address = {UNIT_OUTPUT, offset[11:0]};
      end
      else begin
        reg_address = {4'(UNIT_CHANNEL0 + 4'(CHANNEL)), offset[11:0]};
      end
      asked[0] = 1'b1;
      asked_data[0] = accesses[6 * entry + 2][0] ? 32'd0 : accesses[6 * entry + 5];
      asked_error[0] = accesses[6 * entry + 2][4];
      next_access++;
    end
    else begin
      asked[0] = 1'b0;
    end
  endtask

  // ------------------------------------------------------------------
  // One cycle: check what the device shows, then drive the next inputs
  // ------------------------------------------------------------------
  task automatic cycle(input int frame, input int frame_cycle, input int block, input int offset,
                       input bit stream, input bit restart);
    int n;
    @(negedge clk);
    check_output();
    check_report();
    check_bus();
    for (int d = DELAY - 1; d > 0; d--) begin
      sent_valid[d] = sent_valid[d - 1];
      sent_index[d] = sent_index[d - 1];
      sent_sample[d] = sent_sample[d - 1];
      sent_first[d] = sent_first[d - 1];
    end
    asked[1] = asked[0];
    asked_data[1] = asked_data[0];
    asked_error[1] = asked_error[0];

    seq_restart = restart;
    seq_frame_cycle = 9'(frame_cycle);
    seq_block = 24'(block);
    n = frame_cycle - STREAM_START;
    in_valid = stream && n >= 0 && n < 256;
    in_index = 8'(n);
    sent_valid[0] = in_valid;
    sent_index[0] = 8'(n);
    sent_sample[0] = offset + 128 * block + n;
    sent_first[0] = (n >= 128);
    in_data = in_valid ? samples[offset + 128 * block + n] : 32'hDEADBEEF;
    drive_bus(frame, frame_cycle);
  endtask

  task automatic idle(input int count);
    for (int i = 0; i < count; i++) begin
      cycle(-1, 0, 0, 0, 1'b0, 1'b0);
    end
  endtask

  task automatic run_lock(input int frames, input int frame_offset, input int sample_offset);
    cycle(-1, 0, 0, 0, 1'b0, 1'b1);
    for (int f = 0; f < frames; f++) begin
      for (int c = 0; c < FRAME_CYCLES; c++) begin
        cycle(frame_offset + f, c, f, sample_offset, 1'b1, 1'b0);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------
  initial begin
    for (int d = 0; d < DELAY; d++) begin
      sent_valid[d] = 1'b0;
    end
    for (int d = 0; d < 2; d++) begin
      asked[d] = 1'b0;
    end
    for (int s = 0; s < MAXIMUM_SAMPLES; s++) begin
      first_seen[s] = 1'b0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    idle(IDLE_CYCLES);
    run_lock(frames_first, 0, 0);
    idle(IDLE_CYCLES);
    run_lock(frames_second, frames_first, 128 * (frames_first + 1));
    idle(IDLE_CYCLES);

    check(next_access == access_count, $sformatf("%0d of %0d accesses made", next_access,
                                                 access_count));
    check(reports_seen == report_count, $sformatf("%0d of %0d reports", reports_seen,
                                                  report_count));
    check(power_before > 0.0 && 1000.0 * power_after < RESIDUAL_LIMIT * power_before,
          $sformatf("residual %0.4f of the interferer power", power_after / power_before));
    $display("residual interferer power %0.4f, %0d reports, %0d accesses",
             power_after / power_before, reports_seen, next_access);
    $display("canceller_channel_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "canceller_channel_tb failed");
    end
    $finish;
  end

endmodule
