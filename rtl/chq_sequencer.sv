module chq_sequencer #(
  parameter int ENGINES = 2
) (
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   scan_enable,

  input  logic [1:0]             input_full,
  input  logic [1:0]             input_release,

  output logic                   load_start,
  output logic                   load_bank,
  input  logic                   load_done,
  input  logic                   subchannel_ready,
  input  logic [27:0]            radius,
  input  logic [35:0]            start_state,

  output logic                   chunk_valid,
  input  logic                   chunk_ready,
  output logic [1:0]             chunk_engine,
  output logic [7:0]             chunk_start,
  output logic [4:0]             chunk_length,
  output logic                   chunk_final,

  input  logic [ENGINES-1:0]     chunk_written,
  output logic [ENGINES-1:0]     retire,
  output logic [ENGINES*5-1:0]   retire_count,
  output logic [ENGINES-1:0]     window_active,
  output logic [ENGINES-1:0]     set_select,

  output logic [ENGINES-1:0]     start_valid,
  input  logic [ENGINES-1:0]     start_ready,
  output logic [ENGINES*8-1:0]   start_address,
  output logic [ENGINES-1:0]     start_first,
  output logic [ENGINES*8-1:0]   start_symbols,
  output logic [ENGINES*5-1:0]   start_shift,
  output logic [ENGINES*14-1:0]  start_radius,
  input  logic [ENGINES-1:0]     window_done,

  input  logic                   receiving,
  input  logic                   prefilter_busy,
  input  logic [ENGINES-1:0]     engine_busy,
  input  logic                   list_busy,
  output logic [3:0]             status,
  output logic                   busy
);

  // window plan
  localparam int WINDOWS = (152 + 20 * ENGINES - 1) / (16 * ENGINES);
  localparam int MAXIMUM_WINDOWS = 10;
  localparam int MAXIMUM_CHUNKS = 16;

  function automatic int output_start(int engine);
    int position;
    position = 0;
    for (int e = 1; e <= engine; e++) begin
      position = (e == 1) ? 16 * WINDOWS : position + 16 * WINDOWS - 4;
      if (position > 156) begin
        position = 156;
      end
    end
    return position;
  endfunction

  function automatic int window_start(int engine, int window);
    int position;
    position = (engine == 0) ? 0 : output_start(engine) - 4;
    position = position + 16 * window;
    return (position > 140) ? 140 : position;
  endfunction

  function automatic int window_count(int engine);
    int window;
    window = 0;
    while (window_start(engine, window) + 16 < output_start(engine + 1)) begin
      window++;
    end
    return window + 1;
  endfunction

  function automatic int chunk_count();
    int count;
    count = 0;
    for (int e = 0; e < ENGINES; e++) begin
      count += window_count(e);
    end
    return count;
  endfunction

  function automatic logic [MAXIMUM_CHUNKS*16-1:0] chunk_table();
    logic [MAXIMUM_CHUNKS*16-1:0] table_bits;
    int index;
    int first;
    table_bits = '0;
    index = 0;
    for (int w = 0; w < MAXIMUM_WINDOWS; w++) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (w < window_count(e)) begin
          first = window_start(e, w);
          if (w > 0 && window_start(e, w - 1) + 16 > first) begin
            first = window_start(e, w - 1) + 16;
          end
          table_bits[index*16 +: 2] = 2'(e);
          table_bits[index*16+2 +: 8] = 8'(first);
          table_bits[index*16+10 +: 5] = 5'(window_start(e, w) + 16 - first);
          index++;
        end
      end
    end
    return table_bits;
  endfunction

  function automatic logic [MAXIMUM_WINDOWS*5-1:0] shift_table(int engine);
    logic [MAXIMUM_WINDOWS*5-1:0] table_bits;
    table_bits = '0;
    for (int w = 1; w < window_count(engine); w++) begin
      table_bits[w*5 +: 5] = 5'(window_start(engine, w) - window_start(engine, w - 1));
    end
    table_bits[4:0] = 5'd16;
    return table_bits;
  endfunction

  function automatic logic [MAXIMUM_WINDOWS*5-1:0] step_table(int engine);
    logic [MAXIMUM_WINDOWS*5-1:0] table_bits;
    table_bits = '0;
    for (int w = 0; w < window_count(engine); w++) begin
      if (w == window_count(engine) - 1) begin
        table_bits[w*5 +: 5] = 5'd16;
      end else begin
        table_bits[w*5 +: 5] = 5'(window_start(engine, w + 1) - window_start(engine, w));
      end
    end
    return table_bits;
  endfunction

  localparam int CHUNKS = chunk_count();
  localparam logic [MAXIMUM_CHUNKS*16-1:0] CHUNK_TABLE = chunk_table();

  logic sequencer_clock;
  logic active;
  logic [ENGINES-1:0] set_pending [2];

  logic       load_slot;
  logic       loading;
  logic [1:0] loaded;
  logic       prefilter_slot;
  logic [3:0] chunk_index;
  logic       chunks_issued;

  logic       chunk_take;
  logic       load_ready;
  logic [ENGINES-1:0] set_release [2];

  // the sequencer only moves while a burst is somewhere between the input buffer and the engines
  // ungated below the idle gate: active is the sequencer gate's enable
  always_ff @(posedge clock) begin
    if (reset) begin
      active <= 1'b0;
    end else begin
      active <= (input_full != 2'b00) | (set_pending[0] != '0) | (set_pending[1] != '0) | loading;
    end
  end

  assign busy = active;

  chq_clock_gate u_gate (
    .clock       (clock),
    .enable      (active),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (sequencer_clock)
  );

  // bank loads
  assign load_ready = ~loading & ~load_start & input_full[load_slot] & ~loaded[load_slot] & ~loaded[~load_slot]
                    & (set_pending[load_slot] == '0) & subchannel_ready;

  always_ff @(posedge sequencer_clock) begin
    if (reset) begin
      load_start <= 1'b0;
      loading    <= 1'b0;
      load_slot  <= 1'b0;
      loaded     <= 2'b00;
    end else begin
      load_start <= load_ready;
      if (load_ready) begin
        loading <= 1'b1;
      end
      if (load_done) begin
        loading           <= 1'b0;
        loaded[load_slot] <= 1'b1;
        load_slot         <= ~load_slot;
      end
      if (input_release[prefilter_slot]) begin
        loaded[prefilter_slot] <= 1'b0;
      end
    end
  end

  assign load_bank = load_slot;

  // prefilter chunks
  assign chunk_take   = chunk_valid & chunk_ready;
  assign chunk_engine = CHUNK_TABLE[chunk_index*16 +: 2];
  assign chunk_start  = CHUNK_TABLE[chunk_index*16+2 +: 8];
  assign chunk_length = CHUNK_TABLE[chunk_index*16+10 +: 5];
  assign chunk_final  = (chunk_index == 4'(CHUNKS - 1));

  always_ff @(posedge sequencer_clock) begin
    if (reset) begin
      chunk_valid    <= 1'b0;
      chunk_index    <= '0;
      chunks_issued  <= 1'b0;
      prefilter_slot <= 1'b0;
    end else begin
      if (~chunk_valid & ~chunks_issued & loaded[prefilter_slot]) begin
        chunk_valid <= 1'b1;
      end
      if (chunk_take) begin
        if (chunk_final) begin
          chunk_valid   <= 1'b0;
          chunk_index   <= '0;
          chunks_issued <= 1'b1;
        end else begin
          chunk_index <= chunk_index + 4'd1;
        end
      end
      if (input_release[prefilter_slot]) begin
        chunks_issued  <= 1'b0;
        prefilter_slot <= ~prefilter_slot;
      end
    end
  end

  // windows of each engine
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    localparam logic [MAXIMUM_WINDOWS*5-1:0] SHIFTS = shift_table(e);
    localparam logic [MAXIMUM_WINDOWS*5-1:0] STEPS = step_table(e);
    localparam int LAST_WINDOW = window_count(e) - 1;

    logic       slot;
    logic [3:0] window;
    logic [4:0] chunks_ready;
    logic [7:0] address;
    logic [4:0] step;
    logic       start_take;
    logic       last_window;

    assign start_take  = start_valid[e] & start_ready[e];
    assign step        = STEPS[window*5 +: 5];
    assign last_window = (window == 4'(LAST_WINDOW));

    always_ff @(posedge sequencer_clock) begin
      if (reset) begin
        slot             <= 1'b0;
        window           <= '0;
        chunks_ready     <= '0;
        address          <= '0;
        start_valid[e]   <= 1'b0;
        window_active[e] <= 1'b0;
      end else begin
        chunks_ready <= chunks_ready + 5'(chunk_written[e]) - 5'(start_take);
        if (~start_valid[e] & ~window_active[e] & (chunks_ready != '0)) begin
          start_valid[e] <= 1'b1;
        end
        if (start_take) begin
          start_valid[e]   <= 1'b0;
          window_active[e] <= 1'b1;
        end
        if (window_done[e]) begin
          window_active[e] <= 1'b0;
          address          <= address + 8'(step);
          if (last_window) begin
            window <= '0;
            slot   <= ~slot;
          end else begin
            window <= window + 4'd1;
          end
        end
      end
    end

    assign set_release[0][e] = window_done[e] & last_window & ~slot;
    assign set_release[1][e] = window_done[e] & last_window & slot;

    assign retire[e]                = window_done[e];
    assign retire_count[e*5 +: 5]   = step;
    assign set_select[e]            = slot;
    assign start_address[e*8 +: 8]  = address;
    assign start_first[e]           = (window == '0);
    assign start_shift[e*5 +: 5]    = SHIFTS[window*5 +: 5];
    assign start_radius[e*14 +: 14] = slot ? radius[27:14] : radius[13:0];

    // an inner segment starts from the symbols given with its burst, engine 0 from zeros
    if (e == 0) begin : g_zero
      assign start_symbols[7:0] = 8'd0;
    end else begin : g_given
      logic [17:0] state;

      assign state                   = slot ? start_state[35:18] : start_state[17:0];
      assign start_symbols[e*8 +: 8] = state[15 + e] ? state[(e - 1) * 8 +: 8] : 8'd0;
    end

    assert property (@(posedge clock) disable iff (reset) ~window_done[e] | window_active[e]);
    assert property (@(posedge clock) disable iff (reset) ~(chunk_written[e] & (chunks_ready == 5'd31)));
  end

  // tap set ownership
  always_ff @(posedge sequencer_clock) begin
    if (reset) begin
      set_pending[0] <= '0;
      set_pending[1] <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (load_done & (load_slot == 1'(s))) begin
          set_pending[s] <= '1;
        end else begin
          set_pending[s] <= set_pending[s] & ~set_release[s];
        end
      end
    end
  end

  // status
  // ungated below the idle gate: four bits that follow the units' busy flags in every cycle, so a gate
  // would be open whenever they can change; the idle gate stops them only once every flag is low
  always_ff @(posedge clock) begin
    if (reset) begin
      status <= '0;
    end else begin
      status <= {list_busy, |engine_busy, prefilter_busy, receiving};
    end
  end

  assert property (@(posedge clock) disable iff (reset)
    active | ~(load_done | (|chunk_written) | (|window_done) | (|input_release)));

endmodule
