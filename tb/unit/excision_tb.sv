// ------------------------------------------------------------------
// excision_tb.sv: excision bench against model cycle vectors
// ------------------------------------------------------------------
module excision_tb;

  localparam int STIMULUS_FIELDS = 12;
  localparam int EXPECTED_FIELDS = 5;
  localparam int MAXIMUM_CYCLES = 32768;
  localparam int REPORT_LIMIT = 20;

  // ------------------------------------------------------------------
  // Clock and device
  // ------------------------------------------------------------------
  real  period_ns = 8.138;
  logic clk = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clock period %0.3f ns", period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  logic        rst_n;
  logic        seq_run;
  logic        seq_restart;
  logic [8:0]  seq_frame_cycle;
  logic [23:0] seq_block;
  logic        in_valid;
  logic [31:0] in_data;
  logic [7:0]  in_index;
  logic        out_valid;
  logic [31:0] out_data;
  logic [7:0]  out_index;
  logic        reg_write;
  logic        reg_read;
  logic [15:0] reg_address;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  excision dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .seq_restart     (seq_restart),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_index        (in_index),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_index       (out_index),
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
  logic [31:0] stimulus [0:STIMULUS_FIELDS*MAXIMUM_CYCLES];
  logic [31:0] expected [0:EXPECTED_FIELDS*MAXIMUM_CYCLES];
  int          errors = 0;
  int          checked = 0;

  function automatic logic [31:0] field(input int cycle, input int index);
    return stimulus[1 + cycle * STIMULUS_FIELDS + index];
  endfunction

  function automatic logic [31:0] wanted(input int cycle, input int index);
    return expected[1 + cycle * EXPECTED_FIELDS + index];
  endfunction

  task automatic compare(input int cycle, input string name, input logic [31:0] actual,
                         input logic [31:0] reference);
    checked++;
    if (actual !== reference) begin
      errors++;
      if (errors <= REPORT_LIMIT)
        $display("cycle %0d: %s is %h, expected %h", cycle, name, actual, reference);
    end
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------
  initial begin
    string directory;
    int    cycles;

    rst_n = 1'b0;
    seq_run = 1'b0;
    seq_restart = 1'b0;
    seq_frame_cycle = '0;
    seq_block = '0;
    in_valid = 1'b0;
    in_data = '0;
    in_index = '0;
    reg_write = 1'b0;
    reg_read = 1'b0;
    reg_address = '0;
    reg_wdata = '0;

    if (!$value$plusargs("vectors=%s", directory))
      directory = "build/freq/vectors";
    $readmemh({directory, "/excision_stimulus.hex"}, stimulus);
    $readmemh({directory, "/excision_expected.hex"}, expected);
    cycles = int'(stimulus[0]);
    if (cycles == 0 || cycles > MAXIMUM_CYCLES || expected[0] !== stimulus[0]) begin
      $display("BENCH FAIL: vectors in %s are missing or inconsistent", directory);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // outputs of this cycle
      compare(cycle, "out_valid", {31'd0, out_valid}, wanted(cycle, 0));
      if (wanted(cycle, 0)[0]) begin
        compare(cycle, "out_index", {24'd0, out_index}, wanted(cycle, 1));
        compare(cycle, "out_data", out_data, wanted(cycle, 2));
      end
      compare(cycle, "reg_rdata", reg_rdata, wanted(cycle, 3));
      compare(cycle, "reg_error", {31'd0, reg_error}, wanted(cycle, 4));

      // inputs of this cycle
      rst_n = field(cycle, 0)[0];
      seq_run = field(cycle, 1)[0];
      seq_restart = field(cycle, 2)[0];
      seq_frame_cycle = field(cycle, 3)[8:0];
      in_valid = field(cycle, 4)[0];
      in_index = field(cycle, 6)[7:0];
      in_data = field(cycle, 5)[0] ? 'x : field(cycle, 7);
      reg_write = field(cycle, 8)[0];
      reg_read = field(cycle, 9)[0];
      reg_address = field(cycle, 10)[15:0];
      reg_wdata = field(cycle, 11);
    end

    $display("%0d cycles, %0d comparisons, %0d errors", cycles, checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(period_ns * (MAXIMUM_CYCLES + 100));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
