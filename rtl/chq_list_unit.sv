module chq_list_unit #(
  parameter int ENGINES = 2
) (
  input  logic                  clock,
  input  logic                  reset,
  input  logic                  port_reset,
  input  logic                  scan_enable,
  input  logic [ENGINES-1:0]    leaf_valid,
  output logic [ENGINES-1:0]    leaf_ready,
  input  logic [ENGINES*46-1:0] leaf_data,
  input  logic [ENGINES-1:0]    leaf_last,
  input  logic                  subchannel_valid,
  output logic                  subchannel_ready,
  input  logic                  subchannel,
  output logic [63:0]           m_axis_tdata,
  output logic                  m_axis_tvalid,
  output logic                  m_axis_tlast,
  input  logic                  m_axis_tready,
  output logic                  burst_done,
  output logic                  busy
);

  // window plan
  localparam int MAX_WINDOWS = 16;
  localparam int PER_ENGINE  = (152 / ENGINES + 4 + 15) / 16;

  function automatic int output_start(int engine);
    int start;
    start = 0;
    for (int e = 1; e <= engine; e++) begin
      if (e == 1) begin
        start = 16 * PER_ENGINE;
      end else begin
        start = start + 16 * PER_ENGINE - 4;
      end
      if (start > 156) begin
        start = 156;
      end
    end
    return start;
  endfunction

  // field 0 is the engine, 1 the start, 2 the first output position and 3 the end of the output.
  // an index past the plan returns the window count.
  function automatic int plan(int index, int field);
    int count;
    count = 0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      int lead_start;
      int position;
      int limit;
      int start;
      int stop;
      limit      = output_start(engine + 1);
      position   = output_start(engine);
      lead_start = (engine == 0) ? 0 : position - 4;
      for (int j = 0; position < limit; j++) begin
        start = lead_start + 16 * j;
        if (start > 140) begin
          start = 140;
        end
        stop = start + 16;
        if (stop > limit) begin
          stop = limit;
        end
        if (count == index) begin
          case (field)
            0:       return engine;
            1:       return start;
            2:       return position;
            default: return stop;
          endcase
        end
        count++;
        position = stop;
      end
    end
    return count;
  endfunction

  localparam int WINDOWS = plan(MAX_WINDOWS, 0);

  function automatic logic [2*MAX_WINDOWS-1:0] plan_engines();
    logic [2*MAX_WINDOWS-1:0] result;
    result = '0;
    for (int g = 0; g < WINDOWS; g++) begin
      result[2 * g +: 2] = 2'(plan(g, 0));
    end
    return result;
  endfunction

  function automatic logic [MAX_WINDOWS-1:0] plan_shifts();
    logic [MAX_WINDOWS-1:0] result;
    result = '0;
    for (int g = 0; g < WINDOWS; g++) begin
      result[g] = plan(g, 1) % 8 != 0;
    end
    return result;
  endfunction

  // byte j of a window's three beats is position 8 * (start / 8) + j
  function automatic logic [24*MAX_WINDOWS-1:0] plan_masks();
    logic [24*MAX_WINDOWS-1:0] result;
    result = '0;
    for (int g = 0; g < WINDOWS; g++) begin
      for (int j = 0; j < 24; j++) begin
        int position;
        position     = plan(g, 1) / 8 * 8 + j;
        result[24 * g + j] = position >= plan(g, 2) && position < plan(g, 3);
      end
    end
    return result;
  endfunction

  function automatic logic [3*MAX_WINDOWS-1:0] plan_finals();
    logic [3*MAX_WINDOWS-1:0] result;
    result = '0;
    for (int g = 0; g < WINDOWS; g++) begin
      for (int c = 0; c < 3; c++) begin
        int position;
        position     = plan(g, 1) / 8 * 8 + 8 * c;
        result[3 * g + c] = plan(g, 3) == 156 && position <= 155 && position + 8 > 155;
      end
    end
    return result;
  endfunction

  // the tables are flat vectors with one field a window, since icarus takes no packed array parameter
  localparam logic [2*MAX_WINDOWS-1:0]  WINDOW_ENGINE = plan_engines();
  localparam logic [MAX_WINDOWS-1:0]    WINDOW_SHIFT  = plan_shifts();
  localparam logic [24*MAX_WINDOWS-1:0] WINDOW_MASK   = plan_masks();
  localparam logic [3*MAX_WINDOWS-1:0]  WINDOW_FINAL  = plan_finals();

  logic                       unit_clock;
  logic                       pack_clock;

  logic [3:0]                 subchannel_entries;
  logic [1:0]                 push_pointer;
  logic [1:0]                 pop_pointer;
  logic [1:0]                 peek_pointer;
  logic [2:0]                 fifo_count;
  logic [2:0]                 fifo_count_next;
  logic [2:0]                 unpeeked_count;
  logic                       push;
  logic                       pending;
  logic                       pending_next;

  logic [ENGINES-1:0]         window_held;
  logic [ENGINES-1:0]         read_request;
  logic [ENGINES-1:0]         read_grant;
  logic [ENGINES-1:0][45:0]   read_data;
  logic [45:0]                read_leaf;
  logic [3:0]                 window_index;
  logic [1:0]                 launch_engine;
  logic                       window_active;
  logic                       launch;
  logic                       launch_held;
  logic                       launch_last;
  logic                       reading;
  logic [1:0]                 read_engine;
  logic [2:0]                 read_word;
  logic [3:0]                 read_window;
  logic                       read_subchannel;
  logic                       granted;
  logic                       issued;
  logic                       issued_first;
  logic                       issued_last;
  logic                       word_valid;
  logic                       word_first;
  logic                       word_last;
  logic                       registered;
  logic                       registered_last;
  logic                       window_full;
  logic                       handoff;

  logic [15:0][7:0]           llr;
  logic                       pack_valid;
  logic [3:0]                 pack_window;
  logic                       pack_shift;
  logic [23:0]                window_mask;
  logic [2:0]                 window_finals;
  logic [23:0]                pack_mask;
  logic [2:0]                 pack_finals;
  logic [1:0]                 chunk;
  logic [23:0][7:0]           aligned;
  logic [7:0][7:0]            chunk_bytes;
  logic [7:0][7:0]            beat;
  logic [7:0][7:0]            merged;
  logic                       beat_final;
  logic                       beat_complete;
  logic                       step;
  logic                       skid_ready;

  // sub-channel fifo
  // a burst reads its sub-channel at the peek pointer, and its entry is freed only when its last beat has left
  assign push            = subchannel_valid & subchannel_ready;
  assign launch_last     = launch & (window_index == 4'(WINDOWS - 1));
  assign fifo_count_next = fifo_count + {2'b00, push} - {2'b00, burst_done};
  assign pending_next    = fifo_count_next != 3'd0;

  // ungated below the idle gate: the fifo takes a burst's entry while the unit gate is still shut, and
  // pending, the unit gate's enable, comes from it
  always_ff @(posedge clock) begin
    if (reset) begin
      push_pointer     <= '0;
      pop_pointer      <= '0;
      peek_pointer     <= '0;
      fifo_count       <= '0;
      unpeeked_count   <= '0;
      subchannel_ready <= 1'b0;
      pending          <= 1'b0;
    end else begin
      fifo_count       <= fifo_count_next;
      unpeeked_count   <= unpeeked_count + {2'b00, push} - {2'b00, launch_last};
      subchannel_ready <= fifo_count_next != 3'd4;
      pending          <= pending_next;
      if (push) begin
        push_pointer <= push_pointer + 2'd1;
      end
      if (burst_done) begin
        pop_pointer <= pop_pointer + 2'd1;
      end
      if (launch_last) begin
        peek_pointer <= peek_pointer + 2'd1;
      end
    end
  end

  // ungated below the idle gate: four one-bit entries loaded by push; a gate would cost more than it saves
  always_ff @(posedge clock) begin
    if (push) begin
      subchannel_entries[push_pointer] <= subchannel;
    end
  end

  assign busy = pending;

  // burst end
  // ungated below the idle gate: one flop that reads the output handshake, whose last beat leaves as the
  // unit gate's enable falls
  always_ff @(posedge clock) begin
    if (reset) begin
      burst_done <= 1'b0;
    end else begin
      burst_done <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
    end
  end

  // opened by the port reset, like the idle gate, so the output valid flop is cleared a clock ahead of the unit
  chq_clock_gate u_unit_gate (
    .clock       (clock),
    .enable      (pending),
    .reset       (port_reset),
    .scan_enable (scan_enable),
    .gated_clock (unit_clock)
  );

  // leaf rings
  for (genvar e = 0; e < ENGINES; e++) begin : g_ring
    assign read_request[e] = reading & (read_engine == 2'(e));

    chq_list_ring u_ring (
      .clock        (clock),
      .reset        (reset),
      .scan_enable  (scan_enable),
      .awake        (pending),
      .awake_next   (pending_next),
      .leaf_valid   (leaf_valid[e]),
      .leaf_ready   (leaf_ready[e]),
      .leaf_data    (leaf_data[46 * e +: 46]),
      .leaf_last    (leaf_last[e]),
      .window_held  (window_held[e]),
      .read_request (read_request[e]),
      .read_word    (read_word),
      .read_grant   (read_grant[e]),
      .read_data    (read_data[e])
    );
  end

  // window plan lookups
  // the tables are decoded by compare rather than indexed. yosys turns an indexed constant table into a rom
  // with its index register folded in, which leaves registers that the rtl lacks.
  always_comb begin
    launch_engine = '0;
    read_engine   = '0;
    pack_shift    = 1'b0;
    window_mask   = '0;
    window_finals = '0;
    for (int g = 0; g < WINDOWS; g++) begin
      if (window_index == 4'(g)) begin
        launch_engine = WINDOW_ENGINE[2 * g +: 2];
      end
      if (read_window == 4'(g)) begin
        read_engine = WINDOW_ENGINE[2 * g +: 2];
      end
      if (pack_window == 4'(g)) begin
        pack_shift    = WINDOW_SHIFT[g];
        window_mask   = WINDOW_MASK[24 * g +: 24];
        window_finals = WINDOW_FINAL[3 * g +: 3];
      end
    end
  end

  // window launch
  always_comb begin
    launch_held = 1'b0;
    read_leaf   = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (launch_engine == 2'(e)) begin
        launch_held = window_held[e];
      end
      if (read_engine == 2'(e)) begin
        read_leaf = read_data[e];
      end
    end
  end

  assign launch  = ~window_active & (unpeeked_count != 3'd0) & launch_held;
  assign granted = |read_grant;

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      window_index  <= '0;
      window_active <= 1'b0;
      reading       <= 1'b0;
      read_word     <= '0;
    end else begin
      if (launch) begin
        window_index  <= launch_last ? 4'd0 : window_index + 4'd1;
        window_active <= 1'b1;
        reading       <= 1'b1;
        read_word     <= '0;
      end else begin
        if (handoff) begin
          window_active <= 1'b0;
        end
        if (granted) begin
          read_word <= read_word + 3'd1;
          if (read_word == 3'd7) begin
            reading <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge unit_clock) begin
    if (launch) begin
      read_window     <= window_index;
      read_subchannel <= subchannel_entries[peek_pointer];
    end
  end

  // sram read latency and leaf register
  always_ff @(posedge unit_clock) begin
    if (reset) begin
      issued          <= 1'b0;
      issued_first    <= 1'b0;
      issued_last     <= 1'b0;
      word_valid      <= 1'b0;
      word_first      <= 1'b0;
      word_last       <= 1'b0;
      registered      <= 1'b0;
      registered_last <= 1'b0;
    end else begin
      issued          <= granted;
      issued_first    <= granted & (read_word == 3'd0);
      issued_last     <= granted & (read_word == 3'd7);
      word_valid      <= issued;
      word_first      <= issued_first;
      word_last       <= issued_last;
      registered      <= word_valid;
      registered_last <= word_valid & word_last;
    end
  end

  // accumulated window waits for the pack stage
  assign handoff = window_full & ~pack_valid;

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      window_full <= 1'b0;
    end else if (registered && registered_last) begin
      window_full <= 1'b1;
    end else if (handoff) begin
      window_full <= 1'b0;
    end
  end

  chq_list_llr u_llr (
    .clock       (clock),
    .reset       (reset),
    .scan_enable (scan_enable),
    .word_valid  (word_valid),
    .word_first  (word_first),
    .word        (read_leaf),
    .leaf_valid  (registered),
    .subchannel  (read_subchannel),
    .load        (handoff),
    .llr         (llr)
  );

  // pack stage
  chq_clock_gate u_pack_gate (
    .clock       (clock),
    .enable      (pack_valid),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (pack_clock)
  );

  always_ff @(posedge unit_clock) begin
    if (handoff) begin
      pack_window <= read_window;
    end
  end

  // bytes still to fill, a beat further down at every step
  assign pack_mask   = window_mask >> {chunk, 3'b000};
  assign pack_finals = window_finals >> chunk;

  always_comb begin
    aligned = '0;
    for (int i = 0; i < 16; i++) begin
      if (pack_shift) begin
        aligned[i + 4] = llr[i];
      end else begin
        aligned[i] = llr[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      chunk_bytes[i] = aligned[8 * chunk + i];
      merged[i]      = pack_mask[i] ? chunk_bytes[i] : beat[i];
    end
  end

  assign beat_final    = pack_finals[0];
  assign beat_complete = pack_mask[7] | beat_final;
  assign step          = pack_valid & (~beat_complete | skid_ready);

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      pack_valid <= 1'b0;
      chunk      <= '0;
    end else if (handoff) begin
      pack_valid <= 1'b1;
      chunk      <= '0;
    end else if (step) begin
      chunk <= chunk + 2'd1;
      if (pack_mask[23:8] == '0) begin
        pack_valid <= 1'b0;
      end
    end
  end

  // bytes 4 to 7 of a burst's last beat are never written, so the clear after every beat leaves them zero
  always_ff @(posedge pack_clock) begin
    if (step) begin
      beat <= beat_complete ? '0 : merged;
    end
  end

  chq_skid_buffer #(
    .WIDTH (65)
  ) u_output (
    .clock      (unit_clock),
    .reset      (reset),
    .port_reset (port_reset),
    .accept     (1'b1),
    .in_data    ({beat_final, merged}),
    .in_valid   (pack_valid & beat_complete),
    .in_ready   (skid_ready),
    .out_data   ({m_axis_tlast, m_axis_tdata}),
    .out_valid  (m_axis_tvalid),
    .out_ready  (m_axis_tready)
  );

endmodule
