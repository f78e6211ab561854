module chq_sync (
  input  logic clock,
  input  logic data_in,
  output logic data_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clock) begin
    stage1 <= data_in;
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule
