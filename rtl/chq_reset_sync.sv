module chq_reset_sync (
  input  logic clock,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  // ungated: a synchronizer sees every edge of its clock (clk_core's is on the always-on branch)
  always_ff @(posedge clock) begin
    stage1 <= reset_pin_n;
    stage2 <= stage1;
  end

  // the pin drives the domain directly in test mode, so scan controls the reset
  assign reset = test_mode ? ~reset_pin_n : ~stage2;

endmodule
