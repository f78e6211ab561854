module done_counter_miter (
  input logic clock,
  input logic reset,
  input logic event_pulse
);

  logic [15:0] count_original;
  logic [15:0] count_mutant;
  logic        busy_original;
  logic        busy_mutant;
  logic        reset_before;
  logic        started = 1'b0;

  chq_control_counter #(.EVENTS(1)) u_original (
    .clock       (clock),
    .reset       (reset),
    .scan_enable (1'b0),
    .event_pulse (event_pulse),
    .count       (count_original),
    .busy        (busy_original)
  );

  chq_control_counter_mutant #(.EVENTS(1)) u_mutant (
    .clock       (clock),
    .reset       (reset),
    .scan_enable (1'b0),
    .event_pulse (event_pulse),
    .count       (count_mutant),
    .busy        (busy_mutant)
  );

  // both copies start from a reset, as the core's counters do
  always_ff @(posedge clock) begin
    reset_before <= reset;
    started <= started | reset;
  end

  // the count never differs, and busy only in the first cycle after a reset
  always_comb begin
    if (started) begin
      assert (count_original == count_mutant);
      assert (busy_original == busy_mutant || reset_before);
    end
  end

endmodule
