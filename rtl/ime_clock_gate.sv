// ============================================================================
// ime_clock_gate.sv            Integrated clock gate of the kit
// ============================================================================

module ime_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clock
);

  ICGx2_ASAP7_75t_L u_cell (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (scan_enable),
    .GCLK (gated_clock)
  );

endmodule
