// ------------------------------------------------------------------
// aligned_reset.sv: reset asserted and released at clock edges
// ------------------------------------------------------------------
module aligned_reset (
  input  logic clk,
  input  logic reset_source_n,
  input  logic scan_en,
  output logic reset_n
);

  logic aligned_n;

  // no asynchronous reset on the stages, so that assertion also waits for an edge
  synchronizer #(
    .WIDTH (1)
  ) u_align_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (reset_source_n),
    .data_out (aligned_n)
  );

  // reset held inactive during shift
  assign reset_n = aligned_n | scan_en;

endmodule
