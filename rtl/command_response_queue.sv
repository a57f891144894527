// ------------------------------------------------------------------
// command_response_queue.sv: response word queue and output register
// ------------------------------------------------------------------
module command_response_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic [31:0] write_data,
  input  logic        write_last,
  output logic [4:0]  count,

  output logic [31:0] rsp_data,
  output logic        rsp_last,
  output logic        rsp_valid,
  input  logic        rsp_ready
);

  localparam int DEPTH = 16;

  logic [31:0] entry_data [DEPTH];
  logic        entry_last [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic        move;

  // ------------------------------------------------------------------
  // Queue
  // ------------------------------------------------------------------
  assign move = (count != '0) & (!rsp_valid | rsp_ready);

  always_ff @(posedge clk) begin
    if (write_valid) begin
      entry_data[write_pointer] <= write_data;
      entry_last[write_pointer] <= write_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end
    else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (move) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (write_valid && !move) begin
        count <= count + 1'b1;
      end
      else if (move && !write_valid) begin
        count <= count - 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_data <= '0;
      rsp_last <= 1'b0;
    end
    else if (move) begin
      rsp_valid <= 1'b1;
      rsp_data <= entry_data[read_pointer];
      rsp_last <= entry_last[read_pointer];
    end
    else if (rsp_ready) begin
      rsp_valid <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) write_valid |-> count < 5'(DEPTH))
    else $error("response queue written while full");

endmodule
