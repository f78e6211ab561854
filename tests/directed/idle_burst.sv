`timescale 1ns/1ps

module idle_burst;

  `include "harness.svh"

  localparam int HELD = 0;
  localparam int GAPS = 1;

  // s_axis_tready may not fall before this many beats of a burst that found it high
  localparam int WATCHED_BEATS = 8;

  localparam int BURST_LIMIT  = 4000;
  localparam int OUTPUT_LIMIT = 20000;

  // the burst start is swept in core cycles across the end of each wake source
  localparam int SWEEP = 40;

  int          idle_cycles = 300;
  int unsigned gap_random = 32'h6d2b_79f5;
  int          ordinal = 0;

  function automatic int random_below(int limit);
    gap_random = gap_random ^ (gap_random << 13);
    gap_random = gap_random ^ (gap_random >> 17);
    gap_random = gap_random ^ (gap_random << 5);
    return int'(gap_random % limit);
  endfunction

  // a short gap after the first beat catches a writer that wakes late, and the gap at beat 60
  // outlasts any idle count inside a burst
  function automatic int gap_before(int mode, int beat);
    if (mode == HELD || beat == 0) begin
      return 0;
    end
    case (beat)
      1:       return 2;
      60:      return 350;
      120:     return 25;
      default: return random_below(10) < 3 ? 1 + random_below(4) : 0;
    endcase
  endfunction

  task automatic send_burst(input int burst, input int mode, input bit expect_ready, input string label);
    int beat;
    int gap;
    int cycles;
    int low_cycles;
    bit seen_ready;
    bit fell;
    bit taken;
    @(negedge clk_core);
    beat = 0;
    gap = gap_before(mode, 0);
    cycles = 0;
    low_cycles = 0;
    seen_ready = 1'b0;
    fell = 1'b0;
    if (expect_ready && s_axis_tready !== 1'b1) begin
      report_error($sformatf("%s: s_axis_tready is %b with the bank armed and an input SRAM free", label,
                             s_axis_tready));
    end
    while (beat < SAMPLE_BEATS) begin
      if (gap > 0) begin
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
        gap--;
      end else begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = sample_beat(burst, beat);
        s_axis_tlast = beat == SAMPLE_BEATS - 1;
      end

      // ready watch
      if (s_axis_tready === 1'b1) begin
        seen_ready = 1'b1;
      end else if (s_axis_tready !== 1'b0) begin
        report_error($sformatf("%s: s_axis_tready unknown at beat %0d", label, beat));
      end else if (seen_ready) begin
        low_cycles++;
        if (beat < WATCHED_BEATS && !fell) begin
          fell = 1'b1;
          report_error($sformatf("%s: s_axis_tready fell in cycle %0d after %0d beats, within the first %0d",
                                 label, cycles, beat, WATCHED_BEATS));
        end else if (beat > 0 && !fell) begin
          fell = 1'b1;
          report_error($sformatf("%s: s_axis_tready fell in cycle %0d after %0d beats, inside the burst", label,
                                 cycles, beat));
        end
      end

      taken = s_axis_tvalid && s_axis_tready === 1'b1;
      @(negedge clk_core);
      cycles++;
      if (taken) begin
        beat++;
        gap = gap_before(mode, beat);
      end
      if (cycles > BURST_LIMIT) begin
        finish_fail($sformatf("%s: %0d beats taken in %0d cycles", label, beat, BURST_LIMIT));
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    expect_burst(burst);
    ordinal++;
    $display("%s: %0d beats in %0d cycles, s_axis_tready low in %0d of them", label, SAMPLE_BEATS, cycles,
             low_cycles);
  endtask

  // no traffic, and s_axis_tready stays high once it is high, while the idle gate closes
  task automatic watch_ready(input int cycles, input string label);
    bit seen_ready;
    bit fell;
    seen_ready = 1'b0;
    fell = 1'b0;
    repeat (cycles) begin
      @(negedge clk_core);
      if (s_axis_tready === 1'b1) begin
        seen_ready = 1'b1;
      end else if (seen_ready && !fell) begin
        fell = 1'b1;
        report_error($sformatf("%s: s_axis_tready fell with no traffic", label));
      end
    end
  endtask

  task automatic arm_while_waiting(input int bank);
    wait_core_cycles(idle_cycles);
    if (s_axis_tready !== 1'b0) begin
      report_error($sformatf("s_axis_tready is %b before bank %0d is armed", s_axis_tready, bank));
    end
    clear_requests();
    void'(add_write(ADDRESS_ARM, 32'(1 << bank), 0, "arm under a waiting burst"));
    ahb_check();
  endtask

  initial begin
    int burst;
    int bank;
    test_name = "idle_burst";
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    load_vectors("random");
    start_up();

    // held and gapped bursts from idle
    program_bank(0, 0, 1'b1);
    program_bank(1, 1, 1'b1);
    watch_ready(idle_cycles, "before burst 0");
    send_burst(0, HELD, 1'b1, "burst 0 from idle, tvalid held");
    wait_output(1, OUTPUT_LIMIT);
    watch_ready(idle_cycles, "before burst 1");
    send_burst(1, GAPS, 1'b1, "burst 1 from idle, with gaps");
    wait_output(2, OUTPUT_LIMIT);

    // first beat presented at idle before its bank is armed
    program_bank(0, 2, 1'b0);
    wait_core_cycles(idle_cycles);
    fork
      send_burst(2, HELD, 1'b0, "burst 2 waiting at idle for its bank");
      arm_while_waiting(0);
    join
    wait_output(3, OUTPUT_LIMIT);

    // start swept across the end of the arming write
    for (int k = 0; k <= SWEEP; k++) begin
      burst = ordinal % burst_count;
      bank = ordinal % 2;
      wait_core_cycles(idle_cycles);
      program_bank(bank, burst, 1'b1);
      watch_ready(k, "after an arming write");
      send_burst(burst, HELD, 1'b0, $sformatf("burst %0d, %0d cycles after its arming write", burst, k));
      wait_output(ordinal, OUTPUT_LIMIT);
    end

    // start swept across the end of the LLR output before
    for (int k = 0; k <= SWEEP; k++) begin
      burst = ordinal % burst_count;
      bank = ordinal % 2;
      program_bank(bank, burst, 1'b1);
      wait_output(ordinal, OUTPUT_LIMIT);
      watch_ready(k, "after the last LLR beat");
      send_burst(burst, HELD, 1'b1, $sformatf("burst %0d, %0d cycles after the last LLR beat", burst, k));
    end
    wait_output(ordinal, OUTPUT_LIMIT);

    wait_core_cycles(idle_cycles);
    check_counters(ordinal, ordinal, "end");
    clear_requests();
    void'(add_read(ADDRESS_ARM, 32'(ordinal % 2) << 8, 0, "end"));
    ahb_check();
    $display("%0d bursts checked bit for bit, %0d AHB responses", ordinal, transfers_checked);
    finish_verdict();
  end

endmodule
