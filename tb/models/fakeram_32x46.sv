module fakeram_32x46 (
  output logic [45:0] rd_out,
  input  logic [4:0]  addr_in,
  input  logic        we_in,
  input  logic [45:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [45:0] memory [0:31];

  // write replaces the word; a write cycle also returns the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
