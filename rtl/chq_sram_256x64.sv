module chq_sram_256x64 #(
  parameter int READ_BITS = 64
) (
  input  logic                 clock,
  input  logic                 enable,
  input  logic                 write,
  input  logic [7:0]           address,
  input  logic [63:0]          write_data,
  output logic [READ_BITS-1:0] read_data
);

  logic [63:0] macro_data;
  logic        read_pending;

  fakeram_256x64 u_macro (
    .clk     (clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // output register, loaded only on the cycle after a read
  // READ_BITS trims it for narrower words, because hierarchical synthesis keeps the flops of unread outputs
  always_ff @(posedge clock) begin
    read_pending <= enable & ~write;
  end

  always_ff @(posedge clock) begin
    if (read_pending) begin
      read_data <= macro_data[READ_BITS-1:0];
    end
  end

endmodule
