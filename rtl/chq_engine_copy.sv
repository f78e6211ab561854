module chq_engine_copy (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,

  input  logic        window_start,
  input  logic        window_active,
  input  logic        prefilter_busy,

  input  logic        reserve,
  output logic        space,
  input  logic        retire,
  input  logic [4:0]  retire_count,

  input  logic        write_valid,
  output logic        write_ready,
  input  logic [55:0] write_data,
  input  logic        write_last,
  output logic        chunk_written,

  input  logic        sample_read,
  input  logic [7:0]  sample_address,
  output logic [55:0] sample_data
);

  logic        copy_clock;
  logic        active;
  logic [8:0]  reserved;
  logic [7:0]  write_pointer;
  logic        write_now;

  // reads come only inside a window, writes only while the prefilter runs
  // ungated below the idle gate: active is the copy gate's enable
  always_ff @(posedge clock) begin
    if (reset) begin
      active <= 1'b0;
    end else begin
      active <= window_start | window_active | prefilter_busy;
    end
  end

  chq_clock_gate u_gate (
    .clock       (clock),
    .enable      (active),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (copy_clock)
  );

  // engine reads win, a prefilter word waits for a free cycle
  assign write_ready   = ~sample_read;
  assign write_now     = write_valid & ~sample_read;
  assign chunk_written = write_now & write_last;

  chq_sram_256x64 #(
    .READ_BITS (56)
  ) u_ring (
    .clock      (copy_clock),
    .enable     (sample_read | write_valid),
    .write      (write_now),
    .address    (sample_read ? sample_address : write_pointer),
    .write_data ({8'h00, write_data}),
    .read_data  (sample_data)
  );

  // ring bookkeeping: a sample is reserved when the prefilter starts it, freed when its window ends
  always_ff @(posedge copy_clock) begin
    if (reset) begin
      reserved      <= '0;
      write_pointer <= '0;
    end else begin
      reserved <= reserved + 9'(reserve) - (retire ? 9'(retire_count) : 9'd0);
      if (write_now) begin
        write_pointer <= write_pointer + 8'd1;
      end
    end
  end

  assign space = ~reserved[8];

  // words written and not yet retired, kept for the checks below only
  logic [8:0] live;
  logic [7:0] retire_pointer;
  logic [7:0] read_offset;

  assign read_offset = sample_address - retire_pointer;

  always_ff @(posedge copy_clock) begin
    if (reset) begin
      live           <= '0;
      retire_pointer <= '0;
    end else begin
      live <= live + 9'(write_now) - (retire ? 9'(retire_count) : 9'd0);
      if (retire) begin
        retire_pointer <= retire_pointer + 8'(retire_count);
      end
    end
  end

  assert property (@(posedge clock) disable iff (reset) ~write_now | (live < 9'd256));
  assert property (@(posedge clock) disable iff (reset) ~sample_read | ({1'b0, read_offset} < live));
  assert property (@(posedge clock) disable iff (reset) ~retire | (live >= 9'(retire_count)));
  assert property (@(posedge clock) disable iff (reset) ~(sample_read | write_valid | reserve | retire) | active);

endmodule
