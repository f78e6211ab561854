module chq_input_buffer (
  input  logic        clock,
  input  logic        reset,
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
  output logic        receiving
);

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

  logic        out_valid;
  logic        out_store;
  logic        out_slot;
  logic [7:0]  out_address;
  logic [63:0] out_data;
  logic [1:0]  write;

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

  always_ff @(posedge clock) begin
    if (reset) begin
      accept_held <= 1'b0;
      port_enable <= 1'b0;
      input_full  <= 2'b00;
      sram_enable <= 2'b00;
    end else begin
      accept_held <= accept_early;
      port_enable <= accept_early | take | out_valid;
      input_full  <= full_next;
      for (int s = 0; s < 2; s++) begin
        sram_enable[s] <= (take & (slot == 1'(s))) | input_reading[s];
      end
    end
  end

  chq_clock_gate u_port_gate (
    .clock       (clock),
    .enable      (port_enable),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (port_clock)
  );

  always_ff @(posedge port_clock) begin
    if (reset) begin
      in_burst             <= 1'b0;
      dropping             <= 1'b0;
      beat                 <= '0;
      slot                 <= 1'b0;
      event_burst_accepted <= 1'b0;
      event_malformed      <= 1'b0;
    end else begin
      in_burst             <= in_burst_next;
      dropping             <= dropping_next;
      slot                 <= slot_next;
      event_burst_accepted <= good_end;
      event_malformed      <= early_end | missing_last;
      if (take) begin
        beat <= in_burst_next ? beat + 8'd1 : 8'd0;
      end
    end
  end

  assign next_bank = slot;
  assign receiving = in_burst | dropping;

  // the skid buffer is always drained, so it only registers the beat
  chq_skid_buffer #(
    .WIDTH (74)
  ) u_skid (
    .clock     (port_clock),
    .reset     (reset),
    .accept    (accept_early & accept_held),
    .in_data   ({store, slot, beat, s_axis_tdata}),
    .in_valid  (s_axis_tvalid),
    .in_ready  (s_axis_tready),
    .out_data  ({out_store, out_slot, out_address, out_data}),
    .out_valid (out_valid),
    .out_ready (1'b1)
  );

  // input SRAMs, written by the port and read by the prefilter
  for (genvar s = 0; s < 2; s++) begin : g_write
    assign write[s] = out_valid & out_store & (out_slot == 1'(s));
  end

  chq_clock_gate u_input_a_gate (
    .clock       (clock),
    .enable      (sram_enable[0]),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (input_clock[0])
  );

  chq_clock_gate u_input_b_gate (
    .clock       (clock),
    .enable      (sram_enable[1]),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (input_clock[1])
  );

  chq_sram_256x64 u_input_a (
    .clock      (input_clock[0]),
    .enable     (write[0] | input_read[0]),
    .write      (write[0]),
    .address    (write[0] ? out_address : input_address),
    .write_data (out_data),
    .read_data  (input_data_a)
  );

  chq_sram_256x64 u_input_b (
    .clock      (input_clock[1]),
    .enable     (write[1] | input_read[1]),
    .write      (write[1]),
    .address    (write[1] ? out_address : input_address),
    .write_data (out_data),
    .read_data  (input_data_b)
  );

  assert property (@(posedge clock) disable iff (reset) ~(write[0] & input_read[0]) & ~(write[1] & input_read[1]));
  assert property (@(posedge clock) disable iff (reset) ~(write[0] | input_read[0]) | sram_enable[0]);
  assert property (@(posedge clock) disable iff (reset) ~(write[1] | input_read[1]) | sram_enable[1]);
  assert property (@(posedge clock) disable iff (reset)
    ~(write[0] & input_reading[0]) & ~(write[1] & input_reading[1]));
  assert property (@(posedge clock) disable iff (reset) ~s_axis_tready | port_enable);

endmodule
