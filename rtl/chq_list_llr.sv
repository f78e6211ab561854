module chq_list_llr (
  input  logic             clock,
  input  logic             reset,
  input  logic             scan_enable,
  input  logic             word_valid,
  input  logic             word_first,
  input  logic [45:0]      word,
  input  logic             leaf_valid,
  input  logic             subchannel,
  input  logic             load,
  output logic [15:0][7:0] llr
);

  localparam logic [13:0] NO_LEAF = 14'h3fff;

  logic              leaf_clock;
  logic              accumulate_clock;
  logic              llr_clock;
  logic [31:0]       path;
  logic [15:0]       word_bit;
  logic [13:0]       metric;
  logic              first;
  logic [15:0]       leaf_bit;
  logic              leaf_found;
  logic [14:0]       difference;
  logic [6:0]        distance;
  logic [13:0]       best_metric;
  logic              best_found;
  logic [15:0]       best_bit;
  logic [15:0]       other_found;
  logic [15:0][6:0]  other_distance;
  logic [15:0][7:0]  llr_next;

  chq_clock_gate u_leaf_gate (
    .clock       (clock),
    .enable      (word_valid),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (leaf_clock)
  );

  chq_clock_gate u_accumulate_gate (
    .clock       (clock),
    .enable      (leaf_valid),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (accumulate_clock)
  );

  chq_clock_gate u_llr_gate (
    .clock       (clock),
    .enable      (load),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (llr_clock)
  );

  // leaf register
  assign path = word[31:0];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      word_bit[i] = path[2 * i + subchannel];
    end
  end

  always_ff @(posedge leaf_clock) begin
    metric   <= word[45:32];
    leaf_bit <= word_bit;
    first    <= word_first;
  end

  assign leaf_found = metric != NO_LEAF;
  assign difference = {1'b0, metric} - {1'b0, best_metric};
  assign distance   = (difference[13:7] != '0) ? 7'd127 : difference[6:0];

  // leaves arrive best first, so the first leaf gives one least metric of every position,
  // and the first later leaf with the other bit value gives the other
  always_ff @(posedge accumulate_clock) begin
    if (first) begin
      best_metric <= metric;
      best_found  <= leaf_found;
      best_bit    <= leaf_bit;
      other_found <= '0;
    end else if (leaf_found) begin
      for (int i = 0; i < 16; i++) begin
        if (!other_found[i] && leaf_bit[i] != best_bit[i]) begin
          other_found[i]    <= 1'b1;
          other_distance[i] <= distance;
        end
      end
    end
  end

  // max-log llr, positive for bit 0
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [7:0] magnitude;

      magnitude = other_found[i] ? {1'b0, other_distance[i]} : 8'd127;
      if (!best_found) begin
        llr_next[i] = 8'd0;
      end else if (best_bit[i]) begin
        llr_next[i] = -magnitude;
      end else begin
        llr_next[i] = magnitude;
      end
    end
  end

  always_ff @(posedge llr_clock) begin
    llr <= llr_next;
  end

  // a later leaf below the first, or a leaf after padding, breaks the best-first order
  always_ff @(posedge clock) begin
    if (!reset && leaf_valid && !first && leaf_found) begin
      assert (best_found && !difference[14]);
    end
  end

endmodule
