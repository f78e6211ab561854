module chq_engine (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic         start_valid,
  output logic         start_ready,
  input  logic [7:0]   start_address,
  input  logic         start_first,
  input  logic [7:0]   start_symbols,
  input  logic [4:0]   start_shift,
  input  logic [13:0]  start_radius,
  input  logic [599:0] taps,

  output logic         sample_read,
  output logic [7:0]   sample_address,
  input  logic [55:0]  sample_data,

  output logic         leaf_valid,
  input  logic         leaf_ready,
  output logic [45:0]  leaf_data,
  output logic         leaf_last,

  output logic         window_done,
  output logic         window_capped,
  output logic         window_empty,
  output logic         busy
);

  localparam int VISIT_LIMIT = 80;
  localparam logic [13:0] METRIC_MAX = 14'h3fff;

  // gate enables
  logic        window_enable;
  logic        list_enable;

  // window state
  logic        active;
  logic        first_descent;
  logic        select_ready;
  logic        stack_empty;
  logic        visit_limit;
  logic [6:0]  visits;
  logic [3:0]  depth;
  logic [31:0] path;
  logic [13:0] parent_metric;
  logic [13:0] radius;
  logic [13:0] effective_radius;
  logic [7:0]  base_address;
  logic [7:0]  start_state;

  // top of stack
  logic [3:0][1:0]  top_child;
  logic [3:0][13:0] top_metric;
  logic [2:0]       top_next;

  // stack below the top, without the first child, which is never needed again
  // a node at depth 15 has only leaves below it and is never returned to, so its children stay in the
  // top and the stack holds depths 0 to 14
  logic [14:0][3:1][1:0]  entry_child;
  logic [14:0][3:1][13:0] entry_metric;
  logic [14:0][2:0]       entry_next;
  logic [14:0]            entry_write;

  // expansion pipeline
  logic                 root;
  logic                 feedback_valid;
  logic                 error_valid;
  logic                 operand_load;
  logic                 first_valid;
  logic                 second_valid;
  logic                 sort_valid;
  logic [7:0]           feedback_symbol;
  logic [3:0][17:0]     feedback;
  logic [1:0][3:0][9:0] operand_error;
  logic [1:0][13:0]     first_metric;
  logic [1:0][13:0]     second_metric;
  logic [3:0][13:0]     child_metric;
  logic [3:0][1:0]  sorted_child;
  logic [3:0][13:0] sorted_metric;

  // leaf list
  logic [7:0]        list_valid;
  logic [7:0][13:0]  list_metric;
  logic [7:0][31:0]  list_path;
  logic [31:0]       best_path;
  logic              writeback_active;
  logic [2:0]        writeback_count;

  // gated clocks
  logic        window_clock;
  logic        list_clock;
  logic        feedback_clock;
  logic        operand_clock;
  logic        first_clock;
  logic        second_clock;
  logic [14:0] entry_clock;

  chq_clock_gate u_window_gate (
    .clock       (clock),
    .enable      (window_enable),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (window_clock)
  );

  chq_clock_gate u_list_gate (
    .clock       (clock),
    .enable      (list_enable),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (list_clock)
  );

  chq_clock_gate u_feedback_gate (
    .clock       (clock),
    .enable      (feedback_valid),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (feedback_clock)
  );

  chq_clock_gate u_operand_gate (
    .clock       (clock),
    .enable      (operand_load),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (operand_clock)
  );

  chq_clock_gate u_first_gate (
    .clock       (clock),
    .enable      (first_valid),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (first_clock)
  );

  chq_clock_gate u_second_gate (
    .clock       (clock),
    .enable      (second_valid),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (second_clock)
  );

  for (genvar i = 0; i < 15; i++) begin : g_entry_gate
    chq_clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (entry_write[i]),
      .reset       (reset),
      .scan_enable (scan_enable),
      .gated_clock (entry_clock[i])
    );
  end

  // window command
  logic        accept;
  logic        finish;
  logic        active_next;
  logic        start_ready_next;
  logic        writeback_next;
  logic [7:0]  shifted_best;
  logic [7:0]  given_state;

  assign accept       = start_valid & start_ready;
  assign shifted_best = 8'(best_path >> {start_shift - 5'd4, 1'b0});

  // given symbols come nearest position first, the history oldest first
  assign given_state = {start_symbols[1:0], start_symbols[3:2], start_symbols[5:4], start_symbols[7:6]};

  // node select
  logic [13:0] next_metric;
  logic [1:0]  next_child;
  logic        radius_fits;
  logic        child_fits;
  logic        select_go;
  logic        leaf_depth;
  logic        last_visit;
  logic        take_leaf;
  logic        leaf_insert;
  logic        descend;
  logic        backtrack;
  logic        visit;
  logic        launch;
  logic [3:0]  depth_below;

  // slot j of the history holds the symbol of position W + j - 4
  logic [39:0] history;

  assign history     = {path, start_state};
  assign next_metric = top_metric[top_next[1:0]];
  assign next_child  = top_child[top_next[1:0]];

  // the first descent of a window takes the best child at every level whatever its metric,
  // so that even a window with no leaf in the radius has a path to hand on
  assign radius_fits = ~top_next[2] & (next_metric < effective_radius);
  assign child_fits  = radius_fits | first_descent;
  assign select_go   = active & select_ready & ~visit_limit & ~stack_empty;
  assign leaf_depth  = &depth;
  assign last_visit  = visits == 7'(VISIT_LIMIT - 1);
  assign depth_below = depth - 4'd1;

  // a leaf and the end of a window wait while the previous window's list is still being written back
  assign take_leaf   = select_go & child_fits & leaf_depth & ~writeback_active;
  assign leaf_insert = take_leaf & radius_fits;
  assign descend     = select_go & child_fits & ~leaf_depth;
  assign backtrack   = select_go & ~child_fits;
  assign visit       = take_leaf | descend | backtrack;

  // the root expands in the cycle after the command, and an expansion on the 80th visit is not run because the window ends there
  assign launch = root | (descend & ~last_visit);

  assign finish           = active & (visit_limit | stack_empty) & ~writeback_active;
  assign active_next      = accept | (active & ~finish);
  assign start_ready_next = start_valid & ~active_next;

  // leaf insertion
  logic [7:0]        insert_before;
  logic [7:0][13:0]  insert_metric;
  logic [7:0][31:0]  insert_path;
  logic [7:0]        insert_valid;
  logic [31:0]       leaf_path;
  logic              leaf_take;
  logic              leaf_done;

  assign leaf_path = {next_child, path[29:0]};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      insert_before[i] = ~list_valid[i] | (list_metric[i] > next_metric);
    end

    for (int i = 0; i < 8; i++) begin
      if (!insert_before[i]) begin
        insert_metric[i] = list_metric[i];
        insert_path[i]   = list_path[i];
        insert_valid[i]  = list_valid[i];
      end else if (i > 0 && insert_before[i - 1]) begin
        insert_metric[i] = list_metric[i - 1];
        insert_path[i]   = list_path[i - 1];
        insert_valid[i]  = list_valid[i - 1];
      end else begin
        insert_metric[i] = next_metric;
        insert_path[i]   = leaf_path;
        insert_valid[i]  = 1'b1;
      end
    end
  end

  assign leaf_take      = leaf_valid & leaf_ready;
  assign leaf_done      = leaf_take & leaf_last;
  assign writeback_next = finish | (writeback_active & ~leaf_done);

  // ready follows valid by a cycle, so the window gate opens from a flop before the command is taken
  // ungated below the idle gate: the window and list gates' enables, which must see the edge that opens
  // their gates, and ready, which must answer a command while both gates are shut
  always_ff @(posedge clock) begin
    if (reset) begin
      start_ready   <= 1'b0;
      window_enable <= 1'b0;
      list_enable   <= 1'b0;
    end else begin
      start_ready   <= start_ready_next;
      window_enable <= active_next | start_ready_next;
      list_enable   <= active_next | writeback_next;
    end
  end

  // window control
  always_ff @(posedge window_clock) begin
    if (reset) begin
      active         <= 1'b0;
      select_ready   <= 1'b0;
      stack_empty    <= 1'b0;
      visit_limit    <= 1'b0;
      root           <= 1'b0;
      feedback_valid <= 1'b0;
      error_valid    <= 1'b0;
      operand_load   <= 1'b0;
      first_valid    <= 1'b0;
      second_valid   <= 1'b0;
      sort_valid     <= 1'b0;
      entry_write    <= '0;
      sample_read    <= 1'b0;
    end else begin
      active         <= active_next;
      root           <= accept;
      feedback_valid <= launch;
      error_valid    <= feedback_valid;
      operand_load   <= feedback_valid | error_valid;
      first_valid    <= error_valid;
      second_valid   <= first_valid;
      sort_valid     <= second_valid;

      // read the next sample ahead of every select that may descend, so that it is in sample_data by the error stage
      sample_read <= accept | (sort_valid & ~leaf_depth) | (backtrack & depth != 4'd0 & ~last_visit);

      for (int i = 0; i < 15; i++) begin
        entry_write[i] <= second_valid & (depth == 4'(i));
      end

      if (accept || descend) begin
        select_ready <= 1'b0;
      end else if (sort_valid) begin
        select_ready <= 1'b1;
      end

      if (accept) begin
        stack_empty <= 1'b0;
      end else if (backtrack && depth == 4'd0) begin
        stack_empty <= 1'b1;
      end

      if (accept) begin
        visit_limit <= 1'b0;
      end else if (visit && last_visit) begin
        visit_limit <= 1'b1;
      end
    end
  end

  // window registers
  always_ff @(posedge window_clock) begin
    if (accept) begin
      base_address     <= start_address;
      radius           <= start_radius;
      effective_radius <= start_radius;
      start_state      <= start_first ? given_state : shifted_best;
      feedback_symbol  <= start_first ? given_state : shifted_best;
      first_descent    <= 1'b1;
      sample_address   <= start_address;
      visits           <= 7'd1;
      depth            <= 4'd0;
      parent_metric    <= 14'd0;
    end else begin
      if (visit) begin
        visits <= visits + 7'd1;
      end

      if (take_leaf) begin
        first_descent <= 1'b0;
      end

      if (descend) begin
        feedback_symbol <= {next_child, history[2 * depth + 2 +: 6]};
        depth           <= depth + 4'd1;
        parent_metric   <= next_metric;
      end else if (backtrack && depth != 4'd0) begin
        depth <= depth_below;
      end

      if (sort_valid) begin
        sample_address <= base_address + 8'(depth) + 8'd1;
      end else if (backtrack) begin
        sample_address <= base_address + 8'(depth);
      end

      if (leaf_insert) begin
        effective_radius <= list_valid[6] ? insert_metric[7] : radius;
      end
    end

    // the path slot is decoded with constant indices, because a variable part-select write
    // comes out of yosys as a shift with negative offsets that simulators read differently
    for (int i = 0; i < 16; i++) begin
      if (descend && depth == 4'(i)) begin
        path[2 * i +: 2] <= next_child;
      end
    end

    if (descend) begin
      entry_next[depth] <= top_next + 3'd1;
    end

    if (sort_valid) begin
      top_child  <= sorted_child;
      top_metric <= sorted_metric;
      top_next   <= 3'd0;
    end else if (take_leaf || descend) begin
      top_next <= top_next + 3'd1;
    end else if (backtrack && depth != 4'd0) begin
      top_child[3:1]  <= entry_child[depth_below];
      top_metric[3:1] <= entry_metric[depth_below];
      top_next        <= entry_next[depth_below];
    end
  end

  // feedback sum
  function automatic logic signed [16:0] contribution(
    input logic signed [15:0] p,
    input logic signed [15:0] q,
    input logic [1:0]         symbol
  );
    logic signed [16:0] p_term;
    logic signed [16:0] q_term;

    p_term = symbol[0] ? -17'(p) : 17'(p);
    q_term = symbol[1] ? -17'(q) : 17'(q);
    return p_term + q_term;
  endfunction

  function automatic logic signed [15:0] tap(input int antenna, input int index, input int value);
    return 16'($signed(taps[((antenna * 5 + index) * 4 + value) * 15 +: 15]));
  endfunction

  always_ff @(posedge feedback_clock) begin
    for (int k = 0; k < 4; k++) begin
      logic signed [17:0] sum;

      sum = '0;
      for (int l = 1; l < 5; l++) begin
        sum = sum + 18'(contribution(tap(k / 2, l, k % 2), tap(k / 2, l, k % 2 + 2), feedback_symbol[8 - 2 * l +: 2]));
      end
      feedback[k] <= sum;
    end
  end

  // child errors, children 0 and 1 in the error stage and children 2 and 3 in the cycle after
  // the sample and the feedback hold through both cycles, since the next read comes with the next select
  logic [7:0][9:0] child_error;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      for (int k = 0; k < 4; k++) begin
        logic signed [19:0] sample;
        logic signed [19:0] own;
        logic signed [19:0] error;
        logic signed [15:0] scaled;

        sample = 20'(signed'(sample_data[14 * k +: 14]));
        own    = 20'(contribution(tap(k / 2, 0, k % 2), tap(k / 2, 0, k % 2 + 2), {first_valid, 1'(i)}));
        error  = sample - 20'(signed'(feedback[k])) - own;
        scaled = 16'(error >>> 4);
        if (scaled > 16'sd511) begin
          child_error[4 * i + k] = 10'sd511;
        end else if (scaled < -16'sd512) begin
          child_error[4 * i + k] = -10'sd512;
        end else begin
          child_error[4 * i + k] = scaled[9:0];
        end
      end
    end
  end

  always_ff @(posedge operand_clock) begin
    operand_error <= child_error;
  end

  // squarer operands move only after the error stage and the first metric stage
  assert property (@(posedge clock) disable iff (reset) $past(operand_load) || $past(reset) || operand_error == $past(operand_error));

  // metric sum and saturation, two children a cycle
  logic [1:0][13:0] metric_sum;

  for (genvar c = 0; c < 2; c++) begin : g_metric
    chq_engine_metric u_metric (
      .error         (operand_error[c]),
      .parent_metric (parent_metric),
      .metric        (metric_sum[c])
    );
  end

  always_ff @(posedge first_clock) begin
    first_metric <= metric_sum;
  end

  always_ff @(posedge second_clock) begin
    second_metric <= metric_sum;
  end

  assign child_metric = {second_metric, first_metric};

  // sort, ties to the lower child
  logic [15:0]      ahead;
  logic [3:0][1:0]  rank;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          ahead[4 * i + j] = child_metric[j] <= child_metric[i];
        end else begin
          ahead[4 * i + j] = child_metric[j] < child_metric[i];
        end
      end
      rank[i] = 2'(ahead[4 * i]) + 2'(ahead[4 * i + 1]) + 2'(ahead[4 * i + 2]) + 2'(ahead[4 * i + 3]);
    end

    sorted_child  = '0;
    sorted_metric = '0;
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 4; i++) begin
        if (rank[i] == 2'(r)) begin
          sorted_child[r]  = sorted_child[r] | 2'(i);
          sorted_metric[r] = sorted_metric[r] | child_metric[i];
        end
      end
    end
  end

  // stack write
  for (genvar i = 0; i < 15; i++) begin : g_entry
    logic [3:1][1:0]  child;
    logic [3:1][13:0] metric;

    always_ff @(posedge entry_clock[i]) begin
      child  <= sorted_child[3:1];
      metric <= sorted_metric[3:1];
    end

    assign entry_child[i]  = child;
    assign entry_metric[i] = metric;
  end

  // leaf list and write-back
  always_ff @(posedge list_clock) begin
    if (reset) begin
      list_valid       <= '0;
      writeback_active <= 1'b0;
      writeback_count  <= 3'd0;
      leaf_last        <= 1'b0;
      window_done      <= 1'b0;
      window_capped    <= 1'b0;
      window_empty     <= 1'b0;
    end else begin
      writeback_active <= writeback_next;
      window_done      <= finish;
      window_capped    <= finish & visit_limit & ~stack_empty;
      window_empty     <= finish & ~list_valid[0];

      if (leaf_insert) begin
        list_valid <= insert_valid;
      end else if (leaf_take) begin
        list_valid <= {1'b0, list_valid[7:1]};
      end

      if (finish) begin
        writeback_count <= 3'd0;
        leaf_last       <= 1'b0;
      end else if (leaf_take) begin
        writeback_count <= writeback_count + 3'd1;
        leaf_last       <= writeback_count == 3'd6;
      end
    end
  end

  always_ff @(posedge list_clock) begin
    if (leaf_insert) begin
      list_metric <= insert_metric;
      list_path   <= insert_path;
    end else if (leaf_take) begin
      list_metric <= {list_metric[7], list_metric[7:1]};
      list_path   <= {list_path[7], list_path[7:1]};
    end

    // the first leaf stands in for the best one when the window ends with an empty list
    if (take_leaf && first_descent) begin
      best_path <= leaf_path;
    end else if (finish && list_valid[0]) begin
      best_path <= list_path[0];
    end
  end

  assign leaf_valid = writeback_active;
  assign leaf_data  = list_valid[0] ? {list_metric[0], list_path[0]} : {METRIC_MAX, 32'd0};
  assign busy       = active | writeback_active;

endmodule
