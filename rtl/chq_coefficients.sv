module chq_coefficients (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,

  input  logic        coef_write_valid,
  output logic        coef_write_ready,
  input  logic [5:0]  coef_write_address,
  input  logic [27:0] coef_write_data,

  input  logic        load_start,
  input  logic        load_bank,
  output logic        load_done,
  output logic [1:0]  bank_release,

  output logic        build_active,
  output logic        amplitude_valid,
  output logic        tap_valid,
  output logic        coefficient_valid,
  output logic [27:0] word_data,

  output logic        subchannel_valid,
  output logic        subchannel,
  output logic [27:0] radius,
  output logic [35:0] start_state,
  output logic [1:0]  busy
);

  localparam int AMPLITUDE = 0;
  localparam int TAP = 1;
  localparam int COEFFICIENT = 2;
  localparam int RADIUS = 3;
  localparam int SUBCHANNEL = 4;
  localparam int START = 5;

  logic       unit_clock;
  logic       active;
  logic       loading;
  logic       bank;
  logic [5:0] step;
  logic [5:0] tap_step;
  logic       want_read;
  logic [4:0] word;
  logic [5:0] kind;
  logic       write_now;
  logic       read_now;
  logic [5:0] fetch_kind;
  logic       radius_valid;
  logic       start_valid;

  // the loader flag is free-running so that a load can open the gate
  // ungated below the idle gate: loading and active are the unit gate's enable and its source
  always_ff @(posedge clock) begin
    if (reset) begin
      loading <= 1'b0;
      active  <= 1'b0;
    end else begin
      if (load_start) begin
        loading <= 1'b1;
      end else if (load_done) begin
        loading <= 1'b0;
      end
      active <= loading | load_start | coef_write_valid;
    end
  end

  assign busy = {loading, active};

  chq_clock_gate u_gate (
    .clock       (clock),
    .enable      (active),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (unit_clock)
  );

  // read order: amplitudes, channel taps one every fourth cycle, fir, radius, start state, sub-channel
  assign tap_step = step - 6'd1;

  always_comb begin
    want_read = 1'b0;
    word      = 5'd0;
    kind      = 6'b000000;
    if (step == 6'd0) begin
      want_read         = 1'b1;
      word              = 5'd26;
      kind[AMPLITUDE]   = 1'b1;
    end else if (step <= 6'd40) begin
      want_read         = (tap_step[1:0] == 2'd0);
      word              = 5'd16 + 5'(tap_step[5:2]);
      kind[TAP]         = want_read;
    end else if (step <= 6'd56) begin
      want_read         = 1'b1;
      word              = 5'(step - 6'd41);
      kind[COEFFICIENT] = 1'b1;
    end else if (step == 6'd57) begin
      want_read         = 1'b1;
      word              = 5'd27;
      kind[RADIUS]      = 1'b1;
    end else if (step == 6'd58) begin
      want_read         = 1'b1;
      word              = 5'd29;
      kind[START]       = 1'b1;
    end else if (step == 6'd59) begin
      want_read         = 1'b1;
      word              = 5'd28;
      kind[SUBCHANNEL]  = 1'b1;
    end
  end

  // register port writes win over the loader, which then waits a cycle
  assign coef_write_ready = active;
  assign write_now        = coef_write_valid & active;
  assign read_now         = build_active & want_read & ~write_now;

  chq_sram_64x28 u_sram (
    .clock      (unit_clock),
    .enable     (write_now | read_now),
    .write      (write_now),
    .address    (write_now ? coef_write_address : {bank, word}),
    .write_data (coef_write_data),
    .read_data  (word_data)
  );

  always_ff @(posedge unit_clock) begin
    if (reset) begin
      step              <= '0;
      bank              <= 1'b0;
      build_active      <= 1'b0;
      fetch_kind        <= '0;
      amplitude_valid   <= 1'b0;
      tap_valid         <= 1'b0;
      coefficient_valid <= 1'b0;
      radius_valid      <= 1'b0;
      start_valid       <= 1'b0;
      subchannel_valid  <= 1'b0;
    end else begin
      if (loading & ~build_active) begin
        bank         <= load_bank;
        build_active <= 1'b1;
      end else if (load_done) begin
        build_active <= 1'b0;
        step         <= '0;
      end else if (build_active & (step != 6'd60) & (read_now | ~want_read)) begin
        step <= step + 6'd1;
      end
      fetch_kind        <= read_now ? kind : 6'b000000;
      amplitude_valid   <= fetch_kind[AMPLITUDE];
      tap_valid         <= fetch_kind[TAP];
      coefficient_valid <= fetch_kind[COEFFICIENT];
      radius_valid      <= fetch_kind[RADIUS];
      start_valid       <= fetch_kind[START];
      subchannel_valid  <= fetch_kind[SUBCHANNEL];
    end
  end

  assign load_done       = subchannel_valid;
  assign subchannel      = word_data[0];
  assign bank_release[0] = subchannel_valid & ~bank;
  assign bank_release[1] = subchannel_valid & bank;

  // radius and start state of each bank's burst
  always_ff @(posedge unit_clock) begin
    if (radius_valid) begin
      if (bank) begin
        radius[27:14] <= word_data[13:0];
      end else begin
        radius[13:0] <= word_data[13:0];
      end
    end
    if (start_valid) begin
      if (bank) begin
        start_state[35:18] <= word_data[17:0];
      end else begin
        start_state[17:0] <= word_data[17:0];
      end
    end
  end

  assert property (@(posedge clock) disable iff (reset) ~load_start | ~loading);
  assert property (@(posedge clock) disable iff (reset) ~build_active | active);

endmodule
