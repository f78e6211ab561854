`timescale 1ns/1ps

module xcheck;

  logic        clk_core = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fabric_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic        ahb_hwrite = 1'b0;
  logic        ahb_hready = 1'b1;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  chinquapin dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  always #0.588 clk_core = ~clk_core;
  always #1.25 clk_fabric = ~clk_fabric;

  int core_edges = 0;
  int fabric_edges = 0;
  int core_samples = 0;
  int fabric_samples = 0;
  int stalls = 0;
  logic failed;
  string clock_name;
  int samples;

  always @(posedge clk_core) core_edges++;
  always @(posedge clk_fabric) fabric_edges++;

  // control outputs, the core's first
  string names [5] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "ahb_hreadyout", "ahb_hresp"};
  int    unknowns [5] = '{0, 0, 0, 0, 0};
  int    first_edges [5];
  int    last_edges [5];

  task automatic check(input int index, input logic value, input int edge_count);
    if ($isunknown(value)) begin
      if (unknowns[index] == 0) begin
        first_edges[index] = edge_count;
      end
      unknowns[index]++;
      last_edges[index] = edge_count;
    end
  endtask

  // both reset pins are low from the start, and the core logic acts on its reset from the fourth rising clk_core edge, so the core's
  // registered outputs are known from then. They are sampled mid-cycle.
  always @(negedge clk_core) begin
    if (core_edges >= 4) begin
      check(0, s_axis_tready, core_edges);
      check(1, m_axis_tvalid, core_edges);
      check(2, m_axis_tlast, core_edges);
      core_samples++;
    end
  end

  // the AHB response registers have no reset, so that they can answer in reset: a start that looks like a waiting core access
  // runs its two-cycle ERROR at the edges 3 and 4, and the response is idle from the third edge at which the logic sees the reset
  always @(negedge clk_fabric) begin
    if (fabric_edges >= 5) begin
      check(3, ahb_hreadyout, fabric_edges);
      check(4, ahb_hresp, fabric_edges);
      fabric_samples++;
    end
  end

  // ahb-lite read, driven just after the edge
  task automatic read(input logic [11:0] address);
    int waits;
    @(posedge clk_fabric);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    @(posedge clk_fabric);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    waits = 0;
    do begin
      @(posedge clk_fabric);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 32);
    if (ahb_hreadyout !== 1'b1) begin
      stalls++;
      $display("FAIL read of 0x%03h got no response in 32 clk_fabric cycles", address);
    end else begin
      $display("read of 0x%03h: hresp %b, hrdata %h, %0d cycles", address, ahb_hresp, ahb_hrdata, waits);
    end
  endtask

  // reset both domains, release them apart from either clock, then read fabric and core registers
  initial begin
    repeat (8) @(posedge clk_fabric);
    #0.3;
    rst_core_n = 1'b1;
    #0.4;
    rst_fabric_n = 1'b1;
    repeat (20) @(posedge clk_fabric);
    read(12'h000);
    read(12'h004);
    read(12'h204);
    read(12'h208);
    read(12'h200);
    repeat (150) @(posedge clk_fabric);

    $display("data outputs unknown at the end: m_axis_tdata %0d bits, ahb_hrdata %0d bits, scan_out %0d bits",
      $countbits(m_axis_tdata, 1'bx, 1'bz), $countbits(ahb_hrdata, 1'bx, 1'bz), $countbits(scan_out, 1'bx, 1'bz));
    failed = stalls > 0 || core_samples < 300 || fabric_samples < 150;
    for (int i = 0; i < 5; i++) begin
      clock_name = i < 3 ? "clk_core" : "clk_fabric";
      samples = i < 3 ? core_samples : fabric_samples;
      if (unknowns[i] == 0) begin
        $display("pass %s known at all %0d samples", names[i], samples);
      end else begin
        $display("FAIL %s unknown at %0d of %0d samples, after rising %s edges %0d to %0d",
          names[i], unknowns[i], samples, clock_name, first_edges[i], last_edges[i]);
        failed = 1'b1;
      end
    end
    if (failed) begin
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish(0);
  end

endmodule
