// ------------------------------------------------------------------
// capture_registers.sv: capture control and status registers
// ------------------------------------------------------------------
module capture_registers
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
  output logic        lock_enable,
  output logic        edge_select,
  input  logic        frame_run,
  input  logic        adc_reset,
  input  logic [3:0]  lock_samples,
  input  logic        lock_edge,
  input  logic [8:0]  first_address,
  input  logic        lock_event,
  input  logic        slip,
  input  logic        arrival_early,
  input  logic        arrival_late
);

  // ------------------------------------------------------------------
  // Offsets
  // ------------------------------------------------------------------
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] LOCK_STATUS = 12'h001;
  localparam logic [11:0] SLIP_STATUS = 12'h002;
  localparam logic [11:0] ARRIVAL_COUNT = 12'h003;

  // ------------------------------------------------------------------
  // Decode
  // ------------------------------------------------------------------
  logic unit_selected;
  logic write_control;
  logic clear_slip;
  logic clear_arrival;
  logic known_offset;
  logic access_refused;

  assign unit_selected = reg_address[15:12] == UNIT_CAPTURE;
  assign write_control = reg_write && unit_selected && reg_address[11:0] == CONTROL;
  assign clear_slip = reg_write && unit_selected && reg_address[11:0] == SLIP_STATUS;
  assign clear_arrival = reg_write && unit_selected && reg_address[11:0] == ARRIVAL_COUNT;
  assign known_offset = reg_address[11:2] == 10'd0;

  // lock status is the only register that refuses a write
  assign access_refused = unit_selected
                        && (reg_read || reg_write)
                        && (!known_offset || (reg_write && reg_address[11:0] == LOCK_STATUS));

  // ------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_enable <= 1'b0;
      edge_select <= 1'b0;
    end else if (write_control) begin
      lock_enable <= reg_wdata[0];
      edge_select <= reg_wdata[1];
    end
  end

  // ------------------------------------------------------------------
  // Slip and arrival counters, saturating
  // ------------------------------------------------------------------
  logic        slip_sticky;
  logic [15:0] slip_count;
  logic        slip_count_load;
  logic        slip_count_clock;
  logic [7:0]  early_count;
  logic [7:0]  late_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_sticky <= 1'b0;
    end else if (clear_slip) begin
      slip_sticky <= 1'b0;
    end else if (slip) begin
      slip_sticky <= 1'b1;
    end
  end

  assign slip_count_load = clear_slip || (slip && slip_count != 16'hffff);

  register_clock_gate u_slip_count_gate (
    .clk         (clk),
    .enable      (slip_count_load),
    .test_enable (scan_en),
    .gated_clock (slip_count_clock)
  );

  always_ff @(posedge slip_count_clock or negedge rst_n) begin
    if (!rst_n) begin
      slip_count <= '0;
    end else if (clear_slip) begin
      slip_count <= '0;
    end else begin
      slip_count <= slip_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_count <= '0;
      late_count <= '0;
    end else if (clear_arrival || lock_event) begin
      early_count <= '0;
      late_count <= '0;
    end else begin
      if (arrival_early && early_count != 8'hff) begin
        early_count <= early_count + 8'd1;
      end
      if (arrival_late && late_count != 8'hff) begin
        late_count <= late_count + 8'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Read pipeline, data two cycles after the request
  // ------------------------------------------------------------------
  logic       read_pending;
  logic [1:0] read_offset;
  logic       error_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_offset <= '0;
      error_pending <= 1'b0;
    end else begin
      read_pending <= reg_read && unit_selected && known_offset;
      read_offset <= reg_address[1:0];
      error_pending <= access_refused;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else begin
      reg_error <= error_pending;
      if (!read_pending) begin
        reg_rdata <= '0;
      end else begin
        case (read_offset)
          2'd0:    reg_rdata <= {30'd0, edge_select, lock_enable};
          2'd1:    reg_rdata <= {7'd0, first_address, 8'd0, 1'b0, lock_edge, lock_samples, adc_reset, frame_run};
          2'd2:    reg_rdata <= {slip_count, 15'd0, slip_sticky};
          default: reg_rdata <= {16'd0, late_count, early_count};
        endcase
      end
    end
  end

endmodule
