// ------------------------------------------------------------------
// command_input.sv: command stream input buffer
// ------------------------------------------------------------------
module command_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] cmd_data,
  input  logic        cmd_last,
  input  logic        cmd_valid,
  output logic        cmd_ready,

  output logic [31:0] word_data,
  output logic        word_last,
  output logic        word_valid,
  input  logic        word_take
);

  logic [31:0] entry_data [2];
  logic        entry_last [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        ready;
  logic        push;
  logic        pop;

  // ------------------------------------------------------------------
  // Handshake
  // ------------------------------------------------------------------
  // ready resets high and is gated by the clock-aligned reset, so cmd_ready is low during the
  // reset and high in the first cycle after it, when the buffer is already out of reset
  assign cmd_ready = ready & rst_n;
  assign push = cmd_valid & cmd_ready;
  assign pop = word_take & word_valid;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end
    else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      ready <= 1'b1;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end
    else begin
      count <= count_next;
      ready <= count_next != 2'd2;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // ------------------------------------------------------------------
  // Two entries
  // ------------------------------------------------------------------
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic [31:0] data;
    logic        last;
    logic        entry_write;
    logic        entry_clock;

    assign entry_write = push && write_pointer == 1'(entry);

    register_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= cmd_data;
      last <= cmd_last;
    end

    assign entry_data[entry] = data;
    assign entry_last[entry] = last;
  end

  assign word_data = entry_data[read_pointer];
  assign word_last = entry_last[read_pointer];
  assign word_valid = count != 2'd0;

endmodule
