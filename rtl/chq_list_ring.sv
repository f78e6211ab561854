module chq_list_ring (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        awake,
  input  logic        awake_next,
  input  logic        leaf_valid,
  output logic        leaf_ready,
  input  logic [45:0] leaf_data,
  input  logic        leaf_last,
  output logic        window_held,
  input  logic        read_request,
  input  logic [2:0]  read_word,
  output logic        read_grant,
  output logic [45:0] read_data
);

  logic        control_clock;
  logic        write_clock;
  logic        accept;
  logic        read_done;
  logic        write_valid;
  logic [4:0]  write_address;
  logic [45:0] write_data;
  logic [1:0]  write_slot;
  logic [2:0]  write_word;
  logic [1:0]  read_slot;
  logic [2:0]  held;
  logic [2:0]  held_next;

  chq_clock_gate u_control_gate (
    .clock       (clock),
    .enable      (awake),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (control_clock)
  );

  chq_clock_gate u_write_gate (
    .clock       (clock),
    .enable      (leaf_ready),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (write_clock)
  );

  assign accept    = leaf_valid & leaf_ready;
  assign read_done = read_grant & (read_word == 3'd7);
  assign held_next = held + {2'b00, accept & leaf_last} - {2'b00, read_done};

  // write pointer
  always_ff @(posedge control_clock) begin
    if (reset) begin
      write_slot <= '0;
      write_word <= '0;
    end else if (accept) begin
      write_word <= write_word + 3'd1;
      if (leaf_last) begin
        write_slot <= write_slot + 2'd1;
      end
    end
  end

  // windows held and read pointer
  // no leaf is taken while no burst is pending, so the write gate stays shut at idle
  always_ff @(posedge control_clock) begin
    if (reset) begin
      held       <= '0;
      read_slot  <= '0;
      leaf_ready <= 1'b0;
    end else begin
      held       <= held_next;
      leaf_ready <= awake_next & (held_next != 3'd4);
      if (read_done) begin
        read_slot <= read_slot + 2'd1;
      end
    end
  end

  assign window_held = held != 3'd0;

  // write stage
  always_ff @(posedge control_clock) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept;
    end
  end

  // loaded on every open cycle, the sram only takes it behind write_valid
  always_ff @(posedge write_clock) begin
    write_data    <= leaf_data;
    write_address <= {write_slot, write_word};
  end

  // an engine write takes the port, the read waits a cycle
  assign read_grant = read_request & ~write_valid;

  chq_sram_32x46 u_leaves (
    .clock      (control_clock),
    .enable     (write_valid | read_request),
    .write      (write_valid),
    .address    (write_valid ? write_address : {read_slot, read_word}),
    .write_data (write_data),
    .read_data  (read_data)
  );

  always_ff @(posedge clock) begin
    if (!reset && accept) begin
      assert (leaf_last == (write_word == 3'd7));
    end
  end

endmodule
