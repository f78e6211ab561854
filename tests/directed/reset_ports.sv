`timescale 1ns/1ps

module reset_ports;

  `include "harness.svh"

  localparam int RESET_CYCLES = 12;
  localparam int HOLD_CYCLES  = 1500;
  localparam int QUIET_CYCLES = 300;
  localparam int BURST_LIMIT  = 20000;
  localparam int OUTPUT_LIMIT = 20000;
  localparam int READY_LIMIT  = 100;

  // the sample sender's tvalid, and the LLR stream's tready, go up just after edges 0 to N-1 after rst_core_n falls
  localparam int SAMPLE_RAISES = 7;
  localparam int LLR_RAISES    = 5;

  localparam int RAISE_AT_RESET = -1;

  // edges of clk_core sampled at the edge itself
  // the bench moves its pins on falling edges, so every value read here is the one that the design samples
  string  reset_label = "start-up";
  longint edge_number = 0;
  real    edge_time = 0.0;
  real    core_period_ns = 0.0;
  longint fall_edge = -1;
  longint act_edge = -1;
  longint rise_edge = -1;
  longint last_reset_edge = -1;
  real    last_reset_time = 0.0;
  bit     sample_taken = 1'b0;
  longint sample_edge = -1;
  int     llr_beats = 0;
  int     llr_beats_at_act = 0;
  bit     llr_quiet = 1'b0;
  bit     rearming = 1'b0;

  // strings of unequal length are kept out of the conditional operator, as in the harness
  function automatic string when_set(bit value, string text);
    if (value) begin
      return text;
    end
    return "";
  endfunction

  function automatic string edge_name(longint number);
    if (fall_edge < 0) begin
      return $sformatf("clk_core edge %0d", number);
    end
    return $sformatf("clk_core edge %0d after rst_core_n fell", number - fall_edge);
  endfunction

  always @(posedge clk_core) begin
    bit in_reset;
    bit llr_taken;
    edge_number++;
    core_period_ns = $realtime - edge_time;
    edge_time = $realtime;
    in_reset = dut.core_reset === 1'b1;
    sample_taken = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    llr_taken = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;

    // no handshake at an edge at which the logic behind the port acts on its reset
    if (in_reset) begin
      if (s_axis_tready !== 1'b0) begin
        report_error($sformatf("%s: s_axis_tready %b at %s, at which the core acts on its reset%s", reset_label,
                               s_axis_tready, edge_name(edge_number), when_set(s_axis_tvalid, ", beat taken")));
      end
      if (m_axis_tvalid !== 1'b0) begin
        report_error($sformatf("%s: m_axis_tvalid %b at %s, at which the core acts on its reset%s", reset_label,
                               m_axis_tvalid, edge_name(edge_number), when_set(m_axis_tready, ", beat left")));
      end
      if (fall_edge >= 0 && act_edge < 0) begin
        act_edge = edge_number;
        llr_beats_at_act = llr_beats;
        llr_quiet = 1'b1;
      end
      if (rise_edge >= 0) begin
        last_reset_edge = edge_number;
        last_reset_time = $realtime;
      end
    end

    // after the reset the LLR stream stays quiet until a new burst is sent
    if (!in_reset && llr_quiet && m_axis_tvalid !== 1'b0) begin
      report_error($sformatf("%s: m_axis_tvalid %b at %s, after the reset and before a new burst", reset_label,
                             m_axis_tvalid, edge_name(edge_number)));
    end
    if (sample_taken) begin
      sample_edge = edge_number;
      if (!in_reset) begin
        llr_quiet = 1'b0;
      end
      if (act_edge >= 0 && edge_number > act_edge && !rearming) begin
        report_error($sformatf("%s: sample beat taken at %s, after the reset and before bank 0 was armed again",
                               reset_label, edge_name(edge_number)));
      end
    end
    if (llr_taken) begin
      llr_beats++;
    end
  end

  // address phase of the access placed after a reset
  bit  watch_address = 1'b0;
  real address_time = -1.0;

  always @(posedge clk_fabric) begin
    if (watch_address && ahb_hsel && ahb_htrans[1] && ahb_hready) begin
      address_time = $realtime;
      watch_address = 1'b0;
    end
  end

  // llr beats that the harness counted, including those of bursts dropped by a reset
  int dropped_beats = 0;

  function automatic int harness_beats();
    return bursts_out * LLR_BEATS + output_beat + dropped_beats;
  endfunction

  function automatic void forget_core_state();
    dropped_beats += output_beat;
    output_beat = 0;
    expected_bursts.delete();
    expected_empty = 0;
    expected_capped = 0;
  endfunction

  function automatic void check_beat_count(string label);
    if (llr_beats != harness_beats()) begin
      report_error($sformatf("%s: %0d LLR beats left at the clock edges, the LLR checker counted %0d", label,
                             llr_beats, harness_beats()));
    end
  endfunction

  // core reset pin

  int reset_span = -1;

  function automatic void drop_core_reset(string label);
    reset_label = label;
    rst_core_n = 1'b0;
    fall_edge = edge_number;
    act_edge = -1;
    rise_edge = -1;
    last_reset_edge = -1;
    rearming = 1'b0;
  endfunction

  task automatic await_core_ready(input string label);
    int tries;
    tries = 0;
    forever begin
      clear_requests();
      void'(add_request(1'b0, ADDRESS_FABSTAT, '0, 0, EXPECT_OKAY, 1'b0, '0, label));
      ahb_check();
      if (response_data[0] === 32'h1) begin
        break;
      end
      tries++;
      if (tries == READY_LIMIT) begin
        finish_fail($sformatf("%s: FABSTAT still %h after the core reset", label, response_data[0]));
      end
      repeat (8) @(negedge clk_fabric);
    end
  endtask

  // a core read whose address phase is sampled at the first clk_fabric edge after the core reset ends
  // the end is planned from the reset span of the reset before, and checked against the edge seen
  task automatic first_access(input real end_time, input string label);
    int read;
    int status;
    bit error;
    forever begin
      @(posedge clk_fabric);
      if ($realtime + 2.0 * fabric_half_ns > end_time) begin
        break;
      end
    end
    clear_requests();
    read = add_request(1'b0, ADDRESS_BURSTS, '0, 0, EXPECT_ANY, 1'b0, '0, {label, ", first cycle"});
    status = add_request(1'b0, ADDRESS_FABSTAT, '0, 0, EXPECT_OKAY, 1'b0, '0, {label, ", first cycle"});
    address_time = -1.0;
    watch_address = 1'b1;
    ahb_check();
    watch_address = 1'b0;

    if (address_time <= last_reset_time || address_time > last_reset_time + 2.0 * fabric_half_ns) begin
      report_error($sformatf("%s: BURSTS read sampled at %0.3f ns, the core reset ended after the edge at %0.3f ns",
                             label, address_time, last_reset_time));
    end
    error = response_error[read];
    if (error === 1'b0 && response_data[read] !== 32'h0) begin
      report_error($sformatf("%s: BURSTS read %h in the first cycle after the reset", label,
                             response_data[read]));
    end
    if (error === 1'b0 && response_data[status] !== 32'h1) begin
      report_error($sformatf("%s: BURSTS read answered OKAY before FABSTAT showed the core ready", label));
    end
    if (error === 1'b1) begin
      clear_requests();
      void'(add_read(ADDRESS_ERRADDR, 32'h8000_0000 | 32'(ADDRESS_BURSTS), 0, label));
      ahb_check();
    end
    $display("%s: BURSTS read %0.3f ns after the core reset ended answered %s", label,
             address_time - last_reset_time, response_name(error));
  endtask

  // rst_core_n low for RESET_CYCLES from the falling edge of drop_core_reset, then the core made ready
  task automatic hold_core_reset(input bit access, input string label);
    real end_time;
    int waited;
    wait_core_cycles(RESET_CYCLES - 1);
    end_time = $realtime + core_period_ns / 2.0 + real'(reset_span) * core_period_ns;
    fork
      begin
        @(negedge clk_core);
        rst_core_n = 1'b1;
        rise_edge = edge_number;
        waited = 0;
        while (dut.core_reset !== 1'b0) begin
          @(negedge clk_core);
          waited++;
          if (waited > 20) begin
            finish_fail($sformatf("%s: dut.core_reset still high 20 cycles after rst_core_n rose", label));
          end
        end
        reset_span = int'(last_reset_edge - rise_edge);
        forget_core_state();
      end
      begin
        if (access) begin
          first_access(end_time, label);
        end
      end
    join
    await_core_ready(label);
  endtask

  task automatic reset_at_idle(input string label);
    @(negedge clk_core);
    drop_core_reset(label);
    hold_core_reset(1'b0, label);
    fall_edge = -1;
    rearming = 1'b1;
    clear_requests();
    void'(add_write(ADDRESS_ERRADDR, 32'h0, 0, label));
    ahb_check();
  endtask

  task automatic check_registers(input int accepted, input int done, input int bad, input logic [31:0] arm,
                                 input string label);
    clear_requests();
    void'(add_read(ADDRESS_BURSTS, 32'(accepted), 0, label));
    void'(add_read(ADDRESS_DONE, 32'(done), 0, label));
    void'(add_read(ADDRESS_BADBURST, 32'(bad), 0, label));
    void'(add_read(ADDRESS_EMPTY, 32'(expected_empty % 65536), 0, label));
    void'(add_read(ADDRESS_CAPPED, 32'(expected_capped % 65536), 0, label));
    void'(add_read(ADDRESS_STATUS, 32'h0, 0, label));
    void'(add_read(ADDRESS_ARM, arm, 0, label));
    ahb_check();
  endtask

  // sample beats with tvalid held from the first beat
  task automatic send_burst(input int burst, input string label);
    int beat;
    int cycles;
    beat = 0;
    cycles = 0;
    while (beat < SAMPLE_BEATS) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = sample_beat(burst, beat);
      s_axis_tlast = beat == SAMPLE_BEATS - 1;
      @(negedge clk_core);
      cycles++;
      if (sample_taken) begin
        beat++;
      end
      if (cycles > BURST_LIMIT) begin
        finish_fail($sformatf("%s: %0d beats taken in %0d cycles", label, beat, BURST_LIMIT));
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // sender that keeps running through the core reset
  // beat 0 goes up just after the given edge after the fall, or on the falling edge at which
  // dut.core_reset is first seen high; tvalid then stays up until each beat is taken
  longint first_edge = -1;

  task automatic send_across_reset(input int burst, input int raise_after, input string label);
    int beat;
    int cycles;
    bit raised;
    beat = 0;
    cycles = 0;
    raised = 1'b0;
    first_edge = -1;
    while (beat < SAMPLE_BEATS) begin
      if (!raised) begin
        if (raise_after == RAISE_AT_RESET) begin
          raised = dut.core_reset === 1'b1;
        end else begin
          raised = edge_number - fall_edge >= longint'(raise_after);
        end
        if (raised) begin
          $display("%s: beat 0 raised after %s", label, edge_name(edge_number));
        end
      end
      if (raised) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = sample_beat(burst, beat);
        s_axis_tlast = beat == SAMPLE_BEATS - 1;
      end
      @(negedge clk_core);
      cycles++;
      if (raised && sample_taken) begin
        if (beat == 0) begin
          first_edge = sample_edge;
        end
        beat++;
      end
      if (cycles > BURST_LIMIT) begin
        finish_fail($sformatf("%s: %0d beats taken in %0d cycles", label, beat, BURST_LIMIT));
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // a burst expected whole whose LLR output never comes is reported once with the counters that tell its fate
  task automatic await_whole(input int out, input string label, output bit received);
    int cycles;
    cycles = 0;
    while (bursts_out <= out && cycles < OUTPUT_LIMIT) begin
      @(negedge clk_core);
      cycles++;
    end
    received = bursts_out > out;
    if (!received) begin
      clear_requests();
      void'(add_request(1'b0, ADDRESS_BURSTS, '0, 0, EXPECT_OKAY, 1'b0, '0, label));
      void'(add_request(1'b0, ADDRESS_DONE, '0, 0, EXPECT_OKAY, 1'b0, '0, label));
      void'(add_request(1'b0, ADDRESS_BADBURST, '0, 0, EXPECT_OKAY, 1'b0, '0, label));
      ahb_check();
      report_error($sformatf("%s: no LLR burst out after %0d core cycles (BURSTS %0d, DONE %0d, BADBURST %0d)",
                             label, OUTPUT_LIMIT, response_data[0], response_data[1], response_data[2]));
      forget_core_state();
    end
  endtask

  // a burst received whole after the case, in the bank that the next burst takes
  task automatic recovery_burst(input int bank, input int burst, input bit load, input int accepted,
                                input int bad, input string label);
    int out;
    bit received;
    out = bursts_out;
    if (load) begin
      program_bank(bank, burst, 1'b1);
    end
    send_burst(burst, label);
    expect_burst(burst);
    await_whole(out, label, received);
    if (received) begin
      wait_core_cycles(QUIET_CYCLES);
      check_registers(accepted, accepted, bad, 32'((1 - bank) << 8), label);
    end
  endtask

  int sample_cases_dropped = 0;
  int sample_cases_whole = 0;
  int llr_cases_with_beats = 0;

  // sample stream: bank 0 armed and s_axis_tready high when rst_core_n falls, beat 0 raised during the reset
  task automatic sample_case(input int raise_after, input int burst, input int next_burst);
    string  label;
    int     out;
    bit     dropped;
    bit     received;
    if (raise_after == RAISE_AT_RESET) begin
      label = "sample stream, tvalid raised as core_reset rises";
    end else begin
      label = $sformatf("sample stream, tvalid raised after edge %0d", raise_after);
    end
    reset_at_idle({label, ", reset at idle"});
    program_bank(0, burst, 1'b1);
    wait_core_cycles(50);
    if (s_axis_tready !== 1'b1) begin
      report_error($sformatf("%s: s_axis_tready %b with bank 0 armed before the reset", label, s_axis_tready));
    end
    out = bursts_out;

    drop_core_reset(label);
    fork
      begin
        send_across_reset(burst, raise_after, label);
      end
      begin
        hold_core_reset(1'b1, label);
        program_bank(0, burst, 1'b0);
        rearming = 1'b1;
        clear_requests();
        void'(add_write(ADDRESS_ARM, 32'h1, 0, {label, ", arm bank 0 again"}));
        ahb_check();
      end
    join
    if (act_edge < 0 || first_edge < 0) begin
      finish_fail($sformatf("%s: the logic never acted on the reset or beat 0 was never taken", label));
    end

    // a beat 0 taken before the logic acted belongs to the burst in flight, which the reset drops
    dropped = first_edge < act_edge;
    if (dropped) begin
      sample_cases_dropped++;
    end else begin
      sample_cases_whole++;
    end
    $display("%s: beat 0 taken at %s, the logic acted at edge %0d%s", label, edge_name(first_edge),
             act_edge - fall_edge, when_set(dropped, ", burst in flight"));
    if (dropped && raise_after == RAISE_AT_RESET) begin
      report_error($sformatf("%s: beat 0 raised after core_reset rose was taken at %s, before the logic acted",
                             label, edge_name(first_edge)));
    end
    fall_edge = -1;

    if (dropped) begin
      wait_core_cycles(QUIET_CYCLES);
      if (bursts_out != out) begin
        report_error($sformatf("%s: LLR output from a dropped burst", label));
      end
      check_registers(0, 0, 1, 32'h001, {label, ", rest of the dropped burst"});
      recovery_burst(0, burst, 1'b0, 1, 1, {label, ", burst after"});
    end else begin
      expect_burst(burst);
      await_whole(out, {label, ", burst expected whole"}, received);
      if (received) begin
        wait_core_cycles(QUIET_CYCLES);
        check_registers(1, 1, 0, 32'h100, {label, ", burst received whole"});
        recovery_burst(1, next_burst, 1'b1, 2, 0, {label, ", burst after"});
      end
    end
    check_beat_count(label);
  endtask

  // llr stream: output held off until m_axis_tvalid is held high, m_axis_tready raised during the reset
  task automatic llr_case(input int raise_after, input int burst, input int next_burst);
    string label;
    int    waited;
    int    beats_before;
    int    out;
    label = $sformatf("LLR stream, tready raised after edge %0d", raise_after);
    reset_at_idle({label, ", reset at idle"});
    program_bank(0, burst, 1'b1);
    m_axis_tready = 1'b0;
    send_burst(burst, label);
    expect_burst(burst);
    waited = 0;
    while (m_axis_tvalid !== 1'b1) begin
      @(negedge clk_core);
      waited++;
      if (waited > OUTPUT_LIMIT) begin
        finish_fail($sformatf("%s: no LLR beat offered", label));
      end
    end
    wait_core_cycles(HOLD_CYCLES);
    if (m_axis_tvalid !== 1'b1) begin
      report_error($sformatf("%s: m_axis_tvalid fell with m_axis_tready low", label));
    end
    beats_before = llr_beats;

    drop_core_reset(label);
    fork
      begin
        while (edge_number - fall_edge < longint'(raise_after)) begin
          @(negedge clk_core);
        end
        m_axis_tready = 1'b1;
      end
      begin
        hold_core_reset(1'b1, label);
      end
    join
    rearming = 1'b1;
    $display("%s: %0d LLR beats left before the logic acted at edge %0d", label, llr_beats_at_act - beats_before,
             act_edge - fall_edge);
    if (llr_beats_at_act > beats_before) begin
      llr_cases_with_beats++;
    end
    fall_edge = -1;

    check_registers(0, 0, 0, 32'h000, {label, ", after the reset"});
    wait_core_cycles(QUIET_CYCLES);
    recovery_burst(0, next_burst, 1'b1, 1, 0, {label, ", burst after"});
    check_beat_count(label);
  endtask

  initial begin
    test_name = "reset_ports";
    load_vectors("random");
    start_up();
    wait_core_cycles(100);

    for (int raise = RAISE_AT_RESET; raise < SAMPLE_RAISES; raise++) begin
      sample_case(raise, (raise + 1) % burst_count, (raise + 2) % burst_count);
    end
    for (int raise = 0; raise < LLR_RAISES; raise++) begin
      llr_case(raise, raise % burst_count, (raise + 3) % burst_count);
    end

    // the sweeps must reach both sides of the edge at which the logic acts
    if (sample_cases_dropped == 0 || sample_cases_whole == 0) begin
      report_error($sformatf("sample stream: %0d bursts dropped in flight and %0d received whole, both expected",
                             sample_cases_dropped, sample_cases_whole));
    end
    if (llr_cases_with_beats == 0 || llr_cases_with_beats == LLR_RAISES) begin
      report_error($sformatf("LLR stream: beats left before the logic acted in %0d of %0d cases, some expected",
                             llr_cases_with_beats, LLR_RAISES));
    end
    $display("%0d sample stream bursts dropped in flight, %0d expected whole, %0d LLR cases with beats before the reset",
             sample_cases_dropped, sample_cases_whole, llr_cases_with_beats);
    $display("%0d LLR bursts checked bit for bit, %0d AHB responses", bursts_out, transfers_checked);
    finish_verdict();
  end

endmodule
