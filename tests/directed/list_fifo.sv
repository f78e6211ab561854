`timescale 1ns/1ps

module list_fifo;

  `include "harness.svh"

  localparam int ENTRIES      = 4;
  localparam int HOLD_CYCLES  = 12000;
  localparam int OUTPUT_LIMIT = 60000;

  // sub-channel fifo of the list unit against counts of its own events
  // an entry is pushed once a burst, its windows launch from it until the burst's last window, and it is
  // freed when the burst's last LLR beat has left; the counts are checked at every trunk edge
  bit push_seen;
  bit last_launch_seen;
  bit done_seen;
  bit reset_seen;
  bit checking = 1'b0;
  int held = 0;
  int unlaunched = 0;
  int pushes = 0;
  int last_launches = 0;
  int dones = 0;
  int most_held = 0;
  int most_unlaunched = 0;

  always @(negedge clk_core) begin
    push_seen = dut.u_list_unit.push === 1'b1;
    last_launch_seen = dut.u_list_unit.launch_last === 1'b1;
    done_seen = dut.u_list_unit.burst_done === 1'b1;
    reset_seen = dut.core_reset === 1'b1;
  end

  // the trunk is read a little after each clk_core edge, as in idle_count
  always @(posedge clk_core) begin
    #0.1;
    if (dut.core_clock === 1'b1) begin
      if (reset_seen) begin
        held = 0;
        unlaunched = 0;
        checking = 1'b1;
      end else if (checking) begin
        held += int'(push_seen) - int'(done_seen);
        unlaunched += int'(push_seen) - int'(last_launch_seen);
        pushes += int'(push_seen);
        last_launches += int'(last_launch_seen);
        dones += int'(done_seen);
      end
      if (checking) begin
        if (held < 0 || held > ENTRIES || unlaunched < 0 || unlaunched > held) begin
          report_error($sformatf("events give %0d entries held and %0d not launched, outside 0 to %0d", held,
                                 unlaunched, ENTRIES));
        end
        if (dut.u_list_unit.fifo_count !== 3'(held)) begin
          report_error($sformatf("fifo count %0d, %0d entries held", dut.u_list_unit.fifo_count, held));
        end
        if (dut.u_list_unit.unpeeked_count !== 3'(unlaunched)) begin
          report_error($sformatf("unlaunched count %0d, %0d entries whose last window has not launched",
                                 dut.u_list_unit.unpeeked_count, unlaunched));
        end
        most_held = held > most_held ? held : most_held;
        most_unlaunched = unlaunched > most_unlaunched ? unlaunched : most_unlaunched;
      end
    end
  end

  // sample beats with tvalid held, burst after burst
  task automatic send_bursts(input int count);
    for (int burst = 0; burst < count; burst++) begin
      int beat;
      int cycles;
      beat = 0;
      cycles = 0;
      while (beat < SAMPLE_BEATS) begin
        bit taken;
        s_axis_tvalid = 1'b1;
        s_axis_tdata = sample_beat(burst, beat);
        s_axis_tlast = beat == SAMPLE_BEATS - 1;
        taken = s_axis_tready === 1'b1;
        @(negedge clk_core);
        cycles++;
        if (taken) begin
          beat++;
        end
        if (cycles > OUTPUT_LIMIT) begin
          finish_fail($sformatf("burst %0d: %0d beats taken in %0d cycles", burst, beat, OUTPUT_LIMIT));
        end
      end
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
      expect_burst(burst);
      $display("burst %0d sent at clk_core edge %0d", burst, core_edges);
    end
  endtask

  // each bank is written again for the burst after next as soon as its burst has released it
  task automatic program_banks(input int count);
    for (int burst = 0; burst < count; burst++) begin
      int bank;
      int polls;
      bank = burst % 2;
      polls = 0;
      forever begin
        clear_requests();
        void'(add_request(1'b0, ADDRESS_ARM, '0, 0, EXPECT_OKAY, 1'b0, '0, "arm poll"));
        ahb_run();
        if (response_data[0][bank] === 1'b0) begin
          break;
        end
        polls++;
        if (polls > 2000) begin
          finish_fail($sformatf("bank %0d still armed for burst %0d", bank, burst));
        end
        repeat (8) @(negedge clk_fabric);
      end
      program_bank(bank, burst, 1'b1);
    end
  endtask

  // the output is held off until several bursts wait in the list unit, then taken at random
  task automatic drain_output(input int count);
    m_axis_tready = 1'b0;
    wait_core_cycles(HOLD_CYCLES);
    while (bursts_out < count) begin
      @(negedge clk_core);
      m_axis_tready = $urandom_range(0, 3) != 0;
    end
    m_axis_tready = 1'b1;
  endtask

  initial begin
    test_name = "list_fifo";
    void'($urandom(5));
    load_vectors("alternate");
    start_up();
    wait_core_cycles(100);

    fork
      program_banks(burst_count);
      send_bursts(burst_count);
      drain_output(burst_count);
    join
    wait_output(burst_count, OUTPUT_LIMIT);
    wait_core_cycles(100);
    check_counters(burst_count, burst_count, "end");

    $display("%0d pushes, %0d last launches, %0d bursts freed; at most %0d entries held and %0d not launched",
             pushes, last_launches, dones, most_held, most_unlaunched);
    if (pushes != burst_count || last_launches != burst_count || dones != burst_count) begin
      report_error($sformatf("%0d bursts sent, but %0d pushes, %0d last launches and %0d bursts freed", burst_count,
                             pushes, last_launches, dones));
    end
    if (most_held < 3 || most_unlaunched < 2) begin
      report_error($sformatf("the fifo held at most %0d entries and %0d not launched, at least 3 and 2 expected",
                             most_held, most_unlaunched));
    end
    finish_verdict();
  end

endmodule
