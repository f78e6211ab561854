module chq_tap_tables #(
  parameter int ENGINES = 2
) (
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   scan_enable,

  input  logic                   build_active,
  input  logic                   build_set,
  input  logic                   amplitude_valid,
  input  logic                   tap_valid,
  input  logic [27:0]            word_data,

  input  logic [ENGINES-1:0]     set_select,
  input  logic [ENGINES-1:0]     engine_start,
  output logic [ENGINES*600-1:0] taps
);

  logic build_clock;
  logic set_clock [2];

  logic [7:0]         amplitude_0;
  logic [7:0]         amplitude_1;
  logic [27:0]        channel_tap;
  logic               value_valid;
  logic [1:0]         value;
  logic               operand_valid;
  logic signed [14:0] operand_tap;
  logic [7:0]         operand_amplitude;
  logic signed [22:0] product;
  logic signed [22:0] biased;
  logic [1:0]         shift;
  logic [14:0]        rounded;
  logic [599:0]       set_values [2];

  chq_clock_gate u_build_gate (
    .clock       (clock),
    .enable      (build_active),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (build_clock)
  );

  for (genvar s = 0; s < 2; s++) begin : g_set_gate
    chq_clock_gate u_gate (
      .clock       (clock),
      .enable      (shift[s]),
      .reset       (reset),
      .scan_enable (scan_enable),
      .gated_clock (set_clock[s])
    );
  end

  // amplitudes and the channel tap being built
  always_ff @(posedge build_clock) begin
    if (amplitude_valid) begin
      amplitude_0 <= word_data[7:0];
      amplitude_1 <= word_data[15:8];
    end
    if (tap_valid) begin
      channel_tap <= word_data;
    end
  end

  // four values a tap: P_I, P_Q, Q_I, Q_Q
  always_ff @(posedge build_clock) begin
    if (reset) begin
      value_valid   <= 1'b0;
      value         <= 2'd0;
      operand_valid <= 1'b0;
      shift         <= 2'b00;
    end else begin
      if (tap_valid) begin
        value_valid <= 1'b1;
        value       <= 2'd0;
      end else if (value == 2'd3) begin
        value_valid <= 1'b0;
      end else begin
        value <= value + 2'd1;
      end
      operand_valid <= value_valid;
      shift[0]      <= operand_valid & ~build_set;
      shift[1]      <= operand_valid & build_set;
    end
  end

  always_ff @(posedge build_clock) begin
    if (value_valid) begin
      case (value)
        2'd0: operand_tap <= 15'($signed(channel_tap[13:0]));
        2'd1: operand_tap <= 15'($signed(channel_tap[27:14]));
        2'd2: operand_tap <= -15'($signed(channel_tap[27:14]));
        default: operand_tap <= 15'($signed(channel_tap[13:0]));
      endcase
      operand_amplitude <= value[1] ? amplitude_1 : amplitude_0;
    end
    if (operand_valid) begin
      product <= operand_tap * $signed({1'b0, operand_amplitude});
    end
  end

  // round half away from zero
  // a 14-bit tap times an amplitude of at most 255 stays within 16,320 after rounding, so values are
  // stored in 15 bits and the engines sign-extend them
  assign biased  = product + 23'sd64 - 23'(product[22]);
  assign rounded = 15'(biased >>> 7);

  // values shift in from the top, so the first one ends at bits 14:0
  for (genvar s = 0; s < 2; s++) begin : g_set
    logic [599:0] values;

    always_ff @(posedge set_clock[s]) begin
      values <= {rounded, values[599:15]};
    end

    assign set_values[s] = values;
  end

  // each engine's set is registered while its window command waits, which keeps the
  // 600-bit select fanout out of the engine's feedback stage
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic engine_clock;

    chq_clock_gate u_gate (
      .clock       (clock),
      .enable      (engine_start[e]),
      .reset       (reset),
      .scan_enable (scan_enable),
      .gated_clock (engine_clock)
    );

    always_ff @(posedge engine_clock) begin
      taps[e*600 +: 600] <= set_select[e] ? set_values[1] : set_values[0];
    end
  end

  assert property (@(posedge clock) disable iff (reset)
    ~(tap_valid | amplitude_valid | value_valid | operand_valid) | build_active);
  assert property (@(posedge clock) disable iff (reset) ~(tap_valid & value_valid & (value != 2'd3)));
  assert property (@(posedge clock) disable iff (reset)
    $past(value_valid) | ((operand_tap == $past(operand_tap)) & (operand_amplitude == $past(operand_amplitude))));
  assert property (@(posedge clock) disable iff (reset) ~|shift | (biased[22] == biased[21]));

endmodule
