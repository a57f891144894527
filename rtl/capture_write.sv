// ------------------------------------------------------------------
// capture_write.sv: I/Q pairing and sample buffer write side
// ------------------------------------------------------------------
module capture_write (
  input  logic        clk_adc,
  input  logic        adc_rst_n,
  input  logic        scan_en,
  input  logic [9:0]  adc_data,
  input  logic        adc_q,
  output logic        write_enable,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,
  output logic [8:0]  gray_pointer,
  output logic        pointer_parity,
  output logic        reset_level
);

  // ------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------
  logic [9:0] sample_data;
  logic       sample_q;

  always_ff @(posedge clk_adc) begin
    sample_data <= adc_data;
  end

  always_ff @(posedge clk_adc or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      sample_q <= 1'b0;
    end else begin
      sample_q <= adc_q;
    end
  end

  // ------------------------------------------------------------------
  // Pairing, each I with the following Q
  // ------------------------------------------------------------------
  logic [9:0] held_i;
  logic       held_valid;
  logic       pair_ready;
  logic       write_data_clock;

  assign pair_ready = sample_q & held_valid;

  always_ff @(posedge clk_adc) begin
    if (!sample_q) begin
      held_i <= sample_data;
    end
  end

  register_clock_gate u_write_data_gate (
    .clk         (clk_adc),
    .enable      (pair_ready),
    .test_enable (scan_en),
    .gated_clock (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    write_data <= {{6{held_i[9]}}, held_i, {6{sample_data[9]}}, sample_data};
  end

  always_ff @(posedge clk_adc or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      held_valid <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      held_valid <= ~sample_q;
      write_enable <= pair_ready & ~reset_level;
    end
  end

  // ------------------------------------------------------------------
  // Reset level and delayed pointer clear
  // ------------------------------------------------------------------
  logic clear_pointer;

  synchronizer #(
    .WIDTH (1)
  ) u_clear_sync (
    .clk      (clk_adc),
    .rst_n    (1'b1),
    .data_in  (~adc_rst_n),
    .data_out (clear_pointer)
  );

  // The level is set at once and the pointer is cleared two edges after the reset is first
  // sampled, so the dsp side sees the level before the pointer jumps.
  always_ff @(posedge clk_adc or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      reset_level <= 1'b1;
    end else begin
      reset_level <= clear_pointer;
    end
  end

  // ------------------------------------------------------------------
  // Write pointer, binary address and Gray copy
  // ------------------------------------------------------------------
  logic [8:0] address_next;

  assign address_next = write_address + 9'd1;

  // no asynchronous reset here, the clear above takes its place
  always_ff @(posedge clk_adc) begin
    if (clear_pointer) begin
      write_address <= '0;
      gray_pointer <= '0;
      pointer_parity <= 1'b0;
    end else if (write_enable) begin
      write_address <= address_next;
      gray_pointer <= address_next ^ (address_next >> 1);
      pointer_parity <= ~pointer_parity;
    end
  end

endmodule
