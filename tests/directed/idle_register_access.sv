`timescale 1ns/1ps

module idle_register_access;

  `include "harness.svh"

  localparam int BURST_LIMIT  = 400;
  localparam int OUTPUT_LIMIT = 20000;
  localparam int REGISTERS    = 4;

  // idle fabric cycles between spaced transfers, from back to back to well past any idle count
  localparam int SPACINGS = 27;

  // the fabric reset pin falls up to this many fabric cycles after the cycle before the address
  // phase of the access in flight, and stays low for each of the pulse lengths
  localparam int RESET_STEPS = 10;
  localparam int PULSES      = 2;

  int          idle_cycles = 300;
  int          ordinal = 0;
  bit          word_written [BANK_WORDS];
  logic [11:0] known_address [REGISTERS];
  logic [31:0] known_value [REGISTERS];
  int          spacing [SPACINGS];
  int          pulse_cycles [PULSES] = '{1, 3};
  int          served_first = 0;
  int          refused_inflight = 0;

  task automatic wait_idle();
    wait_core_cycles(idle_cycles);
  endtask

  task automatic send_held_burst(input int burst);
    int beat;
    int cycles;
    bit taken;
    @(negedge clk_core);
    beat = 0;
    cycles = 0;
    while (beat < SAMPLE_BEATS) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = sample_beat(burst, beat);
      s_axis_tlast = beat == SAMPLE_BEATS - 1;
      taken = s_axis_tready === 1'b1;
      @(negedge clk_core);
      cycles++;
      if (taken) begin
        beat++;
      end
      if (cycles > BURST_LIMIT) begin
        finish_fail($sformatf("burst %0d: %0d beats taken in %0d cycles", burst, beat, BURST_LIMIT));
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    expect_burst(burst);
    ordinal++;
  endtask

  // core registers after the reset, and a fabric one between them
  function automatic void add_reset_values(int gap, string label);
    void'(add_read(ADDRESS_ARM, 32'h0, gap, label));
    void'(add_read(ADDRESS_STATUS, 32'h0, gap, label));
    void'(add_read(ADDRESS_BURSTS, 32'h0, gap, label));
    void'(add_read(ADDRESS_DONE, 32'h0, gap, label));
    void'(add_read(ADDRESS_FABSTAT, 32'h1, gap, label));
    void'(add_read(ADDRESS_BADBURST, 32'h0, gap, label));
    void'(add_read(ADDRESS_EMPTY, 32'h0, gap, label));
    void'(add_read(ADDRESS_CAPPED, 32'h0, gap, label));
    void'(add_read(coef_address(0, 0), 32'h0, gap, label));
    void'(add_read(coef_address(1, 31), 32'h0, gap, label));
  endfunction

  // the address phase of request 0 is sampled at start + 2 and the pin falls after edge start + step
  task automatic pulse_fabric_reset(input longint start, input int step, input int low_cycles, output longint fall,
                                    output longint rise);
    while (fabric_edges < start + step) begin
      @(negedge clk_fabric);
    end
    #0.3;
    rst_fabric_n = 1'b0;
    fall = fabric_edges;
    repeat (low_cycles) @(negedge clk_fabric);
    #0.3;
    rst_fabric_n = 1'b1;
    rise = fabric_edges;
  endtask

  task automatic reset_case(input int index, input bit write, input int step, input int low_cycles);
    string  label;
    longint start;
    longint fall;
    longint rise;
    longint seen;
    int     inflight_word;
    int     first_word;
    int     known;
    int     first;
    label = $sformatf("case %0d %s, pin low after %0d and for %0d cycles", index, direction(write), step,
                      low_cycles);
    inflight_word = (index / 2) % BANK_WORDS;
    first_word = (index / 2 + 20) % BANK_WORDS;
    known = (index / 2) % REGISTERS;
    wait_idle();

    // access in flight, then the first access after the reset, then a read behind it
    @(negedge clk_fabric);
    start = fabric_edges;
    clear_requests();
    if (write) begin
      void'(add_request(1'b1, coef_address(1, inflight_word), {4'd0, bank_word(3, inflight_word)}, 0, EXPECT_ANY,
                        1'b0, '0, {label, ", in flight"}));
      first = add_write(coef_address(1, first_word), {4'd0, bank_word(3, first_word)}, 0,
                        {label, ", first after the reset"});
    end else begin
      void'(add_request(1'b0, known_address[known], '0, 0, EXPECT_ANY, 1'b0, '0, {label, ", in flight"}));
      first = add_read(known_address[(known + 1) % REGISTERS], known_value[(known + 1) % REGISTERS], 0,
                       {label, ", first after the reset"});
    end
    request_not_before[first] = start + step + low_cycles + 3;
    void'(add_read(known_address[(known + 2) % REGISTERS], known_value[(known + 2) % REGISTERS], 0,
                   {label, ", behind"}));
    fork
      ahb_run();
      pulse_fabric_reset(start, step, low_cycles, fall, rise);
    join

    // the logic sees the reset from the third edge after the fall, and a core transfer still
    // waiting then ends with the two-cycle ERROR
    seen = fall + 3;
    transfers_checked++;
    if (response_end_edge[0] <= seen) begin
      if (response_error[0] !== 1'b0) begin
        report_error($sformatf("%s: ended at edge %0d before the reset, with ERROR", describe(0),
                               response_end_edge[0] - start));
      end else if (!write && response_data[0] !== known_value[known]) begin
        report_error($sformatf("%s gave %h, expected %h", describe(0), response_data[0], known_value[known]));
      end
      if (write) begin
        word_written[inflight_word] = 1'b1;
      end
    end else if (response_error[0] !== 1'b1 || response_end_edge[0] != seen + 2) begin
      report_error($sformatf("%s: waiting when the reset was seen at edge %0d, ended with %s at edge %0d, expected ERROR at %0d",
                             describe(0), seen - start, response_name(response_error[0]),
                             response_end_edge[0] - start, seen + 2 - start));
    end else begin
      refused_inflight++;
    end
    if (response_address_edge[first] == rise + 3) begin
      served_first++;
    end else if (response_address_edge[first] != response_end_edge[0]) begin
      report_error($sformatf("%s: address phase at edge %0d, the reset ended at %0d and the bus was free at %0d",
                             describe(first), response_address_edge[first] - start, rise + 2 - start,
                             response_end_edge[0] - start));
    end
    for (int i = 1; i < request_count; i++) begin
      transfers_checked++;
      if (response_error[i] !== 1'b0) begin
        report_error({describe(i), " answered ERROR, expected OKAY"});
      end else if (!request_write[i] && response_data[i] !== request_value[i]) begin
        report_error($sformatf("%s gave %h, expected %h", describe(i), response_data[i], request_value[i]));
      end
    end
    if (write && response_error[first] === 1'b0) begin
      word_written[first_word] = 1'b1;
    end
  endtask

  initial begin
    int rewritten;
    test_name = "idle_register_access";
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    for (int k = 0; k < SPACINGS; k++) begin
      spacing[k] = k < SPACINGS - 1 ? k : 150;
    end
    load_vectors("random");
    start_up();

    // reset values at idle, back to back and spaced
    wait_idle();
    clear_requests();
    void'(add_read(ADDRESS_ID, ID_VALUE, 0, "reset values"));
    add_reset_values(0, "reset values back to back");
    void'(add_read(ADDRESS_ERRADDR, 32'h0, 0, "reset values"));
    ahb_check();
    for (int k = 1; k < SPACINGS; k++) begin
      wait_idle();
      clear_requests();
      add_reset_values(spacing[k], $sformatf("reset values %0d cycles apart", spacing[k]));
      ahb_check();
    end

    // banks written at idle, bank 0 back to back and bank 1 spaced word by word
    wait_idle();
    program_bank(0, 0, 1'b0);
    wait_idle();
    clear_requests();
    for (int w = 0; w < BANK_WORDS; w++) begin
      void'(add_write(coef_address(1, w), {4'd0, bank_word(1, w)}, spacing[w % SPACINGS],
                      $sformatf("bank 1 word %0d", w)));
      void'(add_read(coef_address(1, w), 32'h0, spacing[(w + 7) % SPACINGS], $sformatf("bank 1 word %0d", w)));
    end
    ahb_check();

    // arming at idle, with the read and the refused write spaced past the idle count
    for (int bank = 0; bank < 2; bank++) begin
      wait_idle();
      clear_requests();
      void'(add_write(ADDRESS_ARM, 32'(1 << bank), 0, "arm"));
      void'(add_read(ADDRESS_ARM, bank == 0 ? 32'h001 : 32'h003, 150, "arm read back"));
      void'(add_write(coef_address(bank, 5), 32'h0, 150, "write to an armed bank", EXPECT_ERROR));
      void'(add_read(ADDRESS_ERRADDR, 32'h8000_0000 | 32'(coef_address(bank, 5)), 0, "error address"));
      void'(add_write(ADDRESS_ERRADDR, 32'h0, 0, "error address cleared"));
      void'(add_read(ADDRESS_ERRADDR, 32'h0, 0, "error address cleared"));
      ahb_check();
    end

    // written words checked through two bursts
    wait_idle();
    send_held_burst(0);
    wait_output(ordinal, OUTPUT_LIMIT);
    send_held_burst(1);
    wait_output(ordinal, OUTPUT_LIMIT);
    wait_idle();
    check_counters(2, 2, "after two bursts");
    clear_requests();
    void'(add_read(ADDRESS_ARM, 32'h0, 0, "after two bursts"));
    ahb_check();

    // core registers whose value is known and not zero, for the reset cases
    known_address = '{ADDRESS_BURSTS, ADDRESS_EMPTY, ADDRESS_CAPPED, ADDRESS_DONE};
    known_value = '{32'd2, 32'(expected_empty), 32'(expected_capped), 32'd2};
    if (expected_empty == 0 || expected_capped == 0) begin
      finish_fail("bursts 0 and 1 should give some empty and some capped windows");
    end

    // fabric reset alone while a core register access waits at idle
    for (int k = 0; k < BANK_WORDS; k++) begin
      word_written[k] = 1'b0;
    end
    for (int pulse = 0; pulse < PULSES; pulse++) begin
      for (int step = 0; step < RESET_STEPS; step++) begin
        for (int write = 0; write < 2; write++) begin
          reset_case(2 * (RESET_STEPS * pulse + step) + write, write[0], step, pulse_cycles[pulse]);
        end
      end
    end
    $display("%0d of %0d accesses in flight were still waiting when the reset was seen and ended with ERROR",
             refused_inflight, 2 * RESET_STEPS * PULSES);
    $display("%0d of %0d first accesses after the reset had their address phase at the third edge after the pin rose",
             served_first, 2 * RESET_STEPS * PULSES);

    // bank 1 completed where no write is known to have landed, and both bursts checked
    wait_idle();
    program_bank(0, 2, 1'b1);
    clear_requests();
    rewritten = 0;
    for (int w = 0; w < BANK_WORDS; w++) begin
      if (!word_written[w]) begin
        void'(add_write(coef_address(1, w), {4'd0, bank_word(3, w)}, 0, $sformatf("bank 1 word %0d", w)));
        rewritten++;
      end
    end
    void'(add_write(ADDRESS_ARM, 32'h2, 0, "arm bank 1"));
    ahb_check();
    $display("bank 1 for burst 3: %0d of %0d words written only around fabric resets", BANK_WORDS - rewritten,
             BANK_WORDS);
    wait_idle();
    send_held_burst(2);
    wait_output(ordinal, OUTPUT_LIMIT);
    wait_idle();
    send_held_burst(3);
    wait_output(ordinal, OUTPUT_LIMIT);
    wait_idle();
    check_counters(4, 4, "end");
    $display("%0d AHB responses checked", transfers_checked);
    finish_verdict();
  end

endmodule
