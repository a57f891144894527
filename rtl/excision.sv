// ------------------------------------------------------------------
// excision.sv: averaged bin power, zeroing and threshold loop
// ------------------------------------------------------------------
module excision (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        seq_restart,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [7:0]  in_index,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [7:0]  out_index,
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error
);

  localparam int STAGES = 5;

  // ------------------------------------------------------------------
  // Registers and threshold loop
  // ------------------------------------------------------------------
  logic        enable;
  logic        hold;
  logic [2:0]  avg_shift;
  logic [3:0]  step_shift;
  logic [8:0]  target;
  logic [31:0] threshold_min;
  logic [31:0] threshold_max;
  logic        threshold_write;
  logic [31:0] threshold_wdata;
  logic [31:0] threshold;
  logic [8:0]  excision_count;

  excision_registers u_registers (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .reg_write       (reg_write),
    .reg_read        (reg_read),
    .reg_address     (reg_address),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .threshold       (threshold),
    .excision_count  (excision_count),
    .enable          (enable),
    .hold            (hold),
    .avg_shift       (avg_shift),
    .step_shift      (step_shift),
    .target          (target),
    .threshold_min   (threshold_min),
    .threshold_max   (threshold_max),
    .threshold_write (threshold_write),
    .threshold_wdata (threshold_wdata)
  );

  // ------------------------------------------------------------------
  // Block kind after a lock
  // ------------------------------------------------------------------
  // The stream in frame 0 after a lock carries a block from before the
  // lock, so it is discarded. The next block is the first block, which
  // writes its powers without reading the untrusted power memory.
  typedef enum logic [1:0] {
    NEXT_DISCARD,
    NEXT_FIRST,
    NEXT_NORMAL
  } restart_state_t;

  restart_state_t restart_state;
  logic           block_start;
  logic           block_discard;
  logic           block_first;
  logic           bin_discard;
  logic           bin_first;

  assign block_start = in_valid && (in_index == 8'd0);
  assign bin_discard = seq_restart || (block_start ? (restart_state == NEXT_DISCARD) : block_discard);
  assign bin_first = block_start ? (restart_state == NEXT_FIRST) : block_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_state <= NEXT_DISCARD;
      block_discard <= 1'b1;
      block_first <= 1'b0;
    end else if (seq_restart) begin
      restart_state <= NEXT_DISCARD;
      block_discard <= 1'b1;
      block_first <= 1'b0;
    end else if (block_start) begin
      block_discard <= bin_discard;
      block_first <= bin_first;
      if (restart_state == NEXT_DISCARD)
        restart_state <= NEXT_FIRST;
      else
        restart_state <= NEXT_NORMAL;
    end
  end

  // ------------------------------------------------------------------
  // Stage flags, index and bin data
  // ------------------------------------------------------------------
  logic [STAGES:1] stage_valid;
  logic [STAGES:1] stage_discard;
  logic [STAGES:1] stage_first;
  logic [7:0]      stage_index [1:STAGES];
  logic [31:0]     stage_data [1:STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_discard <= '1;
      stage_first <= '0;
      for (int stage = 1; stage <= STAGES; stage++)
        stage_index[stage] <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], in_valid};
      stage_discard <= {stage_discard[STAGES-1:1], bin_discard};
      stage_first <= {stage_first[STAGES-1:1], bin_first};
      stage_index[1] <= in_index;
      for (int stage = 2; stage <= STAGES; stage++)
        stage_index[stage] <= stage_index[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    stage_data[1] <= in_data;
    for (int stage = 2; stage <= STAGES; stage++)
      stage_data[stage] <= stage_data[stage-1];
  end

  // ------------------------------------------------------------------
  // Stage 1, partial squares
  // ------------------------------------------------------------------
  // Each square is split at bit 8 into a 16x8 and a 16x9 product, so
  // that no multiplier is deeper than half a square.
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;
  logic signed [23:0] high_i;
  logic signed [24:0] low_i;
  logic signed [23:0] high_q;
  logic signed [24:0] low_q;

  assign in_i = in_data[31:16];
  assign in_q = in_data[15:0];

  always_ff @(posedge clk) begin
    high_i <= in_i * $signed(in_data[31:24]);
    low_i <= in_i * $signed({1'b0, in_data[23:16]});
    high_q <= in_q * $signed(in_data[15:8]);
    low_q <= in_q * $signed({1'b0, in_data[7:0]});
  end

  // ------------------------------------------------------------------
  // Stage 2, squares
  // ------------------------------------------------------------------
  logic signed [32:0] high_i_wide;
  logic signed [32:0] low_i_wide;
  logic signed [32:0] high_q_wide;
  logic signed [32:0] low_q_wide;
  logic signed [32:0] square_i_sum;
  logic signed [32:0] square_q_sum;
  logic [31:0]        square_i;
  logic [31:0]        square_q;

  assign high_i_wide = {{9{high_i[23]}}, high_i};
  assign low_i_wide = {{8{low_i[24]}}, low_i};
  assign high_q_wide = {{9{high_q[23]}}, high_q};
  assign low_q_wide = {{8{low_q[24]}}, low_q};
  assign square_i_sum = (high_i_wide <<< 8) + low_i_wide;
  assign square_q_sum = (high_q_wide <<< 8) + low_q_wide;

  always_ff @(posedge clk) begin
    square_i <= square_i_sum[31:0];
    square_q <= square_q_sum[31:0];
  end

  // ------------------------------------------------------------------
  // Stage 3, bin power and stored average
  // ------------------------------------------------------------------
  logic [31:0] power;
  logic        read_enable;
  logic [7:0]  read_address;
  logic [31:0] read_data;
  logic [31:0] stored_power;

  always_ff @(posedge clk) begin
    power <= (square_i + square_q) >> 1;
  end

  // the read follows the stream, so the stored average meets the bin power
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_address <= '0;
    end else begin
      read_enable <= in_valid && !bin_discard && !bin_first;
      read_address <= in_index;
    end
  end

  always_ff @(posedge clk) begin
    stored_power <= read_data;
  end

  // ------------------------------------------------------------------
  // Stage 4, difference
  // ------------------------------------------------------------------
  // A first block takes zero as the old average and no shift, so the
  // new average is the bin power and the unread memory never reaches it.
  logic [31:0]        old_power;
  logic [31:0]        old_source;
  logic signed [32:0] difference;
  logic [2:0]         shift;

  assign old_source = stage_first[3] ? 32'd0 : stored_power;

  always_ff @(posedge clk) begin
    old_power <= old_source;
    difference <= $signed({1'b0, power}) - $signed({1'b0, old_source});
    shift <= stage_first[3] ? 3'd0 : avg_shift;
  end

  // ------------------------------------------------------------------
  // Stage 5, new average and power write
  // ------------------------------------------------------------------
  logic signed [32:0] difference_shifted;
  logic [31:0]        new_power;
  logic               write_enable;
  logic [7:0]         write_address;

  assign difference_shifted = difference >>> shift;

  always_ff @(posedge clk) begin
    new_power <= old_power + difference_shifted[31:0];
    write_address <= stage_index[4];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_enable <= 1'b0;
    else
      write_enable <= stage_valid[4] && !stage_discard[4];
  end

  sram_2p_256x32 u_power_buffer (
    .write_clk     (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (new_power),
    .read_clk      (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .scan_en       (scan_en)
  );

  // ------------------------------------------------------------------
  // Stage 6, threshold compare and output
  // ------------------------------------------------------------------
  // Discarded bins leave as zeros with out_valid low, so that the FFT sees
  // an empty inverse slot and no unknown data.
  logic bin_above;
  logic bin_zero;
  logic output_first;
  logic output_above;

  assign bin_above = stage_valid[5] && !stage_discard[5] && !stage_first[5] && (new_power > threshold);
  assign bin_zero = stage_discard[5] || (enable && bin_above);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_index <= '0;
      output_first <= 1'b0;
      output_above <= 1'b0;
    end else begin
      out_valid <= stage_valid[5] && !stage_discard[5];
      out_index <= stage_index[5];
      output_first <= stage_first[5];
      output_above <= bin_above;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= bin_zero ? 32'd0 : stage_data[5];
  end

  excision_threshold u_threshold (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .bin_valid       (out_valid),
    .bin_first       (output_first),
    .bin_above       (output_above),
    .bin_index       (out_index),
    .step_shift      (step_shift),
    .target          (target),
    .threshold_min   (threshold_min),
    .threshold_max   (threshold_max),
    .threshold_write (threshold_write),
    .threshold_wdata (threshold_wdata),
    .hold            (hold),
    .threshold       (threshold),
    .excision_count  (excision_count)
  );

endmodule
