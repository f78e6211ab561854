module chq_idle_control #(
  parameter int BUSY_FLAGS  = 1,
  parameter int IDLE_CYCLES = 16
) (
  input  logic                  clock,
  input  logic                  reset,

  input  logic                  s_axis_tvalid,
  input  logic                  request,
  input  logic                  acknowledge,
  input  logic                  ready,
  input  logic [BUSY_FLAGS-1:0] busy,
  input  logic                  output_valid,

  output logic                  gate_enable
);

  localparam int COUNT_WIDTH = $clog2(IDLE_CYCLES + 1);

  logic                   stream_valid;
  logic                   wake;
  logic                   work;
  logic [COUNT_WIDTH-1:0] idle_count;

  // Wake logic on the always-on branch, clocked straight by clk_core. A sample beat offered at the port
  // (s_axis_tvalid, registered here) or a register access in flight (the synchronized request differs
  // from the core's acknowledge, on its way up or down) raises the enable at the next edge, and the
  // synchronized core reset forces it on. The enable falls IDLE_CYCLES cycles after the last cycle with
  // any work: the core's ready level still to rise, a unit's busy flag, or an LLR beat on the output.
  assign wake = stream_valid | (request ^ acknowledge);
  assign work = wake | ~ready | (|busy) | output_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      stream_valid <= 1'b0;
      gate_enable  <= 1'b1;
      idle_count   <= '0;
    end else begin
      stream_valid <= s_axis_tvalid;
      if (work) begin
        gate_enable <= 1'b1;
        idle_count  <= '0;
      end else if (gate_enable) begin
        idle_count <= idle_count + COUNT_WIDTH'(1);
        if (idle_count == COUNT_WIDTH'(IDLE_CYCLES - 1)) begin
          gate_enable <= 1'b0;
        end
      end
    end
  end

  // the gated trunk is stopped only after IDLE_CYCLES quiet cycles, and never while work is seen
  assert property (@(posedge clock) disable iff (reset) ~$past(work) | gate_enable);
  assert property (@(posedge clock) disable iff (reset)
    ~($past(gate_enable) & ~gate_enable) | ($past(idle_count) == COUNT_WIDTH'(IDLE_CYCLES - 1)));

endmodule
