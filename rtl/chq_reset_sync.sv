module chq_reset_sync #(
  parameter bit PORT_LEAD = 1'b0
) (
  input  logic clock,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset,
  output logic port_reset
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic settled;

  // ungated: a synchronizer sees every edge of its clock (clk_core's is on the always-on branch)
  always_ff @(posedge clock) begin
    stage1 <= reset_pin_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // With PORT_LEAD the domain takes its reset from a third stage, and port_reset, taken from the second,
  // clears the stream port registers one edge ahead of the domain and holds them until the domain's reset
  // ends. A port is then low at every edge at which the logic behind it acts on the reset. Without it the
  // third stage is left unread and the domain acts on the second.
  assign settled = PORT_LEAD ? stage3 : stage2;

  // the pin drives the domain directly in test mode, so scan controls the reset
  assign reset      = test_mode ? ~reset_pin_n : ~settled;
  assign port_reset = test_mode ? ~reset_pin_n : ~(stage2 & settled);

endmodule
