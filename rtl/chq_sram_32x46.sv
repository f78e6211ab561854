module chq_sram_32x46 (
  input  logic        clock,
  input  logic        enable,
  input  logic        write,
  input  logic [4:0]  address,
  input  logic [45:0] write_data,
  output logic [45:0] read_data
);

  logic [45:0] macro_data;
  logic        read_pending;

  fakeram_32x46 u_macro (
    .clk     (clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // output register, loaded only on the cycle after a read
  always_ff @(posedge clock) begin
    read_pending <= enable & ~write;
  end

  always_ff @(posedge clock) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
