`timescale 1ns/1ps

module scan_shift_bench;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 64;
  localparam logic [15:0] MARKER = 16'b1110_0100_1011_0001;

  logic        clk_core = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tready;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  // functional inputs stay quiet, and the reset pins stay released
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

  // the marker, then 0011 repeated, then zeros
  function automatic logic pattern(int k);
    if (k < 0 || k >= PATTERN_BITS) begin
      return 1'b0;
    end
    if (k < 16) begin
      return MARKER[15 - k];
    end
    return logic'((k % 4) >= 2);
  endfunction

  int   lengths [CHAINS];
  logic inverted [CHAINS];
  int   mismatches [CHAINS];
  int   first_mismatch [CHAINS];
  real  period_ns;
  int   cycles;
  bit   failed;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("SHIFT FAIL no +period_ns");
      $finish;
    end
    cycles = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int inversions;
      if (!$value$plusargs($sformatf("length%0d=%%d", i), lengths[i])
          || !$value$plusargs($sformatf("inversions%0d=%%d", i), inversions)) begin
        $display("SHIFT FAIL no +length%0d or +inversions%0d", i, i);
        $finish;
      end
      inverted[i] = logic'(inversions % 2);
      mismatches[i] = 0;
      first_mismatch[i] = -1;
      if (lengths[i] + PATTERN_BITS + 8 > cycles) begin
        cycles = lengths[i] + PATTERN_BITS + 8;
      end
    end

    // both clocks at the shift period, inputs moved and outputs read at the falling edge
    for (int k = 0; k < cycles; k++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (k >= lengths[i] && scan_out[i] !== (pattern(k - lengths[i]) ^ inverted[i])) begin
          mismatches[i]++;
          if (first_mismatch[i] < 0) begin
            first_mismatch[i] = k;
          end
        end
        scan_in[i] = pattern(k);
      end
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_fabric = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      clk_fabric = 1'b0;
    end

    failed = 1'b0;
    for (int i = 0; i < CHAINS; i++) begin
      if (mismatches[i] == 0) begin
        $display("chain %0d: scan_out[%0d] gave the %0d-bit pattern back after %0d cycles, %0s", i, i,
                 PATTERN_BITS, lengths[i], inverted[i] ? "inverted" : "not inverted");
      end else begin
        $display("chain %0d: scan_out[%0d] differs in %0d of %0d cycles, first at cycle %0d", i, i, mismatches[i],
                 cycles - lengths[i], first_mismatch[i]);
        failed = 1'b1;
      end
    end
    $display("SHIFT %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
