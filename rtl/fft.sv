// ------------------------------------------------------------------
// fft.sv: 256-point radix-2^2 delay feedback FFT
// ------------------------------------------------------------------
module fft
  import agraffe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        seq_run,
  input  logic        fwd_valid,
  input  logic [31:0] fwd_data,
  input  logic [7:0]  fwd_index,
  input  logic        inv_valid,
  input  logic [31:0] inv_data,
  input  logic [7:0]  inv_index,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [7:0]  out_index,
  output logic        out_inverse
);

  // output position 0 reaches the output conjugation register this many cycles
  // after input index 0, the delay lines included
  localparam int PIPELINE_CYCLES = 284;
  localparam int ALIGN_CYCLES = FFT_LATENCY - PIPELINE_CYCLES;

  // ------------------------------------------------------------------
  // Input select
  // ------------------------------------------------------------------
  logic        input_present;
  logic        select_valid;
  logic        select_inverse;
  logic [7:0]  select_index;
  logic [31:0] select_data;
  logic [8:0]  arriving_position;
  logic [8:0]  next_position;
  logic        position_break;
  logic        pipeline_run;

  assign input_present = fwd_valid || inv_valid;
  assign arriving_position = {inv_valid, inv_valid ? inv_index : fwd_index};
  assign next_position = {select_inverse, select_index} + 9'd1;

  // between blocks the position runs on, so that every stage keeps its schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_inverse <= 1'b0;
      select_index <= '0;
      position_break <= 1'b0;
    end else begin
      select_valid <= seq_run && input_present;
      if (input_present)
        {select_inverse, select_index} <= arriving_position;
      else
        {select_inverse, select_index} <= next_position;
      position_break <= input_present && (arriving_position != next_position);
    end
  end

  always_ff @(posedge clk) begin
    select_data <= inv_valid ? inv_data : fwd_data;
  end

  // A sample out of step with the running position would mislabel the blocks
  // still in the pipeline, so their valid flags are cleared behind it.
  assign pipeline_run = seq_run && !position_break;

  // ------------------------------------------------------------------
  // Input conjugation of inverse blocks
  // ------------------------------------------------------------------
  logic        input_valid;
  logic        input_inverse;
  logic [7:0]  input_index;
  logic [31:0] input_data;
  logic [31:0] input_conjugated;

  fft_conjugate u_input_conjugate (
    .enable (select_inverse),
    .value  (select_data),
    .result (input_conjugated)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_inverse <= 1'b0;
      input_index <= '0;
    end else begin
      input_valid <= select_valid;
      input_inverse <= select_inverse;
      input_index <= select_index;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= input_conjugated;
  end

  // ------------------------------------------------------------------
  // Stage signals, stage n output at index n
  // ------------------------------------------------------------------
  logic        stage_valid [1:8];
  logic        stage_inverse [1:8];
  logic [7:0]  stage_index [1:8];
  logic [31:0] stage_data [1:8];
  logic [31:0] delay_input [1:8];
  logic [31:0] delay_output [1:8];

  logic        rotated_valid [1:3];
  logic        rotated_inverse [1:3];
  logic [7:0]  rotated_index [1:3];
  logic [31:0] rotated_data [1:3];

  // ------------------------------------------------------------------
  // Stage 1, delay 128 in SRAM
  // ------------------------------------------------------------------
  logic        delay128_enable;
  logic        delay128_write_enable;
  logic [5:0]  delay128_address;
  logic [63:0] delay128_write_data;
  logic [63:0] delay128_read_data;

  fft_stage #(
    .DELAY  (128),
    .ROTATE (1'b0)
  ) u_stage1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .run          (pipeline_run),
    .in_valid     (input_valid),
    .in_inverse   (input_inverse),
    .in_index     (input_index),
    .in_data      (input_data),
    .delay_output (delay_output[1]),
    .delay_input  (delay_input[1]),
    .out_valid    (stage_valid[1]),
    .out_inverse  (stage_inverse[1]),
    .out_index    (stage_index[1]),
    .out_data     (stage_data[1])
  );

  fft_delay_memory #(
    .DELAY (128)
  ) u_line1 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .run                 (seq_run),
    .in_index            (input_index),
    .delay_input         (delay_input[1]),
    .delay_output        (delay_output[1]),
    .memory_enable       (delay128_enable),
    .memory_write_enable (delay128_write_enable),
    .memory_address      (delay128_address),
    .memory_write_data   (delay128_write_data),
    .memory_read_data    (delay128_read_data)
  );

  sram_1p_64x64 u_delay128 (
    .clk          (clk),
    .enable       (delay128_enable),
    .write_enable (delay128_write_enable),
    .address      (delay128_address),
    .write_data   (delay128_write_data),
    .read_data    (delay128_read_data),
    .scan_en      (scan_en)
  );

  // ------------------------------------------------------------------
  // Stage 2, delay 64 in SRAM
  // ------------------------------------------------------------------
  logic        delay64_enable;
  logic        delay64_write_enable;
  logic [5:0]  delay64_address;
  logic [63:0] delay64_write_data;
  logic [63:0] delay64_read_data;

  fft_stage #(
    .DELAY  (64),
    .ROTATE (1'b1)
  ) u_stage2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .run          (pipeline_run),
    .in_valid     (stage_valid[1]),
    .in_inverse   (stage_inverse[1]),
    .in_index     (stage_index[1]),
    .in_data      (stage_data[1]),
    .delay_output (delay_output[2]),
    .delay_input  (delay_input[2]),
    .out_valid    (stage_valid[2]),
    .out_inverse  (stage_inverse[2]),
    .out_index    (stage_index[2]),
    .out_data     (stage_data[2])
  );

  fft_delay_memory #(
    .DELAY (64)
  ) u_line2 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .run                 (seq_run),
    .in_index            (stage_index[1]),
    .delay_input         (delay_input[2]),
    .delay_output        (delay_output[2]),
    .memory_enable       (delay64_enable),
    .memory_write_enable (delay64_write_enable),
    .memory_address      (delay64_address),
    .memory_write_data   (delay64_write_data),
    .memory_read_data    (delay64_read_data)
  );

  sram_1p_64x64 u_delay64 (
    .clk          (clk),
    .enable       (delay64_enable),
    .write_enable (delay64_write_enable),
    .address      (delay64_address),
    .write_data   (delay64_write_data),
    .read_data    (delay64_read_data),
    .scan_en      (scan_en)
  );

  // ------------------------------------------------------------------
  // Twiddle 1, W_256
  // ------------------------------------------------------------------
  fft_rotator #(
    .GROUP (256)
  ) u_rotator1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .run         (pipeline_run),
    .in_valid    (stage_valid[2]),
    .in_inverse  (stage_inverse[2]),
    .in_index    (stage_index[2]),
    .in_data     (stage_data[2]),
    .out_valid   (rotated_valid[1]),
    .out_inverse (rotated_inverse[1]),
    .out_index   (rotated_index[1]),
    .out_data    (rotated_data[1])
  );

  // ------------------------------------------------------------------
  // Stages 3 and 4, delays 32 and 16
  // ------------------------------------------------------------------
  fft_stage #(
    .DELAY  (32),
    .ROTATE (1'b0)
  ) u_stage3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .run          (pipeline_run),
    .in_valid     (rotated_valid[1]),
    .in_inverse   (rotated_inverse[1]),
    .in_index     (rotated_index[1]),
    .in_data      (rotated_data[1]),
    .delay_output (delay_output[3]),
    .delay_input  (delay_input[3]),
    .out_valid    (stage_valid[3]),
    .out_inverse  (stage_inverse[3]),
    .out_index    (stage_index[3]),
    .out_data     (stage_data[3])
  );

  fft_delay_registers #(
    .DELAY (32)
  ) u_line3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .delay_input  (delay_input[3]),
    .delay_output (delay_output[3])
  );

  fft_stage #(
    .DELAY  (16),
    .ROTATE (1'b1)
  ) u_stage4 (
    .clk          (clk),
    .rst_n        (rst_n),
    .run          (pipeline_run),
    .in_valid     (stage_valid[3]),
    .in_inverse   (stage_inverse[3]),
    .in_index     (stage_index[3]),
    .in_data      (stage_data[3]),
    .delay_output (delay_output[4]),
    .delay_input  (delay_input[4]),
    .out_valid    (stage_valid[4]),
    .out_inverse  (stage_inverse[4]),
    .out_index    (stage_index[4]),
    .out_data     (stage_data[4])
  );

  fft_delay_registers #(
    .DELAY (16)
  ) u_line4 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .delay_input  (delay_input[4]),
    .delay_output (delay_output[4])
  );

  // ------------------------------------------------------------------
  // Twiddle 2, W_64
  // ------------------------------------------------------------------
  fft_rotator #(
    .GROUP (64)
  ) u_rotator2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .run         (pipeline_run),
    .in_valid    (stage_valid[4]),
    .in_inverse  (stage_inverse[4]),
    .in_index    (stage_index[4]),
    .in_data     (stage_data[4]),
    .out_valid   (rotated_valid[2]),
    .out_inverse (rotated_inverse[2]),
    .out_index   (rotated_index[2]),
    .out_data    (rotated_data[2])
  );

  // ------------------------------------------------------------------
  // Stages 5 and 6, delays 8 and 4
  // ------------------------------------------------------------------
  fft_stage #(
    .DELAY  (8),
    .ROTATE (1'b0)
  ) u_stage5 (
    .clk          (clk),
    .rst_n        (rst_n),
    .run          (pipeline_run),
    .in_valid     (rotated_valid[2]),
    .in_inverse   (rotated_inverse[2]),
    .in_index     (rotated_index[2]),
    .in_data      (rotated_data[2]),
    .delay_output (delay_output[5]),
    .delay_input  (delay_input[5]),
    .out_valid    (stage_valid[5]),
    .out_inverse  (stage_inverse[5]),
    .out_index    (stage_index[5]),
    .out_data     (stage_data[5])
  );

  fft_delay_registers #(
    .DELAY (8)
  ) u_line5 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .delay_input  (delay_input[5]),
    .delay_output (delay_output[5])
  );

  fft_stage #(
    .DELAY  (4),
    .ROTATE (1'b1)
  ) u_stage6 (
    .clk          (clk),
    .rst_n        (rst_n),
    .run          (pipeline_run),
    .in_valid     (stage_valid[5]),
    .in_inverse   (stage_inverse[5]),
    .in_index     (stage_index[5]),
    .in_data      (stage_data[5]),
    .delay_output (delay_output[6]),
    .delay_input  (delay_input[6]),
    .out_valid    (stage_valid[6]),
    .out_inverse  (stage_inverse[6]),
    .out_index    (stage_index[6]),
    .out_data     (stage_data[6])
  );

  fft_delay_registers #(
    .DELAY (4)
  ) u_line6 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .delay_input  (delay_input[6]),
    .delay_output (delay_output[6])
  );

  // ------------------------------------------------------------------
  // Twiddle 3, W_16
  // ------------------------------------------------------------------
  fft_rotator #(
    .GROUP (16)
  ) u_rotator3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .run         (pipeline_run),
    .in_valid    (stage_valid[6]),
    .in_inverse  (stage_inverse[6]),
    .in_index    (stage_index[6]),
    .in_data     (stage_data[6]),
    .out_valid   (rotated_valid[3]),
    .out_inverse (rotated_inverse[3]),
    .out_index   (rotated_index[3]),
    .out_data    (rotated_data[3])
  );

  // ------------------------------------------------------------------
  // Stages 7 and 8, delays 2 and 1
  // ------------------------------------------------------------------
  fft_stage #(
    .DELAY  (2),
    .ROTATE (1'b0)
  ) u_stage7 (
    .clk          (clk),
    .rst_n        (rst_n),
    .run          (pipeline_run),
    .in_valid     (rotated_valid[3]),
    .in_inverse   (rotated_inverse[3]),
    .in_index     (rotated_index[3]),
    .in_data      (rotated_data[3]),
    .delay_output (delay_output[7]),
    .delay_input  (delay_input[7]),
    .out_valid    (stage_valid[7]),
    .out_inverse  (stage_inverse[7]),
    .out_index    (stage_index[7]),
    .out_data     (stage_data[7])
  );

  fft_delay_registers #(
    .DELAY (2)
  ) u_line7 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .delay_input  (delay_input[7]),
    .delay_output (delay_output[7])
  );

  fft_stage #(
    .DELAY  (1),
    .ROTATE (1'b1)
  ) u_stage8 (
    .clk          (clk),
    .rst_n        (rst_n),
    .run          (pipeline_run),
    .in_valid     (stage_valid[7]),
    .in_inverse   (stage_inverse[7]),
    .in_index     (stage_index[7]),
    .in_data      (stage_data[7]),
    .delay_output (delay_output[8]),
    .delay_input  (delay_input[8]),
    .out_valid    (stage_valid[8]),
    .out_inverse  (stage_inverse[8]),
    .out_index    (stage_index[8]),
    .out_data     (stage_data[8])
  );

  fft_delay_registers #(
    .DELAY (1)
  ) u_line8 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .delay_input  (delay_input[8]),
    .delay_output (delay_output[8])
  );

  // ------------------------------------------------------------------
  // Output conjugation and latency alignment
  // ------------------------------------------------------------------
  logic [31:0] output_conjugated;
  logic        output_valid [ALIGN_CYCLES + 1];
  logic        output_inverse [ALIGN_CYCLES + 1];
  logic [7:0]  output_index [ALIGN_CYCLES + 1];
  logic [31:0] output_data [ALIGN_CYCLES + 1];

  fft_conjugate u_output_conjugate (
    .enable (stage_inverse[8]),
    .value  (stage_data[8]),
    .result (output_conjugated)
  );

  // registers beyond the pipeline bring output position 0 to exactly FFT_LATENCY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k <= ALIGN_CYCLES; k++) begin
        output_valid[k] <= 1'b0;
        output_inverse[k] <= 1'b0;
        output_index[k] <= '0;
      end
    end else begin
      output_valid[0] <= pipeline_run && stage_valid[8];
      output_inverse[0] <= stage_inverse[8];
      output_index[0] <= stage_index[8];
      for (int k = 1; k <= ALIGN_CYCLES; k++) begin
        output_valid[k] <= pipeline_run && output_valid[k - 1];
        output_inverse[k] <= output_inverse[k - 1];
        output_index[k] <= output_index[k - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    output_data[0] <= output_conjugated;
    for (int k = 1; k <= ALIGN_CYCLES; k++)
      output_data[k] <= output_data[k - 1];
  end

  assign out_valid = output_valid[ALIGN_CYCLES];
  assign out_inverse = output_inverse[ALIGN_CYCLES];
  assign out_index = output_index[ALIGN_CYCLES];
  assign out_data = output_data[ALIGN_CYCLES];

  // ------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n) !(fwd_valid && inv_valid))
    else $error("fwd_valid and inv_valid are both high");

endmodule
