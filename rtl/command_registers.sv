// ------------------------------------------------------------------
// command_registers.sv: command unit identity, status and counters
// ------------------------------------------------------------------
module command_registers
  import agraffe_pkg::*;
#(
  parameter int NUM_CHANNELS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic        capture_slip,
  input  logic        seq_restart,
  input  logic [2:0]  report_drops,
  input  logic        error_sent
);

  localparam logic [11:0] REGISTER_IDENTITY = 12'h000;
  localparam logic [11:0] REGISTER_STATUS = 12'h001;
  localparam logic [11:0] REGISTER_SLIP_COUNT = 12'h002;
  localparam logic [11:0] REGISTER_DROP_COUNT = 12'h003;
  localparam logic [11:0] REGISTER_ERROR_COUNT = 12'h004;

  localparam logic [31:0] IDENTITY = 32'h4147_0100 | 32'(NUM_CHANNELS);

  localparam int STATUS_SLIP = 0;
  localparam int STATUS_RESET = 1;
  localparam int STATUS_DROPPED = 2;
  localparam int STATUS_ERROR = 3;
  localparam int STATUS_RESTART = 4;

  logic        selected;
  logic        status_write;
  logic        slip_clear;
  logic        drop_clear;
  logic        error_clear;
  logic [4:0]  status;
  logic [4:0]  status_set;
  logic [15:0] slip_count;
  logic [15:0] drop_count;
  logic [15:0] error_count;
  logic [31:0] read_value;
  logic [31:0] read_stage;

  // ------------------------------------------------------------------
  // Decode
  // ------------------------------------------------------------------
  assign selected = reg_address[15:12] == UNIT_COMMAND;
  assign status_write = reg_write && selected && reg_address[11:0] == REGISTER_STATUS;
  assign slip_clear = reg_write && selected && reg_address[11:0] == REGISTER_SLIP_COUNT;
  assign drop_clear = reg_write && selected && reg_address[11:0] == REGISTER_DROP_COUNT;
  assign error_clear = reg_write && selected && reg_address[11:0] == REGISTER_ERROR_COUNT;

  // ------------------------------------------------------------------
  // Status, write one to clear
  // ------------------------------------------------------------------
  // an event in the cycle of the clearing write sets its bit again, so it is never lost
  always_comb begin
    status_set = 5'b00000;
    status_set[STATUS_SLIP] = capture_slip;
    status_set[STATUS_DROPPED] = report_drops != 3'd0;
    status_set[STATUS_ERROR] = error_sent;
    status_set[STATUS_RESTART] = seq_restart;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 5'(1 << STATUS_RESET);
    end
    else if (status_write) begin
      status <= (status & ~reg_wdata[4:0]) | status_set;
    end
    else begin
      status <= status | status_set;
    end
  end

  // ------------------------------------------------------------------
  // Counters, cleared by any write, saturating
  // ------------------------------------------------------------------
  command_counter u_slip_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (slip_clear),
    .increment ({2'b00, capture_slip}),
    .count     (slip_count)
  );

  command_counter u_drop_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (drop_clear),
    .increment (report_drops),
    .count     (drop_count)
  );

  command_counter u_error_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (error_clear),
    .increment ({2'b00, error_sent}),
    .count     (error_count)
  );

  // ------------------------------------------------------------------
  // Read data, two cycles after the read like every unit
  // ------------------------------------------------------------------
  always_comb begin
    read_value = 32'd0;
    if (reg_read && selected) begin
      case (reg_address[11:0])
        REGISTER_IDENTITY: read_value = IDENTITY;
        REGISTER_STATUS: read_value = {27'd0, status};
        REGISTER_SLIP_COUNT: read_value = {16'd0, slip_count};
        REGISTER_DROP_COUNT: read_value = {16'd0, drop_count};
        REGISTER_ERROR_COUNT: read_value = {16'd0, error_count};
        default: read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 32'd0;
      reg_rdata <= 32'd0;
    end
    else begin
      read_stage <= read_value;
      reg_rdata <= read_stage;
    end
  end

endmodule
