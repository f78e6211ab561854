module chq_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic reset,
  input  logic scan_enable,
  output logic gated_clock
);

  // a synchronous reset must reach the gated flops, so it opens the gate
  ICGx2_ASAP7_75t_L u_gate (
    .CLK  (clock),
    .ENA  (enable | reset),
    .SE   (scan_enable),
    .GCLK (gated_clock)
  );

endmodule
