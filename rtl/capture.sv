// ------------------------------------------------------------------
// capture.sv: sample capture, clock crossing and block read
// ------------------------------------------------------------------
module capture (
  input  logic        clk_adc,
  input  logic        adc_rst_n,
  input  logic [9:0]  adc_data,
  input  logic        adc_q,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        seq_run,
  input  logic [8:0]  seq_frame_cycle,
  input  logic [23:0] seq_block,
  output logic        frame_sync,
  output logic        frame_run,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [7:0]  out_index,
  output logic        slip,
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error
);

  // ------------------------------------------------------------------
  // Write side, clk_adc
  // ------------------------------------------------------------------
  logic        write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic [8:0]  gray_pointer;
  logic        pointer_parity;
  logic        reset_level;

  capture_write u_write (
    .clk_adc        (clk_adc),
    .adc_rst_n      (adc_rst_n),
    .scan_en        (scan_en),
    .adc_data       (adc_data),
    .adc_q          (adc_q),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .gray_pointer   (gray_pointer),
    .pointer_parity (pointer_parity),
    .reset_level    (reset_level)
  );

  // ------------------------------------------------------------------
  // Sample buffer
  // ------------------------------------------------------------------
  logic        read_enable;
  logic [8:0]  read_address;
  logic [31:0] read_data;

  sram_2p_512x32 u_sample_buffer (
    .write_clk     (clk_adc),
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
  // Lock and arrival check, clk_dsp
  // ------------------------------------------------------------------
  logic       lock_enable;
  logic       edge_select;
  logic       frame_start;
  logic [8:0] first_address;
  logic       adc_reset;
  logic [3:0] lock_samples;
  logic       lock_edge;
  logic       lock_event;
  logic       arrival_early;
  logic       arrival_late;

  capture_lock u_lock (
    .clk             (clk),
    .rst_n           (rst_n),
    .gray_pointer    (gray_pointer),
    .pointer_parity  (pointer_parity),
    .reset_level     (reset_level),
    .lock_enable     (lock_enable),
    .edge_select     (edge_select),
    .seq_run         (seq_run),
    .seq_frame_cycle (seq_frame_cycle),
    .seq_block       (seq_block),
    .frame_sync      (frame_sync),
    .frame_start     (frame_start),
    .frame_run       (frame_run),
    .first_address   (first_address),
    .adc_reset       (adc_reset),
    .lock_samples    (lock_samples),
    .lock_edge       (lock_edge),
    .lock_event      (lock_event),
    .slip            (slip),
    .arrival_early   (arrival_early),
    .arrival_late    (arrival_late)
  );

  // ------------------------------------------------------------------
  // Block read
  // ------------------------------------------------------------------
  capture_read u_read (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .seq_run         (seq_run),
    .seq_frame_cycle (seq_frame_cycle),
    .seq_block       (seq_block),
    .frame_start     (frame_start),
    .first_address   (first_address),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_index       (out_index)
  );

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------
  capture_registers u_registers (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .reg_write     (reg_write),
    .reg_read      (reg_read),
    .reg_address   (reg_address),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .lock_enable   (lock_enable),
    .edge_select   (edge_select),
    .frame_run     (frame_run),
    .adc_reset     (adc_reset),
    .lock_samples  (lock_samples),
    .lock_edge     (lock_edge),
    .first_address (first_address),
    .lock_event    (lock_event),
    .slip          (slip),
    .arrival_early (arrival_early),
    .arrival_late  (arrival_late)
  );

endmodule
