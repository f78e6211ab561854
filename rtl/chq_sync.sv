module chq_sync (
  input  logic clock,
  input  logic data_in,
  output logic data_out
);

  logic stage1;
  logic stage2;

  // ungated: a synchronizer sees every edge of its clock (the core's is on the always-on branch)
  always_ff @(posedge clock) begin
    stage1 <= data_in;
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule
