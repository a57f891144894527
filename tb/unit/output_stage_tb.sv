// ------------------------------------------------------------------
// output_stage_tb.sv: output stage bench against model vectors
// ------------------------------------------------------------------
module output_stage_tb;

  localparam int STIMULUS_FIELDS = 8;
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
  logic        in_valid;
  logic [31:0] in_data;
  logic [7:0]  out_i;
  logic [7:0]  out_q;
  logic        out_valid;
  logic        reg_write;
  logic        reg_read;
  logic [15:0] reg_address;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  output_stage dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .out_i       (out_i),
    .out_q       (out_q),
    .out_valid   (out_valid),
    .reg_write   (reg_write),
    .reg_read    (reg_read),
    .reg_address (reg_address),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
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
    in_valid = 1'b0;
    in_data = '0;
    reg_write = 1'b0;
    reg_read = 1'b0;
    reg_address = '0;
    reg_wdata = '0;

    if (!$value$plusargs("vectors=%s", directory))
      directory = "build/freq/vectors";
    $readmemh({directory, "/output_stage_stimulus.hex"}, stimulus);
    $readmemh({directory, "/output_stage_expected.hex"}, expected);
    cycles = int'(stimulus[0]);
    if (cycles == 0 || cycles > MAXIMUM_CYCLES || expected[0] !== stimulus[0]) begin
      $display("BENCH FAIL: vectors in %s are missing or inconsistent", directory);
      $finish;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // outputs of this cycle
      compare(cycle, "out_valid", {31'd0, out_valid}, wanted(cycle, 0));
      compare(cycle, "out_i", {24'd0, out_i}, wanted(cycle, 1));
      compare(cycle, "out_q", {24'd0, out_q}, wanted(cycle, 2));
      compare(cycle, "reg_rdata", reg_rdata, wanted(cycle, 3));
      compare(cycle, "reg_error", {31'd0, reg_error}, wanted(cycle, 4));

      // inputs of this cycle
      rst_n = field(cycle, 0)[0];
      in_valid = field(cycle, 1)[0];
      in_data = field(cycle, 2)[0] ? 'x : field(cycle, 3);
      reg_write = field(cycle, 4)[0];
      reg_read = field(cycle, 5)[0];
      reg_address = field(cycle, 6)[15:0];
      reg_wdata = field(cycle, 7);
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
