`timescale 1ns/1ps

module idle_count;

  `include "harness.svh"

  localparam int IDLE_CYCLES  = 16;
  localparam int OUTPUT_LIMIT = 20000;

  // trunk edges against the work that the wake logic sees
  // the trunk must pass every clk_core edge up to the 16th after the last cycle with work, and none
  // after it until work returns; a core reset opens the gate as well
  longint trunk_edges = 0;
  longint trunk_edges_seen = 0;
  bit     watching = 1'b0;
  bit     work_before = 1'b0;
  bit     reset_before = 1'b0;
  int     since_work = 0;
  int     stops = 0;
  int     short_quiet = 0;

  // the gated clock is read a little after each clk_core edge, since a process on its own edge
  // changes how the simulator orders the gated domain
  always @(posedge clk_core) begin
    #0.1;
    if (dut.core_clock === 1'b1) begin
      trunk_edges++;
    end
  end

  always @(negedge clk_core) begin
    bit passed;
    bit expected;
    passed = trunk_edges != trunk_edges_seen;
    trunk_edges_seen = trunk_edges;
    if (watching) begin
      expected = reset_before || since_work <= IDLE_CYCLES;
      if (passed && !expected) begin
        report_error($sformatf("trunk edge passed at clk_core edge %0d, %0d edges after the last cycle with work",
                               core_edges, since_work));
      end else if (!passed && expected) begin
        report_error($sformatf("trunk edge held at clk_core edge %0d, %0d edges after the last cycle with work",
                               core_edges, since_work));
      end
      if (!passed && since_work == IDLE_CYCLES + 1) begin
        stops++;
      end
      if (work_before) begin
        if (since_work > IDLE_CYCLES / 2 && since_work <= IDLE_CYCLES) begin
          short_quiet++;
        end
        since_work = 1;
      end else begin
        since_work++;
      end
    end
    reset_before = dut.core_reset === 1'b1;
    work_before = dut.u_idle.work === 1'b1 || reset_before;
    if (reset_before) begin
      watching = 1'b1;
    end
  end

  // sample beats with tvalid held from the first beat
  task automatic send_burst(input int burst);
    int beat;
    int cycles;
    @(negedge clk_core);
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
      if (cycles > 4000) begin
        finish_fail($sformatf("burst %0d: %0d beats taken in 4000 cycles", burst, beat));
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    expect_burst(burst);
  endtask

  initial begin
    test_name = "idle_count";
    load_vectors("random");
    start_up();
    wait_core_cycles(100);

    // reads spaced past the idle count, then close enough that the trunk keeps running
    clear_requests();
    for (int i = 0; i < 4; i++) begin
      void'(add_read(ADDRESS_STATUS, 32'h0, 30, "spaced read"));
    end
    for (int gap = 1; gap <= 8; gap++) begin
      void'(add_read(ADDRESS_BURSTS, 32'h0, gap, $sformatf("read after %0d fabric cycles", gap)));
    end
    ahb_check();
    wait_core_cycles(100);

    // a burst from idle, then quiet
    program_bank(0, 0, 1'b1);
    wait_core_cycles(100);
    send_burst(0);
    wait_output(1, OUTPUT_LIMIT);
    wait_core_cycles(100);
    check_counters(1, 1, "end");
    wait_core_cycles(100);

    $display("%0d trunk stops, %0d quiet stretches ended by work in the second half of the idle count", stops,
             short_quiet);
    if (stops < 6) begin
      report_error($sformatf("only %0d trunk stops seen, at least 6 expected", stops));
    end
    if (short_quiet == 0) begin
      report_error("no quiet stretch ended by work just before the count ran out");
    end
    finish_verdict();
  end

endmodule
