// ------------------------------------------------------------------
// time_reorder.sv: time order, overlap-add and output rate
// ------------------------------------------------------------------
module time_reorder
  import agraffe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        seq_run,
  input  logic        seq_restart,
  input  logic        fft_valid,
  input  logic [31:0] fft_data,
  input  logic [7:0]  fft_index,
  input  logic        fft_inverse,
  output logic        out_valid,
  output logic [31:0] out_data
);

  // The sum of sample 7 (position 224) reaches the memory at the edge that
  // ends cycle 228, so the read start must be at least 200. Output reads
  // take the odd cycles that the partner reads leave free, hence 201.
  localparam logic [8:0] READ_START = 9'd201;

  // An inverse block that starts this many cycles after the lock comes from
  // block 0 or later, for one or two channels.
  localparam logic [9:0] SETTLE_CYCLES = 10'(FRAME_CYCLES + fft_input_cycle(1) + FFT_LATENCY);

  function automatic logic [6:0] bit_reverse7(input logic [6:0] value);
    for (int bit_number = 0; bit_number < 7; bit_number++)
      bit_reverse7[bit_number] = value[6 - bit_number];
  endfunction

  // ------------------------------------------------------------------
  // Block phase and quarter rotation
  // ------------------------------------------------------------------
  logic       inverse_sample;
  logic       block_start;
  logic [8:0] phase;
  logic [1:0] store_quarter;
  logic [1:0] sum_quarter;
  logic [1:0] overlap_quarter;

  assign inverse_sample = fft_valid && fft_inverse;
  assign block_start = inverse_sample && (fft_index == 8'd0);
  assign overlap_quarter = block_start ? store_quarter : sum_quarter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      store_quarter <= '0;
      sum_quarter <= '0;
    end else begin
      phase <= block_start ? 9'd1 : phase + 9'd1;
      if (block_start) begin
        sum_quarter <= store_quarter;
        store_quarter <= store_quarter + 2'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Validity after a lock
  // ------------------------------------------------------------------
  logic       clear;
  logic [9:0] age;
  logic       settled;
  logic       store_valid;
  logic       half_valid;
  logic       emit_valid;
  logic [1:0] emit_quarter;

  assign clear = seq_restart || !seq_run;
  assign settled = (age == SETTLE_CYCLES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= '0;
      store_valid <= 1'b0;
      half_valid <= 1'b0;
      emit_valid <= 1'b0;
      emit_quarter <= '0;
    end else if (clear) begin
      age <= '0;
      store_valid <= 1'b0;
      half_valid <= 1'b0;
      emit_valid <= 1'b0;
    end else begin
      if (!settled)
        age <= age + 10'd1;
      if (block_start) begin
        store_valid <= settled;
        half_valid <= store_valid;
      end
      if (phase == READ_START - 9'd1) begin
        emit_valid <= half_valid;
        emit_quarter <= sum_quarter;
      end
    end
  end

  // ------------------------------------------------------------------
  // Read port, overlap reads and output reads
  // ------------------------------------------------------------------
  logic       overlap_read;
  logic       output_read;
  logic [8:0] output_offset;
  logic       read_enable;
  logic [8:0] read_address;
  logic       output_issued;
  logic       output_done;
  logic [31:0] read_data;

  assign overlap_read = inverse_sample && !fft_index[0];
  assign output_read = emit_valid && !clear && (phase[1:0] == READ_START[1:0]) && !overlap_read;
  assign output_offset = phase - READ_START;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_address <= '0;
      output_issued <= 1'b0;
      output_done <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      read_enable <= overlap_read || output_read;
      if (overlap_read)
        read_address <= {overlap_quarter, bit_reverse7(fft_index[7:1])};
      else
        read_address <= {emit_quarter, output_offset[8:2]};
      output_issued <= output_read;
      output_done <= output_issued && !clear;
      out_valid <= output_done && !clear;
    end
  end

  // the macro holds its data until the next read, so the register loads in every cycle
  always_ff @(posedge clk) begin
    out_data <= read_data;
  end

  // ------------------------------------------------------------------
  // Add-and-write path
  // ------------------------------------------------------------------
  logic        path_valid [1:3];
  logic [7:0]  path_index [1:3];
  logic [31:0] path_data [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 3; stage++) begin
        path_valid[stage] <= 1'b0;
        path_index[stage] <= '0;
      end
    end else begin
      path_valid[1] <= inverse_sample;
      path_index[1] <= fft_index;
      for (int stage = 2; stage <= 3; stage++) begin
        path_valid[stage] <= path_valid[stage-1];
        path_index[stage] <= path_index[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    path_data[1] <= fft_data;
    for (int stage = 2; stage <= 3; stage++)
      path_data[stage] <= path_data[stage-1];
  end

  // first-half samples meet their overlap partner in the read register
  logic               second_half;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic [15:0]        limited_i;
  logic [15:0]        limited_q;
  logic               write_enable;
  logic [8:0]         write_address;
  logic [31:0]        write_data;

  assign second_half = path_index[3][0];
  assign sum_i = $signed(path_data[3][31:16]) + $signed(out_data[31:16]);
  assign sum_q = $signed(path_data[3][15:0]) + $signed(out_data[15:0]);

  always_comb begin
    limited_i = sum_i[15:0];
    if (sum_i[16] != sum_i[15])
      limited_i = sum_i[16] ? 16'h8000 : 16'h7FFF;
    limited_q = sum_q[15:0];
    if (sum_q[16] != sum_q[15])
      limited_q = sum_q[16] ? 16'h8000 : 16'h7FFF;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_enable <= 1'b0;
    else
      write_enable <= path_valid[3];
  end

  logic write_clock;

  register_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (path_valid[3]),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address <= {second_half ? store_quarter : sum_quarter, bit_reverse7(path_index[3][7:1])};
    write_data <= second_half ? path_data[3] : {limited_i, limited_q};
  end

  sram_2p_512x32 u_time_buffer (
    .write_clk     (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .scan_en       (scan_en)
  );

  // ------------------------------------------------------------------
  // Schedule checks
  // ------------------------------------------------------------------
  // blocks follow each other exactly one frame apart while output is valid
  assert property (@(posedge clk) disable iff (clear) (block_start && store_valid) |-> (phase == 9'd0));

endmodule
