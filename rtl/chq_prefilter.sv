module chq_prefilter #(
  parameter int ENGINES = 2
) (
  input  logic               clock,
  input  logic               reset,
  input  logic               scan_enable,

  input  logic               coefficient_valid,
  input  logic [27:0]        coefficient_data,

  input  logic               chunk_valid,
  output logic               chunk_ready,
  input  logic [1:0]         chunk_engine,
  input  logic [7:0]         chunk_start,
  input  logic [4:0]         chunk_length,
  input  logic               chunk_final,

  output logic [1:0]         input_read,
  output logic [7:0]         input_address,
  input  logic [63:0]        input_data_a,
  input  logic [63:0]        input_data_b,
  output logic [1:0]         input_reading,
  output logic [1:0]         input_release,

  input  logic [ENGINES-1:0] space,
  output logic [ENGINES-1:0] reserve,
  output logic [ENGINES-1:0] write_valid,
  input  logic [ENGINES-1:0] write_ready,
  output logic [55:0]        write_data,
  output logic               write_last,

  output logic               busy
);

  logic control_clock;
  logic coefficient_clock;
  logic operand_clock;
  logic product_clock;
  logic total_clock;
  logic quotient_clock;
  logic accumulator_clock;
  logic entry_clock [2];

  // chunk and tap issue
  logic       chunk_active;
  logic [1:0] chunk_target;
  logic [7:0] position;
  logic [4:0] remaining;
  logic       final_chunk;
  logic       slot;

  logic       issue_valid;
  logic [7:0] issue_address;
  logic       issue_beyond;
  logic [2:0] issue_tap;
  logic [1:0] issue_engine;
  logic       issue_chunk_last;
  logic       issue_burst_last;
  logic       sample_start;
  logic       target_space;
  logic [1:0] outstanding;

  // tags along the pipeline
  logic       fetch_valid;
  logic       fetch_zero;
  logic [2:0] fetch_tap;
  logic [1:0] fetch_engine;
  logic       fetch_chunk_last;
  logic       fetch_burst_last;

  logic       data_valid;
  logic       data_zero;
  logic [2:0] data_tap;
  logic [1:0] data_engine;
  logic       data_chunk_last;
  logic       data_burst_last;

  logic       operand_valid;
  logic       operand_first;
  logic       operand_last;
  logic [1:0] operand_engine;
  logic       operand_chunk_last;

  logic       product_valid;
  logic       product_first;
  logic       product_last;
  logic [1:0] product_engine;
  logic       product_chunk_last;

  logic       sum_valid;
  logic [1:0] sum_engine;
  logic       sum_chunk_last;

  logic       total_valid;
  logic [1:0] total_engine;
  logic       total_chunk_last;

  logic       quotient_valid;
  logic [1:0] quotient_engine;
  logic       quotient_chunk_last;
  logic [1:0] entry_load;

  // datapath
  logic [27:0]        coefficient [16];
  wire  [55:0]        rounded;
  wire  [161:0]       operand_bits;

  // output queue
  logic [55:0] entry_data [2];
  logic [1:0]  entry_engine [2];
  logic        entry_last [2];
  logic        push_pointer;
  logic        pop_pointer;
  logic [1:0]  queue_count;
  logic        pop;

  // busy flag and clock gates
  // ungated below the idle gate: busy is the control gate's enable and the unit's busy flag
  always_ff @(posedge clock) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= chunk_valid | chunk_active | issue_valid | fetch_valid | data_valid | operand_valid
            | product_valid | sum_valid | total_valid | quotient_valid | (queue_count != 2'd0)
            | (input_reading != 2'b00) | (input_release != 2'b00);
    end
  end

  chq_clock_gate u_control_gate (
    .clock       (clock),
    .enable      (busy),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (control_clock)
  );

  chq_clock_gate u_coefficient_gate (
    .clock       (clock),
    .enable      (coefficient_valid),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (coefficient_clock)
  );

  chq_clock_gate u_operand_gate (
    .clock       (clock),
    .enable      (data_valid),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (operand_clock)
  );

  chq_clock_gate u_product_gate (
    .clock       (clock),
    .enable      (operand_valid),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (product_clock)
  );

  chq_clock_gate u_accumulator_gate (
    .clock       (clock),
    .enable      (product_valid),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (accumulator_clock)
  );

  chq_clock_gate u_total_gate (
    .clock       (clock),
    .enable      (sum_valid),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (total_clock)
  );

  chq_clock_gate u_quotient_gate (
    .clock       (clock),
    .enable      (total_valid),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (quotient_clock)
  );

  for (genvar n = 0; n < 2; n++) begin : g_entry_gate
    chq_clock_gate u_gate (
      .clock       (clock),
      .enable      (entry_load[n]),
      .reset       (reset),
      .scan_enable (scan_enable),
      .gated_clock (entry_clock[n])
    );
  end

  // coefficients shift in from word 0 to word 15
  always_ff @(posedge coefficient_clock) begin
    coefficient[15] <= coefficient_data;
    for (int k = 0; k < 15; k++) begin
      coefficient[k] <= coefficient[k + 1];
    end
  end

  // chunk commands
  assign chunk_ready  = busy & ~chunk_active;
  // a word leaving the queue in this cycle already frees its place
  assign sample_start = chunk_active & (~issue_valid | (issue_tap == 3'd7)) & ((outstanding != 2'd2) | pop)
                      & target_space;

  always_comb begin
    target_space = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (chunk_target == 2'(e)) begin
        target_space = space[e];
      end
    end
  end

  always_ff @(posedge control_clock) begin
    if (reset) begin
      chunk_active  <= 1'b0;
      slot          <= 1'b0;
      input_reading <= 2'b00;
      input_release <= 2'b00;
    end else begin
      input_release <= 2'b00;
      if (chunk_valid & chunk_ready) begin
        chunk_active        <= 1'b1;
        input_reading[slot] <= 1'b1;
      end else if (sample_start & (remaining == 5'd1)) begin
        chunk_active <= 1'b0;
      end
      if (data_valid & data_burst_last) begin
        input_release[slot] <= 1'b1;
        input_reading[slot] <= 1'b0;
        slot                <= ~slot;
      end
    end
  end

  always_ff @(posedge control_clock) begin
    if (chunk_valid & chunk_ready) begin
      chunk_target <= chunk_engine;
      position     <= chunk_start;
      remaining    <= chunk_length;
      final_chunk  <= chunk_final;
    end else if (sample_start) begin
      position  <= position + 8'd1;
      remaining <= remaining - 5'd1;
    end
  end

  // one tap a cycle, from x[n] up to x[n+7]
  always_ff @(posedge control_clock) begin
    if (reset) begin
      issue_valid <= 1'b0;
      outstanding <= 2'd0;
    end else begin
      if (sample_start) begin
        issue_valid <= 1'b1;
      end else if (issue_tap == 3'd7) begin
        issue_valid <= 1'b0;
      end
      outstanding <= outstanding + 2'(sample_start) - 2'(pop);
    end
  end

  always_ff @(posedge control_clock) begin
    if (sample_start) begin
      issue_address    <= position;
      issue_beyond     <= 1'b0;
      issue_tap        <= 3'd0;
      issue_engine     <= chunk_target;
      issue_chunk_last <= (remaining == 5'd1);
      issue_burst_last <= (remaining == 5'd1) & final_chunk;
    end else if (issue_valid) begin
      issue_address <= issue_address + 8'd1;
      issue_beyond  <= issue_beyond | (issue_address == 8'd155);
      issue_tap     <= issue_tap + 3'd1;
    end
  end

  assign input_read[0]  = issue_valid & ~issue_beyond & ~slot;
  assign input_read[1]  = issue_valid & ~issue_beyond & slot;
  assign input_address  = issue_address;

  for (genvar e = 0; e < ENGINES; e++) begin : g_reserve
    assign reserve[e] = issue_valid & (issue_tap == 3'd0) & (issue_engine == 2'(e));
  end

  // tag pipeline
  always_ff @(posedge control_clock) begin
    if (reset) begin
      fetch_valid   <= 1'b0;
      data_valid    <= 1'b0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid     <= 1'b0;
      total_valid    <= 1'b0;
      quotient_valid <= 1'b0;
      entry_load     <= 2'b00;
    end else begin
      fetch_valid   <= issue_valid;
      data_valid    <= fetch_valid;
      operand_valid <= data_valid;
      product_valid <= operand_valid;
      sum_valid     <= product_valid & product_last;
      total_valid    <= sum_valid;
      quotient_valid <= total_valid;
      entry_load[0]  <= total_valid & ~push_pointer;
      entry_load[1]  <= total_valid & push_pointer;
    end
  end

  always_ff @(posedge control_clock) begin
    fetch_zero         <= issue_beyond;
    fetch_tap          <= issue_tap;
    fetch_engine       <= issue_engine;
    fetch_chunk_last   <= issue_chunk_last & (issue_tap == 3'd7);
    fetch_burst_last   <= issue_burst_last & (issue_tap == 3'd7);

    data_zero          <= fetch_zero;
    data_tap           <= fetch_tap;
    data_engine        <= fetch_engine;
    data_chunk_last    <= fetch_chunk_last;
    data_burst_last    <= fetch_burst_last;

    operand_first      <= (data_tap == 3'd0);
    operand_last       <= (data_tap == 3'd7);
    operand_engine     <= data_engine;
    operand_chunk_last <= data_chunk_last;

    product_first      <= operand_first;
    product_last       <= operand_last;
    product_engine     <= operand_engine;
    product_chunk_last <= operand_chunk_last;

    sum_engine         <= product_engine;
    sum_chunk_last     <= product_chunk_last;

    total_engine       <= sum_engine;
    total_chunk_last   <= sum_chunk_last;

    quotient_engine     <= total_engine;
    quotient_chunk_last <= total_chunk_last;
  end

  // radix-4 booth digits of a coefficient: one, two and negative for each of seven digits
  function automatic logic [20:0] booth(logic [13:0] value);
    logic [6:0] one;
    logic [6:0] two;
    logic [6:0] negative;
    logic [2:0] bits;
    for (int j = 0; j < 7; j++) begin
      bits        = {value[2*j+1], value[2*j], (j == 0) ? 1'b0 : value[2*j-1]};
      one[j]      = bits[1] ^ bits[0];
      two[j]      = (bits == 3'b100) | (bits == 3'b011);
      negative[j] = bits[2] & ~(bits[1] & bits[0]);
    end
    return {negative, two, one};
  endfunction

  // the rounding bias starts every sum at 2^13 - 1, so the final quotient is already rounded half down
  localparam logic [33:0] ROUNDING_BIAS = 34'd8191;

  function automatic logic [67:0] compress(logic [33:0] a, logic [33:0] b, logic [33:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // a positive tie still goes up by one, the saturation is decided beside the increment
  function automatic logic [13:0] round_saturate(logic [19:0] quotient, logic tie);
    logic up;
    logic all_ones;
    up       = tie & ~quotient[19];
    all_ones = &quotient[12:0];
    if (~quotient[19] & ((quotient[18:13] != '0) | (all_ones & up))) begin
      return 14'h1fff;
    end else if (quotient[19] & ~(&quotient[18:13])) begin
      return 14'h2000;
    end
    return quotient[13:0] + 14'(up);
  endfunction

  // one lane for each antenna; its registers are declared in the lane so that each keeps its own name
  for (genvar a = 0; a < 2; a++) begin : g_lane
    logic [20:0] data_booth_i;
    logic [20:0] data_booth_q;
    logic [15:0] x_i;
    logic [15:0] x_q;
    logic [20:0] booth_i;
    logic [20:0] booth_q;
    logic [6:0]  negative_minus_q;
    logic [2:0][33:0] real_rows;
    logic [2:0][33:0] imaginary_rows;
    logic [2:0][33:0] product_real;
    logic [2:0][33:0] product_imaginary;
    logic [33:0] next_real_sum;
    logic [33:0] next_real_carry;
    logic [33:0] next_imaginary_sum;
    logic [33:0] next_imaginary_carry;
    logic [33:0] accumulator_real_sum;
    logic [33:0] accumulator_real_carry;
    logic [33:0] accumulator_imaginary_sum;
    logic [33:0] accumulator_imaginary_carry;
    logic [19:0] total_sum_i;
    logic [19:0] total_carry_i;
    logic [19:0] total_sum_q;
    logic [19:0] total_carry_q;
    logic        total_low_carry_i;
    logic        total_low_carry_q;
    logic        total_tie_i;
    logic        total_tie_q;
    logic [19:0] quotient_i;
    logic [19:0] quotient_q;
    logic        tie_i;
    logic        tie_q;

    assign data_booth_i = booth(coefficient[a * 8 + int'(data_tap)][13:0]);
    assign data_booth_q = booth(coefficient[a * 8 + int'(data_tap)][27:14]);

    // operands, zero past the end of the burst
    always_ff @(posedge operand_clock) begin
      if (data_zero) begin
        x_i <= '0;
        x_q <= '0;
      end else if (slot) begin
        x_i <= input_data_b[a * 32 +: 16];
        x_q <= input_data_b[a * 32 + 16 +: 16];
      end else begin
        x_i <= input_data_a[a * 32 +: 16];
        x_q <= input_data_a[a * 32 + 16 +: 16];
      end
      booth_i          <= data_booth_i;
      booth_q          <= data_booth_q;
      negative_minus_q <= (data_booth_q[6:0] | data_booth_q[13:7]) & ~data_booth_q[20:14];
    end

    // complex products in carry-save form
    chq_front_product_pair u_real (
      .x_a        (x_i),
      .one_a      (booth_i[6:0]),
      .two_a      (booth_i[13:7]),
      .negative_a (booth_i[20:14]),
      .x_b        (x_q),
      .one_b      (booth_q[6:0]),
      .two_b      (booth_q[13:7]),
      .negative_b (negative_minus_q),
      .row_0      (real_rows[0]),
      .row_1      (real_rows[1]),
      .row_2      (real_rows[2])
    );

    chq_front_product_pair u_imaginary (
      .x_a        (x_i),
      .one_a      (booth_q[6:0]),
      .two_a      (booth_q[13:7]),
      .negative_a (booth_q[20:14]),
      .x_b        (x_q),
      .one_b      (booth_i[6:0]),
      .two_b      (booth_i[13:7]),
      .negative_b (booth_i[20:14]),
      .row_0      (imaginary_rows[0]),
      .row_1      (imaginary_rows[1]),
      .row_2      (imaginary_rows[2])
    );

    always_ff @(posedge product_clock) begin
      product_real      <= real_rows;
      product_imaginary <= imaginary_rows;
    end

    // accumulate eight taps in carry-save form
    always_comb begin
      logic [33:0] previous_sum;
      logic [33:0] previous_carry;
      logic [33:0] sum_1;
      logic [33:0] carry_1;
      logic [33:0] sum_2;
      logic [33:0] carry_2;
      previous_sum   = product_first ? ROUNDING_BIAS : accumulator_real_sum;
      previous_carry = product_first ? '0 : accumulator_real_carry;
      {carry_1, sum_1} = compress(product_real[0], product_real[1], product_real[2]);
      {carry_2, sum_2} = compress(previous_sum, previous_carry, sum_1);
      {next_real_carry, next_real_sum} = compress(sum_2, carry_2, carry_1);
      previous_sum   = product_first ? ROUNDING_BIAS : accumulator_imaginary_sum;
      previous_carry = product_first ? '0 : accumulator_imaginary_carry;
      {carry_1, sum_1} = compress(product_imaginary[0], product_imaginary[1], product_imaginary[2]);
      {carry_2, sum_2} = compress(previous_sum, previous_carry, sum_1);
      {next_imaginary_carry, next_imaginary_sum} = compress(sum_2, carry_2, carry_1);
    end

    always_ff @(posedge accumulator_clock) begin
      accumulator_real_sum        <= next_real_sum;
      accumulator_real_carry      <= next_real_carry;
      accumulator_imaginary_sum   <= next_imaginary_sum;
      accumulator_imaginary_carry <= next_imaginary_carry;
    end

    // final addition over two stages, low fourteen bits first
    always_ff @(posedge total_clock) begin
      logic [14:0] low_i;
      logic [14:0] low_q;
      low_i = {1'b0, accumulator_real_sum[13:0]} + {1'b0, accumulator_real_carry[13:0]};
      low_q = {1'b0, accumulator_imaginary_sum[13:0]} + {1'b0, accumulator_imaginary_carry[13:0]};
      total_low_carry_i <= low_i[14];
      total_low_carry_q <= low_q[14];
      total_tie_i       <= (low_i[13:0] == 14'h3fff);
      total_tie_q       <= (low_q[13:0] == 14'h3fff);
      total_sum_i       <= accumulator_real_sum[33:14];
      total_carry_i     <= accumulator_real_carry[33:14];
      total_sum_q       <= accumulator_imaginary_sum[33:14];
      total_carry_q     <= accumulator_imaginary_carry[33:14];
    end

    always_ff @(posedge quotient_clock) begin
      quotient_i <= total_sum_i + total_carry_i + 20'(total_low_carry_i);
      quotient_q <= total_sum_q + total_carry_q + 20'(total_low_carry_q);
      tie_i      <= total_tie_i;
      tie_q      <= total_tie_q;
    end

    assign rounded[a * 28 +: 28] = {round_saturate(quotient_q, tie_q), round_saturate(quotient_i, tie_i)};
    assign operand_bits[a * 81 +: 81] = {x_i, x_q, booth_i, booth_q, negative_minus_q};
  end

  // operand isolation: multiplier inputs move only on the cycle after a tap reached the data stage, or
  // at the last edge of a core reset, which opens every gate (as the engines' check allows)
  assert property (@(posedge clock) disable iff (reset) $past(data_valid) | $past(reset) | (operand_bits == $past(operand_bits)));

  // output queue toward the engine copies
  for (genvar n = 0; n < 2; n++) begin : g_entry
    logic [55:0] data;
    logic [1:0]  engine;
    logic        last;

    always_ff @(posedge entry_clock[n]) begin
      data   <= rounded;
      engine <= quotient_engine;
      last   <= quotient_chunk_last;
    end

    assign entry_data[n]   = data;
    assign entry_engine[n] = engine;
    assign entry_last[n]   = last;
  end

  assign pop = (queue_count != 2'd0) & ((write_valid & write_ready) != '0);

  always_ff @(posedge control_clock) begin
    if (reset) begin
      push_pointer <= 1'b0;
      pop_pointer  <= 1'b0;
      queue_count  <= 2'd0;
    end else begin
      if (quotient_valid) begin
        push_pointer <= ~push_pointer;
      end
      if (pop) begin
        pop_pointer <= ~pop_pointer;
      end
      queue_count <= queue_count + 2'(quotient_valid) - 2'(pop);
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_write
    assign write_valid[e] = (queue_count != 2'd0) & (entry_engine[pop_pointer] == 2'(e));
  end

  assign write_data = entry_data[pop_pointer];
  assign write_last = entry_last[pop_pointer];

  assert property (@(posedge clock) disable iff (reset) ~(quotient_valid & (queue_count == 2'd2)));
  assert property (@(posedge clock) disable iff (reset)
    ~(coefficient_valid & (issue_valid | fetch_valid | data_valid)));

endmodule
