// ------------------------------------------------------------------
// window_tb.sv: window unit testbench
// ------------------------------------------------------------------
`timescale 1ps/1ps

module window_tb;
  import agraffe_pkg::*;

  localparam int PERIOD = 8138;
  localparam int CYCLES = 1400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------
  logic        in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic [7:0]  in_index = '0;
  logic        out_valid;
  logic [31:0] out_data;
  logic [7:0]  out_index;

  window u_window (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_index  (in_index),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_index (out_index)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // ------------------------------------------------------------------
  // Reference window, computed here from its definition
  // ------------------------------------------------------------------
  int table_w [129];

  function automatic int coefficient(input int n);
    return (n <= 128) ? table_w[n] : table_w[256 - n];
  endfunction

  function automatic logic [15:0] apply(input logic [15:0] x, input int w);
    longint product;
    longint shifted;
    product = longint'($signed(x)) * w + 1024;
    shifted = product >>> 11;
    if (shifted > 32767) begin
      return 16'h7fff;
    end
    if (shifted < -32768) begin
      return 16'h8000;
    end
    return 16'(shifted);
  endfunction

  // ------------------------------------------------------------------
  // Expected stream, WINDOW_LATENCY cycles behind the input
  // ------------------------------------------------------------------
  bit          expect_valid [CYCLES + 8];
  logic [31:0] expect_data [CYCLES + 8];
  logic [7:0]  expect_index [CYCLES + 8];
  int          checked = 0;

  always @(negedge clk) begin
    if (rst_n && cycle < CYCLES) begin
      if (out_valid != expect_valid[cycle]) begin
        fail($sformatf("out_valid %b, expected %b", out_valid, expect_valid[cycle]));
      end else if (out_valid) begin
        if (out_index != expect_index[cycle]) begin
          fail($sformatf("index %0d, expected %0d", out_index, expect_index[cycle]));
        end
        if (out_data != expect_data[cycle]) begin
          fail($sformatf("data %h, expected %h", out_data, expect_data[cycle]));
        end
        checked++;
      end
    end
  end

  // corner values make the gain of 16 saturate at both ends
  function automatic logic [15:0] stimulus_half(input int position);
    case (position % 7)
      0:       return 16'h7fff;
      1:       return 16'h8000;
      2:       return 16'h0800;
      3:       return 16'hf7ff;
      default: return 16'($urandom);
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Main sequence
  // ------------------------------------------------------------------
  initial begin
    int sum_errors;

    for (int n = 0; n <= 128; n++) begin
      table_w[n] = int'($floor(32768.0 * $sin(3.14159265358979323846 * n / 256.0) ** 2 + 0.5));
    end
    sum_errors = 0;
    for (int n = 0; n < 128; n++) begin
      if (coefficient(n) + coefficient(n + 128) != 32768) begin
        sum_errors++;
      end
    end
    if (sum_errors != 0 || table_w[128] != 32768 || table_w[0] != 0) begin
      fail($sformatf("reference window does not overlap to one at %0d positions", sum_errors));
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // three continuous blocks, then a block with gaps and shuffled indices
    for (int step = 0; step < 4 * 256 + 300; step++) begin
      logic [15:0] i_half;
      logic [15:0] q_half;
      int          position;
      bit          valid;
      @(negedge clk);
      if (cycle + WINDOW_LATENCY >= CYCLES) begin
        break;
      end
      position = (step < 768) ? step % 256 : int'($urandom_range(0, 255));
      valid = (step < 768) ? 1'b1 : 1'($urandom_range(0, 3) != 0);
      i_half = stimulus_half(step);
      q_half = stimulus_half(step + 3);
      in_valid = valid;
      in_index = 8'(position);
      in_data = {i_half, q_half};
      expect_valid[cycle + WINDOW_LATENCY] = valid;
      expect_index[cycle + WINDOW_LATENCY] = 8'(position);
      expect_data[cycle + WINDOW_LATENCY] = {apply(i_half, coefficient(position)),
                                             apply(q_half, coefficient(position))};
    end
    @(negedge clk);
    in_valid = 1'b0;
    wait (cycle >= CYCLES);

    $display("window outputs checked %0d", checked);
    if (checked < 768 + 200) begin
      fail("too few outputs checked");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL window_tb with %0d errors", errors);
    end
    $display("PASS window_tb");
    $finish;
  end

endmodule
