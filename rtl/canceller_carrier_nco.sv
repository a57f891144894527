// ------------------------------------------------------------------
// canceller_carrier_nco.sv: carrier phase and frequency with snapshot
// ------------------------------------------------------------------
module canceller_carrier_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step,
  input  logic        snapshot,
  input  logic        restore,
  input  logic        aid,
  input  logic [31:0] aid_phase,
  input  logic [31:0] aid_frequency,
  input  logic        update,
  input  logic [31:0] update_frequency,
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

  assign phase_now = aid ? aid_phase : phase;
  assign base_now = aid ? aid_frequency : frequency;
  assign frequency_now = base_now + (update ? update_frequency : 32'd0);
  assign phase_index = phase_now[31:24];

  // ------------------------------------------------------------------
  // Accumulator and the copy taken for the re-read
  // ------------------------------------------------------------------
  logic [31:0] saved_phase;
  logic [31:0] saved_frequency;

  // a register write while stopped goes to both copies, so that the
  // restore at every inverse slot keeps it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      saved_phase <= '0;
    end
    else if (write_phase) begin
      phase <= write_data;
      saved_phase <= write_data;
    end
    else if (restore) begin
      phase <= saved_phase;
    end
    else begin
      if (snapshot) begin
        saved_phase <= phase;
      end
      if (step) begin
        phase <= phase_now + frequency_now;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= '0;
      saved_frequency <= '0;
    end
    else if (write_frequency) begin
      frequency <= write_data;
      saved_frequency <= write_data;
    end
    else if (restore) begin
      frequency <= saved_frequency;
    end
    else begin
      if (snapshot) begin
        saved_frequency <= frequency;
      end
      if (step) begin
        frequency <= frequency_now;
      end
    end
  end

endmodule
