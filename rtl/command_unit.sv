// ------------------------------------------------------------------
// command_unit.sv: command parser, registers and response stream
// ------------------------------------------------------------------
module command_unit #(
  parameter int NUM_CHANNELS = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [31:0]                 cmd_data,
  input  logic                        cmd_last,
  input  logic                        cmd_valid,
  output logic                        cmd_ready,

  output logic [31:0]                 rsp_data,
  output logic                        rsp_last,
  output logic                        rsp_valid,
  input  logic                        rsp_ready,

  output logic                        reg_write,
  output logic                        reg_read,
  output logic [15:0]                 reg_address,
  output logic [31:0]                 reg_wdata,
  input  logic [31:0]                 reg_rdata,
  input  logic                        reg_error,

  input  logic [NUM_CHANNELS-1:0]     report_valid,
  input  logic [NUM_CHANNELS*128-1:0] report_data,
  input  logic                        capture_slip,
  input  logic                        seq_restart
);

  logic [31:0] word_data;
  logic        word_last;
  logic        word_valid;
  logic        word_take;
  logic [31:0] own_rdata;
  logic        read_request;
  logic [31:0] read_header;
  logic        read_grant;
  logic        read_word_valid;
  logic [31:0] read_word_data;
  logic        read_word_last;
  logic        queue_space;
  logic        error_request;
  logic [31:0] error_word;
  logic        error_grant;
  logic [2:0]  report_drops;
  logic [4:0]  queue_count;
  logic        write_valid;
  logic [31:0] write_data;
  logic        write_last;

  // ------------------------------------------------------------------
  // Command stream and parser
  // ------------------------------------------------------------------
  command_input u_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .cmd_data   (cmd_data),
    .cmd_last   (cmd_last),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .word_data  (word_data),
    .word_last  (word_last),
    .word_valid (word_valid),
    .word_take  (word_take)
  );

  command_parser #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_parser (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .word_data       (word_data),
    .word_last       (word_last),
    .word_valid      (word_valid),
    .word_take       (word_take),
    .reg_write       (reg_write),
    .reg_read        (reg_read),
    .reg_address     (reg_address),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata | own_rdata),
    .reg_error       (reg_error),
    .read_request    (read_request),
    .read_header     (read_header),
    .read_grant      (read_grant),
    .read_word_valid (read_word_valid),
    .read_word_data  (read_word_data),
    .read_word_last  (read_word_last),
    .queue_space     (queue_space),
    .error_request   (error_request),
    .error_word      (error_word),
    .error_grant     (error_grant)
  );

  // ------------------------------------------------------------------
  // Own registers
  // ------------------------------------------------------------------
  command_registers #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_registers (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .reg_write    (reg_write),
    .reg_read     (reg_read),
    .reg_address  (reg_address),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (own_rdata),
    .capture_slip (capture_slip),
    .seq_restart  (seq_restart),
    .report_drops (report_drops),
    .error_sent   (error_grant)
  );

  // ------------------------------------------------------------------
  // Response stream
  // ------------------------------------------------------------------
  command_arbiter #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .queue_count     (queue_count),
    .queue_space     (queue_space),
    .write_valid     (write_valid),
    .write_data      (write_data),
    .write_last      (write_last),
    .read_request    (read_request),
    .read_header     (read_header),
    .read_grant      (read_grant),
    .read_word_valid (read_word_valid),
    .read_word_data  (read_word_data),
    .read_word_last  (read_word_last),
    .error_request   (error_request),
    .error_word      (error_word),
    .error_grant     (error_grant),
    .report_valid    (report_valid),
    .report_data     (report_data),
    .capture_slip    (capture_slip),
    .seq_restart     (seq_restart),
    .report_drops    (report_drops)
  );

  command_response_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_data  (write_data),
    .write_last  (write_last),
    .count       (queue_count),
    .rsp_data    (rsp_data),
    .rsp_last    (rsp_last),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready)
  );

endmodule
