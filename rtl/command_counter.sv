// ------------------------------------------------------------------
// command_counter.sv: saturating event counter with clear
// ------------------------------------------------------------------
module command_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [2:0]  increment,
  output logic [15:0] count
);

  logic [15:0] start;
  logic [16:0] sum;

  // an event in the cycle of the clear is counted after it
  assign start = clear ? 16'd0 : count;
  assign sum = {1'b0, start} + {14'd0, increment};

  always_ff @(posedge clk or negedge rst_n) begin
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
