// ------------------------------------------------------------------
// excision_registers.sv: excision control and status registers
// ------------------------------------------------------------------
module excision_registers
  import agraffe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  input  logic [31:0] threshold,
  input  logic [8:0]  excision_count,
  output logic        enable,
  output logic        hold,
  output logic [2:0]  avg_shift,
  output logic [3:0]  step_shift,
  output logic [8:0]  target,
  output logic [31:0] threshold_min,
  output logic [31:0] threshold_max,
  output logic        threshold_write,
  output logic [31:0] threshold_wdata
);

  localparam logic [11:0] CONTROL_OFFSET = 12'h000;
  localparam logic [11:0] TARGET_OFFSET = 12'h001;
  localparam logic [11:0] THRESHOLD_OFFSET = 12'h002;
  localparam logic [11:0] MINIMUM_OFFSET = 12'h003;
  localparam logic [11:0] MAXIMUM_OFFSET = 12'h004;
  localparam logic [11:0] COUNT_OFFSET = 12'h005;

  // ------------------------------------------------------------------
  // Request register
  // ------------------------------------------------------------------
  logic        selected;
  logic        request_write;
  logic        request_read;
  logic [11:0] request_offset;
  logic [31:0] request_wdata;
  logic        request_clock;

  assign selected = (reg_address[15:12] == UNIT_EXCISION);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_read <= 1'b0;
    end else begin
      request_write <= reg_write && selected;
      request_read <= reg_read && selected;
    end
  end

  register_clock_gate u_request_gate (
    .clk         (clk),
    .enable      ((reg_write || reg_read) && selected),
    .test_enable (scan_en),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock or negedge rst_n) begin
    if (!rst_n) begin
      request_offset <= '0;
      request_wdata <= '0;
    end else begin
      request_offset <= reg_address[11:0];
      request_wdata <= reg_wdata;
    end
  end

  // ------------------------------------------------------------------
  // Decode
  // ------------------------------------------------------------------
  logic known_offset;
  logic refused;
  logic accepted_write;
  logic minimum_write;
  logic maximum_write;
  logic minimum_clock;
  logic maximum_clock;

  assign known_offset = (request_offset <= COUNT_OFFSET);

  always_comb begin
    refused = !known_offset;
    if (request_write && (request_offset == COUNT_OFFSET))
      refused = 1'b1;
    if (request_write && (request_offset == TARGET_OFFSET) && (request_wdata > 32'd256))
      refused = 1'b1;
  end

  assign accepted_write = request_write && !refused;
  assign threshold_write = accepted_write && (request_offset == THRESHOLD_OFFSET);
  assign threshold_wdata = request_wdata;
  assign minimum_write = accepted_write && (request_offset == MINIMUM_OFFSET);
  assign maximum_write = accepted_write && (request_offset == MAXIMUM_OFFSET);

  // ------------------------------------------------------------------
  // Configuration registers
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      hold <= 1'b0;
      avg_shift <= 3'd3;
      step_shift <= 4'd4;
      target <= 9'd8;
    end else if (accepted_write) begin
      case (request_offset)
        CONTROL_OFFSET: begin
          enable <= request_wdata[0];
          hold <= request_wdata[1];
          avg_shift <= request_wdata[6:4];
          step_shift <= request_wdata[11:8];
        end
        TARGET_OFFSET: target <= request_wdata[8:0];
        default: ;
      endcase
    end
  end

  register_clock_gate u_minimum_gate (
    .clk         (clk),
    .enable      (minimum_write),
    .test_enable (scan_en),
    .gated_clock (minimum_clock)
  );

  always_ff @(posedge minimum_clock or negedge rst_n) begin
    if (!rst_n)
      threshold_min <= 32'h0000_1000;
    else
      threshold_min <= request_wdata;
  end

  register_clock_gate u_maximum_gate (
    .clk         (clk),
    .enable      (maximum_write),
    .test_enable (scan_en),
    .gated_clock (maximum_clock)
  );

  always_ff @(posedge maximum_clock or negedge rst_n) begin
    if (!rst_n)
      threshold_max <= 32'hFFFF_FFFF;
    else
      threshold_max <= request_wdata;
  end

  // ------------------------------------------------------------------
  // Read data and error, two cycles after the request
  // ------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    case (request_offset)
      CONTROL_OFFSET: read_value = {20'd0, step_shift, 1'b0, avg_shift, 2'd0, hold, enable};
      TARGET_OFFSET: read_value = {23'd0, target};
      THRESHOLD_OFFSET: read_value = threshold;
      MINIMUM_OFFSET: read_value = threshold_min;
      MAXIMUM_OFFSET: read_value = threshold_max;
      COUNT_OFFSET: read_value = {23'd0, excision_count};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else begin
      reg_rdata <= request_read ? read_value : 32'd0;
      reg_error <= (request_write || request_read) && refused;
    end
  end

endmodule
