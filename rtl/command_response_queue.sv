// ------------------------------------------------------------------
// command_response_queue.sv: response word queue and output register
// ------------------------------------------------------------------
module command_response_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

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
  logic        output_clock;

  // ------------------------------------------------------------------
  // Queue
  // ------------------------------------------------------------------
  assign move = (count != '0) & (!rsp_valid | rsp_ready);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [31:0] data;
    logic        last;
    logic        entry_write;
    logic        entry_clock;

    assign entry_write = write_valid && write_pointer == 4'(entry);

    register_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= write_data;
      last <= write_last;
    end

    assign entry_data[entry] = data;
    assign entry_last[entry] = last;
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
    end
    else if (move) begin
      rsp_valid <= 1'b1;
    end
    else if (rsp_ready) begin
      rsp_valid <= 1'b0;
    end
  end

  register_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      rsp_data <= '0;
      rsp_last <= 1'b0;
    end
    else begin
      rsp_data <= entry_data[read_pointer];
      rsp_last <= entry_last[read_pointer];
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) write_valid |-> count < 5'(DEPTH))
    else $error("response queue written while full");

endmodule
