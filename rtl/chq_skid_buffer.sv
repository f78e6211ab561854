module chq_skid_buffer #(
  parameter int WIDTH = 65
) (
  input  logic             clock,
  input  logic             reset,
  input  logic             port_reset,
  input  logic             accept,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic [WIDTH-1:0] skid_data;
  logic             skid_valid;
  logic             in_take;
  logic             main_load;
  logic             skid_load;
  logic             skid_next;

  assign in_take   = in_valid & in_ready;
  assign main_load = out_ready | ~out_valid;
  assign skid_load = in_take & ~main_load;
  assign skid_next = skid_load | (skid_valid & ~main_load);

  // valid is cleared an edge ahead of the domain's reset, so no beat leaves at the edge that clears the unit;
  // the gates above this clock open on the port reset
  always_ff @(posedge clock) begin
    if (port_reset) begin
      out_valid <= 1'b0;
    end else if (main_load) begin
      out_valid <= skid_valid | in_take;
    end
  end

  // ready is registered, so it looks one beat ahead through accept
  always_ff @(posedge clock) begin
    if (reset) begin
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      skid_valid <= skid_next;
      in_ready   <= accept & ~skid_next;
    end
  end

  // the output word is reset too, so that tlast is known from reset on
  always_ff @(posedge clock) begin
    if (reset) begin
      out_data <= '0;
    end else if (main_load & (skid_valid | in_take)) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge clock) begin
    if (skid_load) begin
      skid_data <= in_data;
    end
  end

endmodule
