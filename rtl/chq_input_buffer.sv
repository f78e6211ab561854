module chq_input_buffer (
  input  logic        clock,
  input  logic        gated_clock,
  input  logic        gate_open,
  input  logic        reset,
  input  logic        port_reset,
  input  logic        scan_enable,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  input  logic [1:0]  bank_armed,
  output logic        next_bank,

  input  logic [1:0]  input_read,
  input  logic [7:0]  input_address,
  output logic [63:0] input_data_a,
  output logic [63:0] input_data_b,
  input  logic [1:0]  input_reading,
  input  logic [1:0]  input_release,
  output logic [1:0]  input_full,

  output logic        event_burst_accepted,
  output logic        event_malformed,
  output logic        receiving,
  output logic [3:0]  fifo_valid
);

  // The port side (framing, tready and the FIFO) is on the always-on branch: clock is clk_core ahead
  // of the idle gate. The writer (the input SRAMs and their gates) is on the gated trunk, gated_clock,
  // and sees an edge only when the idle gate passes it. The FIFO holds every beat that arrives before
  // the writer's first edge after idle: the beat taken at edge 0 raises the idle enable at edge 1, the
  // trunk's first edge is edge 2, where the SRAM gate enable is set, and the writer takes its first beat
  // at edge 3, so three beats wait and the fourth entry is margin.
  localparam int DEPTH = 4;
  localparam int WIDTH = 68;

  logic port_clock;
  logic input_clock [2];
  logic port_enable;
  logic accept_early;
  logic accept_held;
  logic [1:0] sram_enable;

  logic       take;
  logic       in_burst;
  logic       dropping;
  logic [7:0] beat;
  logic       slot;
  logic       last_position;
  logic       good_end;
  logic       early_end;
  logic       missing_last;
  logic       store;
  logic       in_burst_next;
  logic       dropping_next;
  logic       slot_next;
  logic [1:0] full_next;

  // fifo
  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0]       entry_open;
  logic [DEPTH-1:0]       entry_clock;
  logic [WIDTH-1:0]       entry [DEPTH];
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [WIDTH-1:0]       in_word;
  logic [WIDTH-1:0]       head;
  logic                   head_valid;
  logic                   head_good_end;
  logic                   head_malformed;
  logic                   head_store;
  logic                   head_slot;
  logic [63:0]            head_data;
  logic [7:0]             write_address;
  logic                   gate_pass;
  logic                   writer_ready;
  logic                   push;
  logic                   pop;
  logic [DEPTH-1:0]       entry_store;
  logic [DEPTH-1:0]       entry_slot;
  logic [DEPTH-1:0]       valid_after;
  logic [DEPTH-1:0]       store_after;
  logic [DEPTH-1:0]       slot_after;
  logic [1:0]             write_pointer_next;
  logic                   room;
  logic                   ready_next;
  logic [1:0]             pending;
  logic [1:0]             pending_after;
  logic [1:0]             write;

  // burst framing at the port
  assign take          = s_axis_tvalid & s_axis_tready;
  assign last_position = (beat == 8'd155);
  assign good_end      = take & ~dropping & s_axis_tlast & last_position;
  assign early_end     = take & ~dropping & s_axis_tlast & ~last_position;
  assign missing_last  = take & ~dropping & ~s_axis_tlast & last_position;
  assign store         = take & ~dropping & ~missing_last;

  assign in_burst_next = take ? (store & ~s_axis_tlast) : in_burst;
  assign dropping_next = take ? (dropping ? ~s_axis_tlast : missing_last) : dropping;
  assign slot_next     = slot ^ good_end;

  for (genvar s = 0; s < 2; s++) begin : g_full
    assign full_next[s] = (input_full[s] | (good_end & (slot == 1'(s)))) & ~input_release[s];
  end

  // tready looks one beat ahead. A bank that becomes armed is seen a cycle late, so the port gate is
  // already open when tready rises.
  assign accept_early = in_burst_next | dropping_next | (bank_armed[slot_next] & ~full_next[slot_next]);

  // the writer takes the head only on an edge that the idle gate passes, so no beat is popped on an
  // edge that the gated trunk never sees; a beat to store also waits for its SRAM's gate
  assign gate_pass    = gate_open | reset | scan_enable;
  assign head         = entry[read_pointer];
  assign head_valid   = entry_valid[read_pointer];
  assign {head_good_end, head_malformed, head_store, head_slot, head_data} = head;
  assign writer_ready = ~head_store | sram_enable[head_slot];
  assign pop          = head_valid & writer_ready & gate_pass;
  assign push         = take;
  assign in_word      = {good_end, early_end | missing_last, store, slot, s_axis_tdata};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      valid_after[i] = (entry_valid[i] & ~(pop & (read_pointer == 2'(i)))) | (push & (write_pointer == 2'(i)));
      store_after[i] = (push & (write_pointer == 2'(i))) ? store : entry_store[i];
      slot_after[i]  = (push & (write_pointer == 2'(i))) ? slot : entry_slot[i];
    end
  end

  assign write_pointer_next = write_pointer + 2'(push);
  assign room               = ~&valid_after;
  assign ready_next         = accept_early & accept_held & room;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_store[i] = entry[i][65];
      entry_slot[i]  = entry[i][64];
    end
  end

  // beats for each SRAM in the fifo now and after this edge
  assign pending[0]       = |(entry_valid & entry_store & ~entry_slot);
  assign pending[1]       = |(entry_valid & entry_store & entry_slot);
  assign pending_after[0] = |(valid_after & store_after & ~slot_after);
  assign pending_after[1] = |(valid_after & store_after & slot_after);

  // tready is cleared an edge ahead of the domain's reset, so no beat is taken at the edge that clears
  // the framing and the fifo
  always_ff @(posedge clock) begin
    if (port_reset) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

  // port registers, ungated: tready's look-ahead, the port gate's and the entries' gate enables, and
  // the full flags, which tready reads in the cycle of a release
  always_ff @(posedge clock) begin
    if (reset) begin
      accept_held   <= 1'b0;
      port_enable   <= 1'b0;
      entry_open    <= '0;
      input_full    <= 2'b00;
    end else begin
      accept_held   <= accept_early;
      port_enable   <= ready_next | (|valid_after);
      for (int i = 0; i < DEPTH; i++) begin
        entry_open[i] <= ready_next & (write_pointer_next == 2'(i));
      end
      input_full    <= full_next;
    end
  end

  chq_clock_gate u_port_gate (
    .clock       (clock),
    .enable      (port_enable),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (port_clock)
  );

  // framing and fifo pointers change only with a beat taken or popped
  always_ff @(posedge port_clock) begin
    if (reset) begin
      in_burst      <= 1'b0;
      dropping      <= 1'b0;
      beat          <= '0;
      slot          <= 1'b0;
      entry_valid   <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      in_burst      <= in_burst_next;
      dropping      <= dropping_next;
      slot          <= slot_next;
      if (take) begin
        beat <= in_burst_next ? beat + 8'd1 : 8'd0;
      end
      entry_valid   <= valid_after;
      write_pointer <= write_pointer_next;
      read_pointer  <= read_pointer + 2'(pop);
    end
  end

  // fifo entries, each behind a gate that is open while a beat may land in it
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    chq_clock_gate u_gate (
      .clock       (clock),
      .enable      (entry_open[i]),
      .reset       (reset),
      .scan_enable (scan_enable),
      .gated_clock (entry_clock[i])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clock[i]) begin
      if (push & (write_pointer == 2'(i))) begin
        word <= in_word;
      end
    end

    assign entry[i] = word;
  end

  assign next_bank = slot;
  assign receiving = in_burst | dropping;
  // the wake logic keeps the gated trunk running while a beat waits here
  assign fifo_valid = entry_valid;

  // the burst events reach the counters in the cycle before the writer's edge that pops their beat
  assign event_burst_accepted = pop & head_good_end;
  assign event_malformed      = pop & head_malformed;

  // writer: input SRAMs, written from the fifo head and read by the prefilter
  for (genvar s = 0; s < 2; s++) begin : g_write
    assign write[s] = pop & head_store & (head_slot == 1'(s));
  end

  // ungated below the idle gate: these are the SRAM gates' enables, open while the fifo holds a beat
  // for that SRAM or the prefilter reads it
  always_ff @(posedge gated_clock) begin
    if (reset) begin
      sram_enable <= 2'b00;
    end else begin
      sram_enable <= pending_after | input_reading;
    end
  end

  // the writer counts the address itself, which matches the port's beat count because the fifo pops
  // in push order. It steps after a stored beat without tlast and restarts after any other.
  // ungated below the idle gate: a beat that is not stored pops while its SRAM gate may be shut
  always_ff @(posedge gated_clock) begin
    if (reset) begin
      write_address <= '0;
    end else if (pop) begin
      write_address <= (head_store & ~head_good_end & ~head_malformed) ? write_address + 8'd1 : 8'd0;
    end
  end

  chq_clock_gate u_input_a_gate (
    .clock       (gated_clock),
    .enable      (sram_enable[0]),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (input_clock[0])
  );

  chq_clock_gate u_input_b_gate (
    .clock       (gated_clock),
    .enable      (sram_enable[1]),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (input_clock[1])
  );

  chq_sram_256x64 u_input_a (
    .clock      (input_clock[0]),
    .enable     (write[0] | input_read[0]),
    .write      (write[0]),
    .address    (write[0] ? write_address : input_address),
    .write_data (head_data),
    .read_data  (input_data_a)
  );

  chq_sram_256x64 u_input_b (
    .clock      (input_clock[1]),
    .enable     (write[1] | input_read[1]),
    .write      (write[1]),
    .address    (write[1] ? write_address : input_address),
    .write_data (head_data),
    .read_data  (input_data_b)
  );

  assert property (@(posedge gated_clock) disable iff (reset) ~(write[0] & input_read[0]) & ~(write[1] & input_read[1]));
  assert property (@(posedge gated_clock) disable iff (reset) ~(write[0] | input_read[0]) | sram_enable[0]);
  assert property (@(posedge gated_clock) disable iff (reset) ~(write[1] | input_read[1]) | sram_enable[1]);
  assert property (@(posedge gated_clock) disable iff (reset)
    ~(write[0] & input_reading[0]) & ~(write[1] & input_reading[1]));
  assert property (@(posedge clock) disable iff (reset) ~s_axis_tready | port_enable);
  assert property (@(posedge clock) disable iff (reset) ~push | entry_open[write_pointer]);
  assert property (@(posedge clock) disable iff (reset) ~pop | gate_open | scan_enable);
  // the fifo never holds tready low: tready is exactly the look-ahead of the framing, as with a skid
  // that is always drained
  assert property (@(posedge clock) disable iff (reset) ~(accept_early & accept_held) | room);
  // the prefilter never reads an SRAM that still has beats waiting for it in the fifo
  assert property (@(posedge gated_clock) disable iff (reset) ~(input_read[0] & pending[0]) & ~(input_read[1] & pending[1]));

endmodule
