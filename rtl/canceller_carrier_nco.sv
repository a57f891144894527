// ------------------------------------------------------------------
// canceller_carrier_nco.sv: carrier phase and frequency
// ------------------------------------------------------------------
module canceller_carrier_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        step,
  input  logic        aid,
  input  logic [15:0] aid_phase,
  input  logic [31:0] aid_frequency,
  input  logic        update,
  input  logic [23:0] update_frequency,
  input  logic        write_phase,
  input  logic        write_frequency,
  input  logic [31:0] write_data,
  output logic [7:0]  phase_index,
  output logic [31:0] phase,
  output logic [31:0] frequency
);

  // ------------------------------------------------------------------
  // Values of the present sample
  // ------------------------------------------------------------------
  logic [31:0] phase_now;
  logic [31:0] base_now;
  logic [31:0] frequency_now;

  assign phase_now = aid ? {aid_phase, 16'd0} : phase;
  assign base_now = aid ? aid_frequency : frequency;
  assign frequency_now = base_now + (update ? {{8{update_frequency[23]}}, update_frequency} : 32'd0);
  assign phase_index = phase_now[31:24];

  // ------------------------------------------------------------------
  // Accumulator
  // ------------------------------------------------------------------
  logic nco_clock;

  register_clock_gate u_nco_gate (
    .clk         (clk),
    .enable      (write_phase | write_frequency | step),
    .test_enable (scan_en),
    .gated_clock (nco_clock)
  );

  // register writes come only while the channel is stopped
  always_ff @(posedge nco_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      frequency <= '0;
    end
    else if (write_phase) begin
      phase <= write_data;
    end
    else if (write_frequency) begin
      frequency <= write_data;
    end
    else begin
      phase <= phase_now + frequency_now;
      frequency <= frequency_now;
    end
  end

endmodule
