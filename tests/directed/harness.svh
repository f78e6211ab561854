  localparam int BANK_WORDS   = 32;
  localparam int SAMPLE_BEATS = 156;
  localparam int LLR_BEATS    = 20;
  localparam int BURST_WORDS  = BANK_WORDS + SAMPLE_BEATS + LLR_BEATS + 1;
  localparam int VECTOR_DEPTH = 4096;
  localparam int ERROR_LIMIT  = 20;
  localparam int REQUESTS     = 256;

  // fabric cycles that any transfer may wait before it counts as hung
  localparam int TRANSFER_LIMIT = 64;

  localparam logic [11:0] ADDRESS_ID       = 12'h000;
  localparam logic [11:0] ADDRESS_FABSTAT  = 12'h004;
  localparam logic [11:0] ADDRESS_ERRADDR  = 12'h008;
  localparam logic [11:0] ADDRESS_COEF     = 12'h100;
  localparam logic [11:0] ADDRESS_ARM      = 12'h200;
  localparam logic [11:0] ADDRESS_STATUS   = 12'h204;
  localparam logic [11:0] ADDRESS_BURSTS   = 12'h208;
  localparam logic [11:0] ADDRESS_DONE     = 12'h20c;
  localparam logic [11:0] ADDRESS_BADBURST = 12'h210;
  localparam logic [11:0] ADDRESS_EMPTY    = 12'h214;
  localparam logic [11:0] ADDRESS_CAPPED   = 12'h218;

  localparam logic [31:0] ID_VALUE    = 32'h4348_5344;
  localparam logic [63:0] VECTOR_FILL = 64'hdead_beef_0bad_f00d;

  localparam int EXPECT_OKAY  = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_ANY   = 2;

  // ports

  logic        clk_core      = 1'b0;
  logic        clk_fabric    = 1'b0;
  logic        rst_core_n    = 1'b0;
  logic        rst_fabric_n  = 1'b0;
  logic [63:0] s_axis_tdata  = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic        ahb_hsel      = 1'b0;
  logic        ahb_hwrite    = 1'b0;
  logic        ahb_hready    = 1'b1;
  logic [11:0] ahb_haddr     = '0;
  logic [1:0]  ahb_htrans    = 2'b00;
  logic [2:0]  ahb_hsize     = 3'b010;
  logic [31:0] ahb_hwdata    = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [7:0]  scan_in       = '0;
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
  // at 2.5 ns the first rising edges lie 662 ps apart and the periods share only 4 ps, and at
  // 10 ns they share 8 ps with a 4 ps offset, so the two clocks never rise together; the bench
  // moves its pins on falling edges only
  real fabric_half_ns = 1.25;

  always #0.588 clk_core = ~clk_core;

  initial begin
    real period_ns;
    if ($value$plusargs("fabric_period_ns=%f", period_ns)) begin
      fabric_half_ns = period_ns / 2.0;
    end
    forever begin
      #(fabric_half_ns);
      clk_fabric = ~clk_fabric;
    end
  end

  longint core_edges = 0;
  longint fabric_edges = 0;

  always @(posedge clk_core) core_edges++;
  always @(posedge clk_fabric) fabric_edges++;

  // verdict

  string test_name = "";
  int    error_count = 0;
  bit    verdict_given = 1'b0;

  function automatic void finish_fail(string reason);
    if (!verdict_given) begin
      verdict_given = 1'b1;
      $display("TEST FAIL %s: %s", test_name, reason);
      $finish;
    end
  endfunction

  function automatic void report_error(string message);
    error_count++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT) begin
      finish_fail($sformatf("%0d errors, stopped at the limit", error_count));
    end
  endfunction

  function automatic void finish_verdict();
    if (error_count != 0) begin
      finish_fail($sformatf("%0d errors", error_count));
    end else if (!verdict_given) begin
      verdict_given = 1'b1;
      $display("TEST PASS %s", test_name);
      $finish;
    end
  endfunction

  initial begin
    real limit_ns;
    if (!$value$plusargs("limit_ns=%f", limit_ns)) begin
      limit_ns = 2.0e6;
    end
    #(limit_ns);
    finish_fail($sformatf("still running at %0.0f ns", limit_ns));
  end

  // vectors

  logic [63:0] vectors [0:VECTOR_DEPTH-1];
  int          burst_count = 0;

  function automatic int burst_base(int burst);
    return 1 + burst * BURST_WORDS;
  endfunction

  function automatic logic [27:0] bank_word(int burst, int word);
    return vectors[burst_base(burst) + word][27:0];
  endfunction

  function automatic logic [63:0] sample_beat(int burst, int beat);
    return vectors[burst_base(burst) + BANK_WORDS + beat];
  endfunction

  function automatic logic [63:0] llr_beat(int burst, int beat);
    return vectors[burst_base(burst) + BANK_WORDS + SAMPLE_BEATS + beat];
  endfunction

  function automatic logic [63:0] burst_stats(int burst);
    return vectors[burst_base(burst) + BURST_WORDS - 1];
  endfunction

  task automatic load_vectors(input string name);
    string cases;
    string path;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/e2";
    end
    path = {cases, "/", name, ".hex"};
    for (int i = 0; i < VECTOR_DEPTH; i++) begin
      vectors[i] = VECTOR_FILL;
    end
    $readmemh(path, vectors);
    burst_count = int'(vectors[0]);
    if (vectors[0] === VECTOR_FILL || burst_count < 2 || burst_base(burst_count) > VECTOR_DEPTH) begin
      finish_fail({"cannot read bursts from ", path});
    end
    if (vectors[burst_base(burst_count) - 1] === VECTOR_FILL) begin
      finish_fail({path, " ends early"});
    end
    $display("vectors %s: %0d bursts", path, burst_count);
  endtask

  // llr stream, checked beat by beat against the expected bursts in order
  // a bench that judges the stream's power-up state itself clears llr_checked until that state is gone

  int expected_bursts [$];
  int output_beat = 0;
  int bursts_out = 0;
  int expected_empty = 0;
  int expected_capped = 0;
  bit llr_checked = 1'b1;

  always @(negedge clk_core) begin
    if (llr_checked) begin
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        if (expected_bursts.size() == 0) begin
          report_error($sformatf("LLR beat %h with no burst in flight", m_axis_tdata));
        end else begin
          if (m_axis_tdata !== llr_beat(expected_bursts[0], output_beat)) begin
            report_error($sformatf("burst %0d LLR beat %0d: got %h, expected %h", expected_bursts[0], output_beat,
                                   m_axis_tdata, llr_beat(expected_bursts[0], output_beat)));
          end
          if (m_axis_tlast !== (output_beat == LLR_BEATS - 1)) begin
            report_error($sformatf("burst %0d LLR beat %0d: tlast %b", expected_bursts[0], output_beat, m_axis_tlast));
          end
          output_beat++;
          if (output_beat == LLR_BEATS) begin
            output_beat = 0;
            void'(expected_bursts.pop_front());
            bursts_out++;
          end
        end
      end else if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1 && rst_core_n) begin
        report_error("m_axis_tvalid unknown");
      end
    end
  end

  function automatic void expect_burst(int burst);
    logic [63:0] stats;
    stats = burst_stats(burst);
    expected_bursts.push_back(burst);
    expected_empty += int'(stats[15:0]);
    expected_capped += int'(stats[31:16]);
  endfunction

  task automatic wait_output(input int bursts, input int limit_cycles);
    int cycles;
    cycles = 0;
    while (bursts_out < bursts) begin
      @(negedge clk_core);
      cycles++;
      if (cycles > limit_cycles) begin
        finish_fail($sformatf("%0d of %0d LLR bursts out after %0d core cycles", bursts_out, bursts, limit_cycles));
      end
    end
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // ahb master
  // requests are queued with the fabric cycles to leave idle before each one, and may name the
  // first rising edge that can sample their address phase; a gap of 0 puts the address phase in
  // the data phase of the transfer before, as AHB-Lite pipelining does

  int          request_count = 0;
  bit          request_write [REQUESTS];
  logic [11:0] request_address [REQUESTS];
  logic [31:0] request_data [REQUESTS];
  int          request_gap [REQUESTS];
  longint      request_not_before [REQUESTS];
  int          request_expect [REQUESTS];
  bit          request_check [REQUESTS];
  logic [31:0] request_value [REQUESTS];
  string       request_label [REQUESTS];

  bit          response_error [REQUESTS];
  logic [31:0] response_data [REQUESTS];
  int          response_waits [REQUESTS];
  longint      response_address_edge [REQUESTS];
  longint      response_end_edge [REQUESTS];

  bit     ahb_running = 1'b0;
  bit     ahb_monitor = 1'b0;
  int     transfers_checked = 0;

  function automatic void clear_requests();
    request_count = 0;
  endfunction

  function automatic int add_request(bit write, logic [11:0] address, logic [31:0] data, int gap, int expect_kind,
                                     bit check, logic [31:0] value, string label);
    int i;
    i = request_count;
    if (i >= REQUESTS) begin
      finish_fail("too many queued AHB requests");
      return 0;
    end
    request_write[i] = write;
    request_address[i] = address;
    request_data[i] = data;
    request_gap[i] = gap;
    request_not_before[i] = 0;
    request_expect[i] = expect_kind;
    request_check[i] = check;
    request_value[i] = value;
    request_label[i] = label;
    request_count++;
    return i;
  endfunction

  function automatic int add_read(logic [11:0] address, logic [31:0] value, int gap = 0, string label = "");
    return add_request(1'b0, address, '0, gap, EXPECT_OKAY, 1'b1, value, label);
  endfunction

  function automatic int add_write(logic [11:0] address, logic [31:0] data, int gap = 0, string label = "",
                                   int expect_kind = EXPECT_OKAY);
    return add_request(1'b1, address, data, gap, expect_kind, 1'b0, '0, label);
  endfunction

  // strings of unequal length are kept out of the conditional operator, which verilator pads
  function automatic string direction(bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic string response_name(bit error);
    if (error) begin
      return "ERROR";
    end
    return "OKAY";
  endfunction

  function automatic string describe(int i);
    string text;
    text = $sformatf("%s of %h", direction(request_write[i]), request_address[i]);
    if (request_label[i] != "") begin
      text = {request_label[i], ": ", text};
    end
    return text;
  endfunction

  // ends on a falling clk_fabric edge
  task automatic ahb_run();
    int next;
    int active;
    int written;
    int gap;
    bit error_first;
    @(negedge clk_fabric);
    ahb_running = 1'b1;
    next = 0;
    active = -1;
    written = -1;
    error_first = 1'b0;
    gap = request_count > 0 ? request_gap[0] : 0;
    forever begin
      if (written >= 0) begin
        ahb_hwdata = request_data[written];
        written = -1;
      end

      // data phase
      if (active >= 0) begin
        if (error_first && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)) begin
          report_error($sformatf("%s: ERROR response of one cycle (hreadyout %b hresp %b after the first cycle)",
                                 describe(active), ahb_hreadyout, ahb_hresp));
        end
        error_first = ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
        if (ahb_hreadyout === 1'b1) begin
          response_error[active] = ahb_hresp;
          response_data[active] = ahb_hrdata;
          response_end_edge[active] = fabric_edges + 1;
          active = -1;
        end else if (ahb_hreadyout !== 1'b0) begin
          finish_fail($sformatf("%s: hreadyout unknown", describe(active)));
        end else begin
          response_waits[active]++;
          if (response_waits[active] > TRANSFER_LIMIT) begin
            finish_fail($sformatf("%s: no response after %0d fabric cycles", describe(active), TRANSFER_LIMIT));
          end
        end
      end else if (ahb_monitor && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0)) begin
        report_error($sformatf("hreadyout %b hresp %b with no transfer in its data phase", ahb_hreadyout,
                               ahb_hresp));
      end

      // address phase
      if (ahb_hreadyout === 1'b1) begin
        if (next < request_count && gap == 0 && fabric_edges + 1 >= request_not_before[next]) begin
          ahb_hsel = 1'b1;
          ahb_htrans = 2'b10;
          ahb_hwrite = request_write[next];
          ahb_haddr = request_address[next];
          ahb_hsize = 3'b010;
          active = next;
          response_waits[next] = 0;
          response_address_edge[next] = fabric_edges + 1;
          if (request_write[next]) begin
            written = next;
          end
          next++;
          gap = next < request_count ? request_gap[next] : 0;
        end else begin
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
          ahb_hwrite = 1'b0;
          if (gap > 0) begin
            gap--;
          end
        end
      end
      if (active < 0 && written < 0 && next >= request_count) begin
        break;
      end
      @(negedge clk_fabric);
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_running = 1'b0;
  endtask

  function automatic void check_responses();
    for (int i = 0; i < request_count; i++) begin
      transfers_checked++;
      if (request_expect[i] == EXPECT_OKAY && response_error[i] !== 1'b0) begin
        report_error({describe(i), " answered ERROR, expected OKAY"});
      end else if (request_expect[i] == EXPECT_ERROR && response_error[i] !== 1'b1) begin
        report_error({describe(i), " answered OKAY, expected ERROR"});
      end else if (request_check[i] && !request_write[i] && response_error[i] === 1'b0
                   && response_data[i] !== request_value[i]) begin
        report_error($sformatf("%s gave %h, expected %h", describe(i), response_data[i], request_value[i]));
      end
    end
  endfunction

  task automatic ahb_check();
    ahb_run();
    check_responses();
  endtask

  // the port is judged between transfers too, once the start-up resets have settled
  always @(negedge clk_fabric) begin
    ahb_hready = ahb_hreadyout === 1'b1;
    if (ahb_monitor && !ahb_running && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0)) begin
      report_error($sformatf("hreadyout %b hresp %b with no transfer", ahb_hreadyout, ahb_hresp));
    end
  end

  // common steps

  function automatic logic [11:0] coef_address(int bank, int word);
    return ADDRESS_COEF + 12'(4 * (32 * bank + word));
  endfunction

  task automatic start_up();
    int tries;
    repeat (6) @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    repeat (7) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk_fabric);
    tries = 0;
    forever begin
      clear_requests();
      void'(add_request(1'b0, ADDRESS_FABSTAT, '0, 0, EXPECT_ANY, 1'b0, '0, "start"));
      ahb_run();
      if (response_error[0] === 1'b0 && response_data[0] === 32'h1) begin
        break;
      end
      tries++;
      if (tries == 100) begin
        finish_fail($sformatf("FABSTAT still %h after the resets", response_data[0]));
      end
      repeat (8) @(negedge clk_fabric);
    end
    ahb_monitor = 1'b1;
  endtask

  function automatic void add_bank(int bank, int burst, bit arm, int gap = 0);
    for (int w = 0; w < BANK_WORDS; w++) begin
      void'(add_write(coef_address(bank, w), {4'd0, bank_word(burst, w)}, gap,
                      $sformatf("bank %0d word %0d", bank, w)));
    end
    if (arm) begin
      void'(add_write(ADDRESS_ARM, 32'(1 << bank), gap, $sformatf("arm bank %0d", bank)));
    end
  endfunction

  task automatic program_bank(input int bank, input int burst, input bit arm, input int gap = 0);
    clear_requests();
    add_bank(bank, burst, arm, gap);
    ahb_check();
  endtask

  task automatic check_counters(input int accepted, input int done, input string label);
    clear_requests();
    void'(add_read(ADDRESS_BURSTS, 32'(accepted), 0, label));
    void'(add_read(ADDRESS_DONE, 32'(done), 0, label));
    void'(add_read(ADDRESS_BADBURST, 32'h0, 0, label));
    void'(add_read(ADDRESS_EMPTY, 32'(expected_empty % 65536), 0, label));
    void'(add_read(ADDRESS_CAPPED, 32'(expected_capped % 65536), 0, label));
    void'(add_read(ADDRESS_STATUS, 32'h0, 0, label));
    ahb_check();
  endtask
