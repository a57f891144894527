// ------------------------------------------------------------------
// command_counter.sv: saturating event counter with clear
// ------------------------------------------------------------------
module command_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [2:0]  increment,
  output logic [15:0] count
);

  logic [15:0] start;
  logic [16:0] sum;
  logic        count_load;
  logic        count_clock;

  // an event in the cycle of the clear is counted after it
  assign start = clear ? 16'd0 : count;
  assign sum = {1'b0, start} + {14'd0, increment};

  // the count holds in every cycle without a clear or an event
  assign count_load = clear || increment != 3'd0;

  register_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clock (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      count <= 16'd0;
    end
    else if (sum[16]) begin
      count <= 16'hFFFF;
    end
    else begin
      count <= sum[15:0];
    end
  end

endmodule
