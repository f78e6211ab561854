`timescale 1ns/1ps

module idle_gate_capture;

  logic        clk_core = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  // functional inputs stay quiet and the reset pins stay released, which test_mode passes straight to the domains
  chinquapin dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (1'b1),
    .rst_fabric_n  (1'b1),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hready    (1'b1),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // flop_data and flop_state of the flop under test, written by the runner from its name
  `include "capture_probe.svh"

  real period_ns;
  int  chain;
  int  position;
  int  chain_length;
  int  inversions;
  int  chain_inversions;
  int  shift_cycles;
  bit  skip_capture;
  int  error_count = 0;
  int  changed = 0;

  function automatic void report_error(string message);
    error_count++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  // fixed filler for every other chain position, the same in both loads
  function automatic logic filler(int index, int cycle);
    int unsigned state;
    state = 32'h9e37_79b9 * (index + 1) ^ 32'h85eb_ca6b * (cycle + 7);
    state = state ^ (state >> 15);
    state = state * 32'h2c1b_3c6d;
    return state[16];
  endfunction

  task automatic pulse();
    #(period_ns / 2.0);
    clk_core = 1'b1;
    clk_fabric = 1'b1;
    #(period_ns / 2.0);
    clk_core = 1'b0;
    clk_fabric = 1'b0;
  endtask

  // flop p of a chain holds the bit that entered shift_cycles - 1 - p edges before the end
  task automatic load(input logic value);
    scan_en = 1'b1;
    for (int k = 0; k < shift_cycles; k++) begin
      for (int i = 0; i < 8; i++) begin
        scan_in[i] = filler(i, k);
      end
      if (k == shift_cycles - 1 - position) begin
        scan_in[chain] = value ^ logic'(inversions % 2);
      end
      pulse();
    end
    if (flop_state !== value) begin
      report_error($sformatf("after the shift the flop holds %b, not %b, so it does not sit at chain %0d position %0d",
                             flop_state, value, chain, position));
    end
  endtask

  task automatic capture_and_unload(input logic value);
    logic next_value;
    logic captured;
    logic seen;
    int   cycles;

    // capture
    scan_en = 1'b0;
    #(period_ns / 2.0);
    next_value = flop_data;
    if (next_value !== 1'b0 && next_value !== 1'b1) begin
      report_error($sformatf("the flop's functional next value is %b after loading %b", next_value, value));
    end
    if (skip_capture) begin
      #(period_ns / 2.0);
    end else begin
      clk_core = 1'b1;
      clk_fabric = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      clk_fabric = 1'b0;
    end
    captured = flop_state;
    if (captured !== next_value) begin
      report_error($sformatf("loaded %b, functional next value %b, the flop holds %b after the capture cycle", value,
                             next_value, captured));
    end else if (captured != value) begin
      changed++;
    end
    $display("loaded %b, functional next value %b, captured %b", value, next_value, captured);

    // unload as far as the flop
    scan_en = 1'b1;
    cycles = chain_length - 1 - position;
    for (int m = 0; m < cycles; m++) begin
      pulse();
    end
    #(period_ns / 2.0);
    seen = scan_out[chain] ^ logic'((chain_inversions - inversions) % 2);
    if (seen !== captured) begin
      report_error($sformatf("scan_out[%0d] gives %b for the flop after %0d shifts, which holds %b", chain, seen,
                             cycles, captured));
    end
    #(period_ns / 2.0);
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || !$value$plusargs("chain=%d", chain)
        || !$value$plusargs("position=%d", position) || !$value$plusargs("length=%d", chain_length)
        || !$value$plusargs("inversions=%d", inversions)
        || !$value$plusargs("chain_inversions=%d", chain_inversions)
        || !$value$plusargs("shift_cycles=%d", shift_cycles)) begin
      $display("CAPTURE FAIL missing plusargs");
      $finish;
    end
    if (chain < 0 || chain > 7 || position < 0 || position >= chain_length || shift_cycles < chain_length) begin
      $display("CAPTURE FAIL chain %0d position %0d of %0d, %0d shift cycles", chain, position, chain_length,
               shift_cycles);
      $finish;
    end
    skip_capture = $test$plusargs("skip_capture");

    load(1'b0);
    capture_and_unload(1'b0);
    load(1'b1);
    capture_and_unload(1'b1);

    // the functional next value must differ from the loaded one at least once, or nothing was shown
    if (error_count == 0 && changed == 0) begin
      report_error("the flop's next value equals the loaded value in both captures, so no capture was seen");
    end
    $display("CAPTURE %s", error_count == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
