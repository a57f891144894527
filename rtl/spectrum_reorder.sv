// ------------------------------------------------------------------
// spectrum_reorder.sv: bit-reversed to natural bin order
// ------------------------------------------------------------------
module spectrum_reorder
  import agraffe_pkg::*;
#(
  parameter int NUM_CHANNELS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        seq_run,
  input  logic [8:0]  seq_frame_cycle,
  input  logic [23:0] seq_block,
  input  logic        fft_valid,
  input  logic [31:0] fft_data,
  input  logic [7:0]  fft_index,
  input  logic        fft_inverse,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [7:0]  out_index
);

  localparam logic [8:0] READ_START = 9'(spectrum_read_cycle(NUM_CHANNELS));

  function automatic logic [7:0] bit_reverse(input logic [7:0] value);
    for (int bit_number = 0; bit_number < 8; bit_number++)
      bit_reverse[bit_number] = value[7 - bit_number];
  endfunction

  // ------------------------------------------------------------------
  // Write side, forward outputs by block parity
  // ------------------------------------------------------------------
  logic        forward_sample;
  logic        forward_start;
  logic        held_half;
  logic        write_half;
  logic        write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;

  assign forward_sample = fft_valid && !fft_inverse;
  assign forward_start = forward_sample && (fft_index == 8'd0);

  // position 0 of block k leaves the FFT in frame k, so seq_block gives its parity
  assign write_half = forward_start ? seq_block[0] : held_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_half <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      write_enable <= forward_sample;
      if (forward_start)
        held_half <= seq_block[0];
    end
  end

  logic write_clock;

  register_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (forward_sample),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address <= {write_half, bit_reverse(fft_index)};
    write_data <= fft_data;
  end

  // ------------------------------------------------------------------
  // Read side, previous block in natural order
  // ------------------------------------------------------------------
  logic        read_start;
  logic        read_enable;
  logic [8:0]  read_address;
  logic [31:0] read_data;
  logic        data_valid;
  logic [7:0]  data_index;

  assign read_start = seq_run && (seq_frame_cycle == READ_START);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_address <= '0;
      data_valid <= 1'b0;
      data_index <= '0;
      out_valid <= 1'b0;
      out_index <= '0;
    end else begin
      if (read_start) begin
        read_enable <= 1'b1;
        read_address <= {~seq_block[0], 8'd0};
      end else if (read_enable) begin
        read_enable <= seq_run && (read_address[7:0] != 8'd255);
        read_address[7:0] <= read_address[7:0] + 8'd1;
      end
      data_valid <= read_enable;
      data_index <= read_address[7:0];
      out_valid <= data_valid;
      out_index <= data_index;
    end
  end

  // the macro holds its data until the next read, so the register loads in every cycle
  always_ff @(posedge clk) begin
    out_data <= read_data;
  end

  // ------------------------------------------------------------------
  // Spectrum buffer, one half per block parity
  // ------------------------------------------------------------------
  sram_2p_512x32 u_spectrum_buffer (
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

endmodule
