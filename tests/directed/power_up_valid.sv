`timescale 1ns/1ps

module power_up_valid;

  `include "harness.svh"

  localparam int QUIET_CYCLES = 300;
  localparam int BURST_LIMIT  = 20000;
  localparam int OUTPUT_LIMIT = 20000;

  // rst_core_n is low before edge 1, so edge 4 is the fourth edge after the pin fell
  localparam int FIRST_LOW_EDGE = 4;

  // power-up state
  string state_name = "";
  bit    synchronizer_released = 1'b0;
  bit    idle_gate_closed = 1'b0;

  function automatic bit choose_state();
    if (!$value$plusargs("power_up=%s", state_name)) begin
      return 1'b0;
    end
    case (state_name)
      "unit_gate": begin
      end
      "idle_gate": begin
        idle_gate_closed = 1'b1;
      end
      "synchronizer": begin
        idle_gate_closed = 1'b1;
        synchronizer_released = 1'b1;
      end
      default: begin
        return 1'b0;
      end
    endcase
    return 1'b1;
  endfunction

  // edges of clk_core, sampled at the edge itself
  longint edge_number = 0;
  longint first_reset_edge = -1;
  longint last_reset_edge = -1;
  bit     watching = 1'b1;
  bit     sample_taken = 1'b0;
  int     early_beats = 0;

  // strings of unequal length are kept out of the conditional operator, as in the harness
  function automatic string reset_note(bit in_reset);
    if (in_reset) begin
      return "at which the core acts on its reset";
    end
    return "with no burst sent";
  endfunction

  function automatic string beat_note(bit beat);
    if (beat) begin
      return ", beat left";
    end
    return "";
  endfunction

  function automatic void check_power_up_state(bit in_reset);
    logic [2:0] stages;
    stages = {dut.u_control.u_core_reset_sync.stage3, dut.u_control.u_core_reset_sync.stage2,
              dut.u_control.u_core_reset_sync.stage1};
    $display("%s: clk_core edge 1: m_axis_tvalid %b, pending %b, gate_enable %b, synchronizer stages %b, core_reset %b",
             state_name, m_axis_tvalid, dut.u_list_unit.pending, dut.u_idle.gate_enable, stages, dut.core_reset);
    if (m_axis_tvalid !== 1'b1 || dut.u_list_unit.pending !== 1'b0) begin
      finish_fail("the deposited output valid flop and unit gate enable are not in place at clk_core edge 1");
    end
    if (idle_gate_closed && dut.u_idle.gate_enable !== 1'b0) begin
      finish_fail("the deposited idle gate enable is not in place at clk_core edge 1");
    end
    if (synchronizer_released && (stages !== 3'b111 || in_reset)) begin
      finish_fail("the deposited synchronizer stages are not in place at clk_core edge 1");
    end
    if (!synchronizer_released && (stages !== 3'b000 || !in_reset)) begin
      finish_fail("the synchronizer does not start in reset at clk_core edge 1");
    end
  endfunction

  always @(posedge clk_core) begin
    bit in_reset;
    bit beat;
    edge_number++;
    in_reset = dut.core_reset === 1'b1;
    beat = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;
    sample_taken = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    if (edge_number == 1) begin
      check_power_up_state(in_reset);
    end
    if (in_reset) begin
      if (first_reset_edge < 0) begin
        first_reset_edge = edge_number;
      end
      last_reset_edge = edge_number;
    end

    // low from edge 4 until a burst is sent, and no beat at an edge at which the core acts on its reset
    if (watching) begin
      if (edge_number >= FIRST_LOW_EDGE && m_axis_tvalid !== 1'b0) begin
        report_error($sformatf("%s: m_axis_tvalid %b at clk_core edge %0d after power-up, %s%s", state_name,
                               m_axis_tvalid, edge_number, reset_note(in_reset), beat_note(beat)));
      end else if (beat && in_reset) begin
        report_error($sformatf("%s: beat left at clk_core edge %0d after power-up, at which the core acts on its reset",
                               state_name, edge_number));
      end else if (beat) begin
        early_beats++;
        $display("%s: beat %h left at clk_core edge %0d, before the core acts on its reset", state_name, m_axis_tdata,
                 edge_number);
      end
    end
  end

  // sample beats with tvalid held from the first beat
  task automatic send_burst(input int burst);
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
        finish_fail($sformatf("%s: %0d beats taken in %0d cycles", state_name, beat, BURST_LIMIT));
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  initial begin
    longint quiet_edges;
    test_name = "power_up_valid";
    llr_checked = 1'b0;
    m_axis_tready = 1'b0;
    if (!choose_state()) begin
      finish_fail("needs +power_up=unit_gate, idle_gate or synchronizer");
    end

    // deposited while clk_core is low, ahead of edge 1
    #0.1;
    dut.u_list_unit.u_output.out_valid = 1'b1;
    dut.u_list_unit.pending = 1'b0;
    if (idle_gate_closed) begin
      dut.u_idle.gate_enable = 1'b0;
    end
    if (synchronizer_released) begin
      dut.u_control.u_core_reset_sync.stage1 = 1'b1;
      dut.u_control.u_core_reset_sync.stage2 = 1'b1;
      dut.u_control.u_core_reset_sync.stage3 = 1'b1;
    end

    // the sink is ready from edge 2
    fork
      begin
        @(posedge clk_core);
        @(negedge clk_core);
        m_axis_tready = 1'b1;
      end
    join_none

    load_vectors("random");
    start_up();
    wait_core_cycles(QUIET_CYCLES);

    // the reset must cover edge 4 and have ended
    if (first_reset_edge < 0 || first_reset_edge > FIRST_LOW_EDGE || last_reset_edge < FIRST_LOW_EDGE) begin
      report_error($sformatf("%s: core_reset high from clk_core edge %0d to %0d, edge %0d not covered", state_name,
                             first_reset_edge, last_reset_edge, FIRST_LOW_EDGE));
    end
    if (synchronizer_released && first_reset_edge != FIRST_LOW_EDGE) begin
      report_error($sformatf("%s: core_reset first high at clk_core edge %0d, the core acts from edge %0d", state_name,
                             first_reset_edge, FIRST_LOW_EDGE));
    end
    if (dut.core_reset !== 1'b0) begin
      finish_fail($sformatf("%s: core_reset %b after the start-up", state_name, dut.core_reset));
    end
    quiet_edges = edge_number - last_reset_edge;
    $display("%s: core_reset high at clk_core edges %0d to %0d, %0d beats before edge %0d, %0d quiet edges after",
             state_name, first_reset_edge, last_reset_edge, early_beats, FIRST_LOW_EDGE, quiet_edges);

    // one burst after the power-up, checked bit for bit
    program_bank(0, 0, 1'b1);
    watching = 1'b0;
    llr_checked = 1'b1;
    send_burst(0);
    expect_burst(0);
    wait_output(1, OUTPUT_LIMIT);
    wait_core_cycles(QUIET_CYCLES);
    check_counters(1, 1, {state_name, ", burst after power-up"});

    $display("%0d LLR bursts checked bit for bit, %0d AHB responses", bursts_out, transfers_checked);
    finish_verdict();
  end

endmodule
