// ------------------------------------------------------------------
// frame_sequencer.sv: frame cycle and block counters
// ------------------------------------------------------------------
module frame_sequencer
  import agraffe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_sync,
  input  logic        frame_run,
  output logic        seq_run,
  output logic        seq_restart,
  output logic [8:0]  seq_frame_cycle,
  output logic [23:0] seq_block
);

  logic frame_end;
  logic block_load;
  logic block_clock;

  assign frame_end = seq_frame_cycle == 9'(FRAME_CYCLES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_restart <= 1'b0;
    end else begin
      seq_restart <= frame_sync;
    end
  end

  // frame cycle 0 of block 0 follows the restart pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_run <= 1'b0;
      seq_frame_cycle <= '0;
    end else if (seq_restart) begin
      seq_run <= 1'b1;
      seq_frame_cycle <= '0;
    end else if (!frame_run) begin
      seq_run <= 1'b0;
      seq_frame_cycle <= '0;
    end else if (seq_run) begin
      seq_frame_cycle <= seq_frame_cycle + 9'd1;
    end
  end

  // ------------------------------------------------------------------
  // Block counter
  // ------------------------------------------------------------------
  assign block_load = seq_restart || !frame_run || (seq_run && frame_end);

  register_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_load),
    .test_enable (scan_en),
    .gated_clock (block_clock)
  );

  always_ff @(posedge block_clock or negedge rst_n) begin
    if (!rst_n) begin
      seq_block <= '0;
    end else if (seq_restart || !frame_run) begin
      seq_block <= '0;
    end else begin
      seq_block <= seq_block + 24'd1;
    end
  end

endmodule
