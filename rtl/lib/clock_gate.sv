// ------------------------------------------------------------------
// clock_gate.sv: latch-based clock gate, kit cell
// ------------------------------------------------------------------
module clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clock
);

  sg13g2_lgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .GCLK (gated_clock)
  );

endmodule
