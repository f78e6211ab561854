module chq_core_registers #(
  parameter int ENGINES = 2
) (
  input  logic               clock,
  input  logic               sync_clock,
  input  logic               reset,
  input  logic               scan_enable,

  input  logic               request,
  output logic               request_synchronized,
  output logic [6:0]         busy,
  input  logic [6:0]         request_index,
  input  logic               request_write,
  input  logic [27:0]        request_data,
  output logic               acknowledge,
  output logic               ready,
  output logic [15:0]        response_data,
  output logic               response_error,

  output logic               coef_write_valid,
  input  logic               coef_write_ready,
  output logic [5:0]         coef_write_address,
  output logic [27:0]        coef_write_data,
  output logic [1:0]         bank_armed,
  input  logic [1:0]         bank_release,
  input  logic               next_bank,
  input  logic               event_burst_accepted,
  input  logic               event_burst_done,
  input  logic               event_malformed,
  input  logic [ENGINES-1:0] event_window_empty,
  input  logic [ENGINES-1:0] event_window_capped,
  input  logic [3:0]         status
);

  logic [3:0]  quiet_count;
  logic        ready_rise;

  logic        open;
  logic        capture;
  logic        execute;
  logic        stale;

  logic [6:0]  index;
  logic        write;
  logic [27:0] data;

  logic        coefficient_access;
  logic        armed_target;
  logic        perform;
  logic        coef_write_start;
  logic        coef_write_done;
  logic        arm_write;
  logic        finish;
  logic        release_access;

  logic [15:0] burst_count;
  logic [15:0] done_count;
  logic [15:0] malformed_count;
  logic [15:0] empty_count;
  logic [15:0] capped_count;
  logic [15:0] read_data;
  logic [4:0]  counter_busy;

  logic        capture_clock;
  logic        response_clock;

  // handshake from the fabric, synchronized on the always-on branch so that a request wakes the block
  chq_sync u_request_sync (
    .clock    (sync_clock),
    .data_in  (request),
    .data_out (request_synchronized)
  );

  // ready level
  // ready waits for sixteen quiet cycles after the reset, longer than the fabric takes to see
  // ready and raise a request, so a request started before the fabric saw the dip always lands
  // in the quiet time and is failed instead of served after the reset
  assign ready_rise = ~ready & ~request_synchronized & (quiet_count == 4'd15);

  // ungated below the idle gate: five flops that count only until ready rises after a reset, and hold
  // still afterwards; ~ready keeps the idle gate open meanwhile
  always_ff @(posedge clock) begin
    if (reset) begin
      ready <= 1'b0;
      quiet_count <= 4'd0;
    end else if (~ready) begin
      ready <= ready_rise;
      quiet_count <= request_synchronized ? 4'd0 : quiet_count + 4'd1;
    end
  end

  // request capture
  assign capture = request_synchronized & open;

  // no reset here, so the gate stays shut during the reset and the captured words keep still
  chq_clock_gate u_capture_gate (
    .clock       (clock),
    .enable      (capture),
    .reset       (1'b0),
    .scan_enable (scan_enable),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    index <= request_index;
    write <= request_write;
    data <= request_data;
  end

  assign coef_write_address = index[5:0];
  assign coef_write_data = data;

  // access decode
  // the access takes effect only if the request is still up one cycle after the capture, so
  // words caught while a fabric reset drops the request are never used
  assign coefficient_access = index[6];
  assign armed_target = bank_armed[index[5]];
  assign perform = execute & request_synchronized;
  assign coef_write_start = perform & write & coefficient_access & ~armed_target;
  assign coef_write_done = coef_write_valid & coef_write_ready;
  assign arm_write = perform & write & ~coefficient_access & (index[2:0] == 3'd0);

  assign finish = (perform & ~coef_write_start) | (coef_write_done & ~stale & request_synchronized);
  assign release_access = (execute & ~request_synchronized)
                        | (coef_write_done & (stale | ~request_synchronized))
                        | (acknowledge & ~request_synchronized);

  // handshake sequence
  // ungated below the idle gate: these flops must see every edge of an access, and the capture and
  // response gates' enables come from them; between accesses the idle gate stops them
  always_ff @(posedge clock) begin
    if (reset) begin
      open <= 1'b0;
      execute <= 1'b0;
      acknowledge <= 1'b0;
      coef_write_valid <= 1'b0;
      stale <= 1'b0;
    end else begin
      open <= ready_rise | (open & ~capture) | release_access;
      execute <= capture;
      acknowledge <= request_synchronized & (acknowledge | finish);
      coef_write_valid <= coef_write_start | (coef_write_valid & ~coef_write_ready);
      stale <= coef_write_valid & ~coef_write_ready & (stale | ~request_synchronized);
    end
  end

  // arm flags
  // ungated below the idle gate: two flops, which the port's tready look-ahead reads in every cycle;
  // a gate of their own would cost more than it saves
  always_ff @(posedge clock) begin
    if (reset) begin
      bank_armed <= 2'b00;
    end else begin
      bank_armed <= (bank_armed | ({2{arm_write}} & data[1:0])) & ~bank_release;
    end
  end

  // event counters
  chq_control_counter #(.EVENTS(1)) u_burst_counter (
    .clock       (clock),
    .reset       (reset),
    .scan_enable (scan_enable),
    .event_pulse (event_burst_accepted),
    .count       (burst_count),
    .busy        (counter_busy[0])
  );

  chq_control_counter #(.EVENTS(1)) u_done_counter (
    .clock       (clock),
    .reset       (reset),
    .scan_enable (scan_enable),
    .event_pulse (event_burst_done),
    .count       (done_count),
    .busy        (counter_busy[1])
  );

  chq_control_counter #(.EVENTS(1)) u_malformed_counter (
    .clock       (clock),
    .reset       (reset),
    .scan_enable (scan_enable),
    .event_pulse (event_malformed),
    .count       (malformed_count),
    .busy        (counter_busy[2])
  );

  chq_control_counter #(.EVENTS(ENGINES)) u_empty_counter (
    .clock       (clock),
    .reset       (reset),
    .scan_enable (scan_enable),
    .event_pulse (event_window_empty),
    .count       (empty_count),
    .busy        (counter_busy[3])
  );

  chq_control_counter #(.EVENTS(ENGINES)) u_capped_counter (
    .clock       (clock),
    .reset       (reset),
    .scan_enable (scan_enable),
    .event_pulse (event_window_capped),
    .count       (capped_count),
    .busy        (counter_busy[4])
  );

  // work that the idle gate waits for besides the ready level: an access being executed or written into
  // the coefficient SRAM, and a counter still to add its events
  assign busy = {execute, coef_write_valid, counter_busy};

  // read select
  always_comb begin
    case ({coefficient_access, index[2:0]})
      4'h0:    read_data = {7'd0, next_bank, 6'd0, bank_armed};
      4'h1:    read_data = {12'd0, status};
      4'h2:    read_data = burst_count;
      4'h3:    read_data = done_count;
      4'h4:    read_data = malformed_count;
      4'h5:    read_data = empty_count;
      4'h6:    read_data = capped_count;
      default: read_data = 16'd0;
    endcase
  end

  // response toward the fabric
  // no reset here: the fabric may still take the response after a core reset that followed
  // the acknowledge
  chq_clock_gate u_response_gate (
    .clock       (clock),
    .enable      (execute),
    .reset       (1'b0),
    .scan_enable (scan_enable),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_data <= read_data;
    response_error <= write & coefficient_access & armed_target;
  end

endmodule
