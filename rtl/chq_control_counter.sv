module chq_control_counter #(
  parameter int EVENTS = 1
) (
  input  logic              clock,
  input  logic              reset,
  input  logic              scan_enable,
  input  logic [EVENTS-1:0] event_pulse,
  output logic [15:0]       count,
  output logic              busy
);

  localparam int STEP_WIDTH = $clog2(EVENTS + 1);

  logic [STEP_WIDTH-1:0] event_total;
  logic [STEP_WIDTH-1:0] step;
  logic                  active;
  logic                  gated_clock;

  // events this cycle
  always_comb begin
    event_total = '0;
    for (int i = 0; i < EVENTS; i++) begin
      event_total = event_total + STEP_WIDTH'(event_pulse[i]);
    end
  end

  // ungated below the idle gate: active is the count gate's enable, and step is loaded with it
  always_ff @(posedge clock) begin
    if (reset) begin
      active <= 1'b0;
      step <= '0;
    end else begin
      active <= |event_pulse;
      step <= event_total;
    end
  end

  assign busy = active;

  // count, wrapping at 16 bits
  chq_clock_gate u_gate (
    .clock       (clock),
    .enable      (active),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    if (reset) begin
      count <= 16'd0;
    end else begin
      count <= count + 16'(step);
    end
  end

endmodule
