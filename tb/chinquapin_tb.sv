`timescale 1ns/1ps

module chinquapin_tb #(
  parameter int ENGINES = 2
);

  localparam int BANK_WORDS   = 32;
  localparam int SAMPLE_BEATS = 156;
  localparam int LLR_BEATS    = 20;
  localparam int BURST_WORDS  = BANK_WORDS + SAMPLE_BEATS + LLR_BEATS + 1;
  localparam int VECTOR_DEPTH   = 4096;
  localparam int ERROR_LIMIT    = 20;
  localparam int QUARTER_CYCLES = 10800;
  localparam int IDLE_CYCLES    = 20000;
  localparam int RELEASE_RACES  = 34;
  localparam longint EDGE_RING  = 16384;
  localparam int SIGN_WORDS     = 9;
  localparam int SIGNS_DEPTH    = 1 + 64 * SIGN_WORDS;

  // about 1,300 cycles a burst in the prefilter, with room for the bank load between bursts
  localparam int PREFILTER_BURST_CYCLES = 1500;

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

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD    = 3'b010;

  typedef enum int {
    KIND_FABRIC,
    KIND_CORE,
    KIND_DECODE
  } access_kind_t;

  typedef enum int {
    CLASS_NORMAL,
    CLASS_IN_RESET,
    CLASS_INTERRUPTED
  } access_class_t;

  typedef enum int {
    EXPECT_ANY,
    EXPECT_OKAY,
    EXPECT_ERROR,
    EXPECT_MODEL
  } expect_t;

  typedef struct {
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
    expect_t     expect_response;
    bit          check_data;
    logic [31:0] expected;
  } ahb_request_t;

  typedef struct {
    bit            taken;
    bit            error;
    logic [31:0]   rdata;
    int            waits;
    longint        address_edge;
    longint        end_edge;
    access_class_t access_class;
  } ahb_response_t;

  typedef struct {
    int     burst;
    int     first_beat;
    int     beats;
    int     last_beat;
    bit     good;
    bit     open;
    longint not_before;
    bit     zero_radius;
  } stream_job_t;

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
  logic [1:0]  ahb_htrans    = HTRANS_IDLE;
  logic [2:0]  ahb_hsize     = HSIZE_WORD;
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

  // run state

  string test_name  = "workload";
  string cases_dir  = "";
  string waiting_for = "start";
  int    error_count = 0;
  bit    verdict_given = 1'b0;
  real   watchdog_ns = 200000.0;

  int unsigned stream_random = 32'h2545_f491;
  int unsigned ready_random  = 32'h9e37_79b9;

  // the bench acts on falling edges and never reads the design at a rising edge,
  // so the order of processes within a time step cannot matter
  real core_half_ns = 0.588;
  localparam real FABRIC_HALF_NS = 1.25;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_half_ns = period_ns / 2.0;
    end
    forever begin
      #(core_half_ns);
      clk_core = ~clk_core;
    end
  end

  // 1176 ps and 2500 ps have 4 ps as greatest common divisor and the first rising edges
  // lie 662 ps apart, so the clocks never rise together and their phase steps through
  // every multiple of 4 ps in 735 ns; bench delays are multiples of 100 ps for the
  // same reason, so that no pin moves on an edge
  initial begin
    forever begin
      #(FABRIC_HALF_NS);
      clk_fabric = ~clk_fabric;
    end
  end

  // messages and verdict

  function automatic void finish_fail(string reason);
    if (!verdict_given) begin
      verdict_given = 1'b1;
      $display("BENCH FAIL %s", reason);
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
    if (verdict_given) begin
      return;
    end
    if (error_count != 0) begin
      finish_fail($sformatf("%0d errors in test %s", error_count, test_name));
      return;
    end
    verdict_given = 1'b1;
    $display("BENCH PASS");
    $finish;
  endfunction

  function automatic int unsigned next_random(ref int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_below(ref int unsigned state, input int limit);
    return int'(next_random(state) % limit);
  endfunction

  // vectors

  logic [63:0] vectors [0:VECTOR_DEPTH-1];
  int burst_count = 0;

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

  function automatic int stats_empty(int burst);
    logic [63:0] stats;
    stats = burst_stats(burst);
    return int'(stats[15:0]);
  endfunction

  function automatic int stats_capped(int burst);
    logic [63:0] stats;
    stats = burst_stats(burst);
    return int'(stats[31:16]);
  endfunction

  function automatic bit stats_subchannel(int burst);
    logic [63:0] stats;
    stats = burst_stats(burst);
    return stats[32];
  endfunction

  task automatic load_vectors(input string name);
    string path;
    int    end_word;
    path = {cases_dir, "/", name, ".hex"};
    foreach (vectors[i]) begin
      vectors[i] = VECTOR_FILL;
    end
    $readmemh(path, vectors);
    if (vectors[0] == VECTOR_FILL) begin
      finish_fail({"cannot read ", path});
      return;
    end
    burst_count = int'(vectors[0]);
    if (burst_count < 1 || burst_base(burst_count) > VECTOR_DEPTH) begin
      finish_fail($sformatf("%s gives %0d bursts", path, burst_count));
      return;
    end
    for (int b = 0; b < burst_count; b++) begin
      logic [63:0] stats;
      logic [63:0] last_beat;
      stats = burst_stats(b);
      last_beat = llr_beat(b, LLR_BEATS - 1);
      for (int w = 0; w < BANK_WORDS; w++) begin
        if (vectors[burst_base(b) + w][63:28] != '0) begin
          finish_fail($sformatf("%s burst %0d bank word %0d is wider than 28 bits", path, b, w));
          return;
        end
      end
      if (stats[63:33] != '0) begin
        finish_fail($sformatf("%s burst %0d has a malformed statistics word %h", path, b, stats));
        return;
      end
      if (last_beat[63:32] != '0) begin
        finish_fail($sformatf("%s burst %0d last LLR beat has bytes 4 to 7 set", path, b));
        return;
      end
      if (stats[32] != bank_word(b, 28)[0]) begin
        finish_fail($sformatf("%s burst %0d sub-channel differs between bank and statistics", path, b));
        return;
      end
    end
    end_word = burst_base(burst_count);
    if (end_word < VECTOR_DEPTH && vectors[end_word] != VECTOR_FILL) begin
      finish_fail($sformatf("%s is longer than its %0d bursts", path, burst_count));
      return;
    end
    $display("vectors %s: %0d bursts", path, burst_count);
  endtask

  // sign and zero masks of the review case

  logic [63:0] signs [0:SIGNS_DEPTH-1];
  bit          signs_loaded = 1'b0;
  int          sign_positions = 0;
  int          zero_positions = 0;
  int          sign_positions_checked = 0;
  int          zero_positions_checked = 0;

  function automatic logic [191:0] sign_field(int burst, int field);
    int base;
    base = 1 + burst * SIGN_WORDS + 3 * field;
    return {signs[base + 2], signs[base + 1], signs[base]};
  endfunction

  task automatic load_signs(input string name);
    string        path;
    int           end_word;
    logic [191:0] sign_mask;
    logic [191:0] zero_mask;
    path = {cases_dir, "/", name, ".hex"};
    foreach (signs[i]) begin
      signs[i] = VECTOR_FILL;
    end
    $readmemh(path, signs);
    if (signs[0] == VECTOR_FILL) begin
      finish_fail({"cannot read ", path});
      return;
    end
    if (int'(signs[0]) != burst_count) begin
      finish_fail($sformatf("%s gives %0d bursts, the vectors %0d", path, int'(signs[0]), burst_count));
      return;
    end
    if (1 + burst_count * SIGN_WORDS > SIGNS_DEPTH) begin
      finish_fail($sformatf("%s has more bursts than the bench holds", path));
      return;
    end
    end_word = 1 + burst_count * SIGN_WORDS;
    if (end_word < SIGNS_DEPTH && signs[end_word] != VECTOR_FILL) begin
      finish_fail($sformatf("%s is longer than its %0d bursts", path, burst_count));
      return;
    end
    for (int b = 0; b < burst_count; b++) begin
      for (int field = 0; field < 3; field++) begin
        sign_mask = sign_field(b, field);
        if (sign_mask[191:SAMPLE_BEATS] != '0) begin
          finish_fail($sformatf("%s burst %0d field %0d has bits above position 155", path, b, field));
          return;
        end
      end
      sign_mask = sign_field(b, 0);
      zero_mask = sign_field(b, 2);
      if ((sign_mask & zero_mask) != '0) begin
        finish_fail($sformatf("%s burst %0d asks for a sign and a zero at one position", path, b));
        return;
      end
      sign_positions += $countones(sign_mask);
      zero_positions += $countones(zero_mask);
    end
    if (sign_positions == 0 || zero_positions == 0) begin
      finish_fail($sformatf("%s gives %0d sign and %0d zero positions, both must be present", path,
                            sign_positions, zero_positions));
      return;
    end
    signs_loaded = 1'b1;
    $display("signs %s: %0d positions with a sign, %0d with zero", path, sign_positions, zero_positions);
  endtask

  function automatic void check_signs(int burst, int beat, logic [63:0] data);
    logic [191:0]     sign_mask;
    logic [191:0]     sent;
    logic [191:0]     zero_mask;
    int               n;
    logic signed [7:0] llr;
    sign_mask = sign_field(burst, 0);
    sent = sign_field(burst, 1);
    zero_mask = sign_field(burst, 2);
    for (int i = 0; i < 8; i++) begin
      n = 8 * beat + i;
      if (n >= SAMPLE_BEATS) begin
        break;
      end
      llr = data[8 * i +: 8];
      if (sign_mask[n]) begin
        sign_positions_checked++;
        if (sent[n] ? llr >= 0 : llr <= 0) begin
          report_error($sformatf("burst %0d position %0d: LLR %0d for transmitted bit %0d, expected %s", burst, n,
                                 llr, sent[n], sent[n] ? "a negative LLR" : "a positive LLR"));
        end
      end
      if (zero_mask[n]) begin
        zero_positions_checked++;
        if (llr != 0) begin
          report_error($sformatf("burst %0d position %0d: LLR %0d, expected exactly 0", burst, n, llr));
        end
      end
    end
  endfunction

  // window plan of the specification, used to know how many windows a burst has
  function automatic int windows_per_burst(int engines);
    int windows_each;
    int total;
    int output_start;
    int output_end;
    int search_start;
    int window;
    windows_each = ((152 / engines + 4) + 15) / 16;
    total = 0;
    output_start = 0;
    for (int e = 0; e < engines; e++) begin
      if (e == 0) begin
        output_end = (16 * windows_each < 156) ? 16 * windows_each : 156;
        search_start = 0;
      end else begin
        output_end = (output_start + 16 * windows_each - 4 < 156) ? output_start + 16 * windows_each - 4 : 156;
        search_start = output_start - 4;
      end
      for (int j = 0; ; j++) begin
        window = (search_start + 16 * j < 140) ? search_start + 16 * j : 140;
        total++;
        if (window + 16 >= output_end) begin
          break;
        end
      end
      output_start = output_end;
    end
    return total;
  endfunction

  function automatic int burst_cycles_limit(int engines);
    if (engines == 1) begin
      return 5200;
    end
    if (engines == 3) begin
      return 2000;
    end
    return 2700;
  endfunction

  // reset mirrors and edge counts; a mirror starts out of reset because the design's
  // synchronizers power up unknown, so nothing is judged before the third edge

  logic   core_sync1 = 1'b1;
  logic   core_sync2 = 1'b1;
  bit     core_flop_reset = 1'b1;
  bit     core_checks_on = 1'b0;
  longint core_edges = 0;

  logic   fabric_sync1 = 1'b1;
  logic   fabric_sync2 = 1'b1;
  bit     fabric_flop_reset = 1'b1;
  bit     fabric_checks_on = 1'b0;
  longint fabric_edges = 0;
  longint fabric_last_reset_edge = -1;
  bit     fabric_reset_ring [0:EDGE_RING-1];

  bit          errorlog_known = 1'b1;
  logic [31:0] errorlog_model = '0;

  // the logic sees a reset at the edges from the third after its pin falls to the
  // second after it rises
  always @(posedge clk_core) begin
    core_flop_reset = ~core_sync2;
    core_sync2 = core_sync1;
    core_sync1 = rst_core_n;
    if (core_flop_reset) begin
      core_checks_on = 1'b1;
    end
    core_edges++;
  end

  // the AHB response registers are not cleared by the reset and are idle from the second
  // edge at which the logic sees it, so the port is judged from the fourth edge on
  always @(posedge clk_fabric) begin
    fabric_flop_reset = ~fabric_sync2;
    fabric_reset_ring[int'(fabric_edges % EDGE_RING)] = fabric_flop_reset;
    fabric_sync2 = fabric_sync1;
    fabric_sync1 = rst_fabric_n;
    if (fabric_flop_reset) begin
      if (fabric_edges >= 3) begin
        fabric_checks_on = 1'b1;
      end
      fabric_last_reset_edge = fabric_edges;
      errorlog_model = '0;
      errorlog_known = 1'b1;
    end
    track_bus();
    fabric_edges++;
  end

  // sample stream

  stream_job_t stream_jobs [$];
  stream_job_t current_job;
  bit          job_active = 1'b0;
  bit          job_presenting = 1'b0;
  int          job_beat = 0;
  int          jobs_finished = 0;
  int          jobs_aborted = 0;
  int          stream_beats_taken = 0;
  int          stream_gap_permille = 0;
  real         first_beat_ns [$];

  int expected_bursts [$];
  bit expected_zero_radius [$];
  int expected_accepted = 0;
  int expected_done = 0;
  int expected_malformed = 0;
  int expected_empty = 0;
  int expected_capped = 0;

  // a job without tlast among its beats is left open and counts nothing, and first_beat
  // starts a job inside its burst as a front end does after a core reset; a burst sent with
  // zero_radius is expected to take a bank whose radius word is 0, so every window is empty
  // and every LLR is 0
  function automatic void push_job(int burst, int beats = SAMPLE_BEATS, int last_beat = SAMPLE_BEATS - 1,
                                   longint not_before = 0, int first_beat = 0, bit zero_radius = 1'b0);
    stream_job_t job;
    job.burst = burst;
    job.first_beat = first_beat;
    job.beats = beats;
    job.last_beat = last_beat;
    job.good = (first_beat == 0) && (beats == SAMPLE_BEATS) && (last_beat == SAMPLE_BEATS - 1);
    job.open = (last_beat < 0) || (last_beat >= beats);
    job.not_before = not_before;
    job.zero_radius = zero_radius;
    stream_jobs.push_back(job);
  endfunction

  always @(negedge clk_core) begin
    if (!rst_core_n || core_flop_reset) begin
      if (job_active) begin
        jobs_aborted++;
      end
      job_active = 1'b0;
      job_presenting = 1'b0;
      stream_jobs.delete();
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
    end else begin
      if (!job_active && stream_jobs.size() != 0 && core_edges >= stream_jobs[0].not_before) begin
        current_job = stream_jobs.pop_front();
        job_active = 1'b1;
        job_beat = 0;
        job_presenting = 1'b0;
      end
      if (!job_active) begin
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
      end else if (!job_presenting && stream_gap_permille != 0
                   && random_below(stream_random, 1000) < stream_gap_permille) begin
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
      end else begin
        job_presenting = 1'b1;
        s_axis_tvalid = 1'b1;
        s_axis_tdata = sample_beat(current_job.burst, (current_job.first_beat + job_beat) % SAMPLE_BEATS);
        s_axis_tlast = (job_beat == current_job.last_beat);
        if (s_axis_tready) begin
          if (job_beat == 0) begin
            first_beat_ns.push_back($realtime + core_half_ns);
          end
          stream_beats_taken++;
          job_presenting = 1'b0;
          job_beat++;
          if (job_beat == current_job.beats) begin
            if (current_job.good) begin
              expected_bursts.push_back(current_job.burst);
              expected_zero_radius.push_back(current_job.zero_radius);
              expected_accepted++;
              if (current_job.zero_radius) begin
                expected_empty += windows_per_burst(ENGINES);
              end else begin
                expected_empty += stats_empty(current_job.burst);
                expected_capped += stats_capped(current_job.burst);
              end
            end else if (!current_job.open) begin
              expected_malformed++;
            end
            jobs_finished++;
            job_active = 1'b0;
          end
        end
      end
    end
  end

  // llr stream

  int     output_beat = 0;
  int     bursts_out = 0;
  int     beats_checked = 0;
  longint last_beat_edges [$];
  int     ready_permille = 1000;
  int     stall_ordinals [$];
  int     stall_beats [$];
  int     stall_lengths [$];
  int     stall_remaining = 0;
  bit     output_quiet = 1'b0;
  bit     held_valid = 1'b0;
  logic [63:0] held_data;
  logic   held_last;

  function automatic bit decide_ready();
    if (stall_remaining > 0) begin
      stall_remaining--;
      return 1'b0;
    end
    if (stall_ordinals.size() != 0 && m_axis_tvalid && bursts_out == stall_ordinals[0]
        && output_beat == stall_beats[0]) begin
      stall_remaining = stall_lengths[0] - 1;
      void'(stall_ordinals.pop_front());
      void'(stall_beats.pop_front());
      void'(stall_lengths.pop_front());
      return 1'b0;
    end
    if (ready_permille >= 1000) begin
      return 1'b1;
    end
    return random_below(ready_random, 1000) < ready_permille;
  endfunction

  always @(negedge clk_core) begin
    bit ready;
    if (!core_checks_on) begin
      m_axis_tready = 1'b1;
    end else if (core_flop_reset) begin
      if (s_axis_tready) begin
        report_error("s_axis_tready high while the core is in reset");
      end
      if (m_axis_tvalid) begin
        report_error("m_axis_tvalid high while the core is in reset");
      end
      expected_bursts.delete();
      expected_zero_radius.delete();
      expected_accepted = 0;
      expected_done = 0;
      expected_malformed = 0;
      expected_empty = 0;
      expected_capped = 0;
      output_beat = 0;
      held_valid = 1'b0;
      stall_remaining = 0;
      m_axis_tready = 1'b1;
    end else begin
      if (held_valid) begin
        if (!m_axis_tvalid) begin
          report_error("m_axis_tvalid fell before its beat was taken");
        end else if (m_axis_tdata != held_data || m_axis_tlast != held_last) begin
          report_error($sformatf("m_axis beat changed while stalled: %h to %h", held_data, m_axis_tdata));
        end
      end
      if (output_quiet && m_axis_tvalid) begin
        report_error("m_axis_tvalid high while no burst is in the design");
      end
      ready = decide_ready();
      m_axis_tready = ready;
      held_valid = m_axis_tvalid && !ready;
      held_data = m_axis_tdata;
      held_last = m_axis_tlast;
      if (m_axis_tvalid && ready) begin
        take_llr_beat();
      end
    end
  end

  function automatic void take_llr_beat();
    int          burst;
    logic [63:0] expected;
    if (expected_bursts.size() == 0) begin
      report_error($sformatf("LLR beat %h with no burst in flight", m_axis_tdata));
      return;
    end
    burst = expected_bursts[0];
    expected = expected_zero_radius[0] ? 64'd0 : llr_beat(burst, output_beat);
    if (m_axis_tdata !== expected) begin
      report_error($sformatf("burst %0d (output %0d) LLR beat %0d: got %h expected %h",
                             burst, bursts_out, output_beat, m_axis_tdata, expected));
    end
    if (m_axis_tlast !== (output_beat == LLR_BEATS - 1)) begin
      report_error($sformatf("burst %0d LLR beat %0d: tlast %0b", burst, output_beat, m_axis_tlast));
    end
    if (signs_loaded) begin
      check_signs(burst, output_beat, m_axis_tdata);
    end
    beats_checked++;
    output_beat++;
    if (output_beat == LLR_BEATS) begin
      output_beat = 0;
      void'(expected_bursts.pop_front());
      void'(expected_zero_radius.pop_front());
      expected_done++;
      bursts_out++;
      last_beat_edges.push_back(core_edges);
    end
  endfunction

  // ahb bus tracking and monitor

  bit            other_slave = 1'b0;
  bit            other_ready = 1'b1;
  bit            bus_active = 1'b0;
  access_kind_t  bus_kind = KIND_FABRIC;
  bit            bus_taken_in_reset = 1'b0;
  bit            bus_interrupted = 1'b0;
  int            bus_interrupt_cycle = 0;
  bit            bus_error_first = 1'b0;
  int            bus_cycle = 0;
  int            idle_reset_cycles = 0;

  function automatic access_kind_t access_kind(logic [11:0] address, logic [2:0] size);
    if (size != HSIZE_WORD || address[1:0] != 2'b00) begin
      return KIND_DECODE;
    end
    if (address == ADDRESS_ID || address == ADDRESS_FABSTAT || address == ADDRESS_ERRADDR) begin
      return KIND_FABRIC;
    end
    if (address >= ADDRESS_COEF && address < ADDRESS_ARM) begin
      return KIND_CORE;
    end
    if (address >= ADDRESS_ARM && address <= ADDRESS_CAPPED) begin
      return KIND_CORE;
    end
    return KIND_DECODE;
  endfunction

  // called at each rising clk_fabric edge, on signals that only the bench drives
  function automatic void track_bus();
    if (ahb_hready) begin
      bus_active = ahb_hsel && ahb_htrans[1];
      bus_kind = access_kind(ahb_haddr, ahb_hsize);
      bus_taken_in_reset = fabric_flop_reset;
      bus_interrupted = 1'b0;
      bus_error_first = 1'b0;
      bus_cycle = 0;
    end else if (bus_active) begin
      bus_cycle++;
      if (fabric_flop_reset && !bus_taken_in_reset && !bus_interrupted) begin
        bus_interrupted = 1'b1;
        bus_interrupt_cycle = bus_cycle;
      end
    end
  endfunction

  always @(negedge clk_fabric) begin
    ahb_hready = other_slave ? other_ready : ahb_hreadyout;
    if (fabric_checks_on) begin
      if (!bus_active) begin
        if (fabric_flop_reset) begin
          idle_reset_cycles++;
        end
        if (!ahb_hreadyout || ahb_hresp) begin
          report_error($sformatf("ahb: hreadyout %0b hresp %0b with no transfer in its data phase%s",
                                 ahb_hreadyout, ahb_hresp, fabric_flop_reset ? ", fabric in reset" : ""));
        end
      end else begin
        check_data_phase();
      end
    end
  end

  // a transfer sampled in the fabric reset, or one still waiting when the logic first
  // sees the reset, shows the first ERROR cycle in its next data cycle
  function automatic void check_data_phase();
    bit refused;
    refused = bus_taken_in_reset || bus_interrupted;
    if (bus_taken_in_reset && bus_cycle == 0 && !(ahb_hresp && !ahb_hreadyout)) begin
      report_error($sformatf("ahb: transfer sampled in the fabric reset has hreadyout %0b hresp %0b in its first data cycle, expected the first ERROR cycle",
                             ahb_hreadyout, ahb_hresp));
    end
    if (bus_interrupted && bus_cycle == bus_interrupt_cycle && !bus_error_first && !(ahb_hresp && !ahb_hreadyout)) begin
      report_error($sformatf("ahb: transfer waiting when the fabric reset began has hreadyout %0b hresp %0b in the next cycle, expected the first ERROR cycle",
                             ahb_hreadyout, ahb_hresp));
    end
    if (bus_interrupted && bus_cycle > bus_interrupt_cycle && !bus_error_first && ahb_hreadyout) begin
      report_error($sformatf("ahb: transfer waiting when the fabric reset began ended OKAY later, in data cycle %0d",
                             bus_cycle));
    end
    case ({ahb_hresp, ahb_hreadyout})
      2'b10: begin
        if (bus_error_first) begin
          report_error("ahb: ERROR first cycle repeated");
        end
        if (!refused && bus_kind == KIND_FABRIC) begin
          report_error("ahb: fabric register answered ERROR");
        end
        if (!refused && bus_kind == KIND_DECODE && bus_cycle != 0) begin
          report_error("ahb: wait state before a decode ERROR");
        end
        bus_error_first = 1'b1;
      end
      2'b11: begin
        if (!bus_error_first) begin
          report_error("ahb: ERROR response of one cycle");
        end
      end
      2'b00: begin
        if (bus_error_first) begin
          report_error("ahb: wait state after the first ERROR cycle");
        end
        if (!refused && bus_kind != KIND_CORE) begin
          report_error("ahb: wait state on a fabric register or a decode error");
        end
      end
      default: begin
        if (bus_error_first) begin
          report_error("ahb: OKAY after the first ERROR cycle");
        end
        if (!refused && bus_kind == KIND_DECODE) begin
          report_error("ahb: bad size, misaligned or unmapped transfer answered OKAY");
        end
      end
    endcase
  endfunction

  // ahb requests

  function automatic ahb_request_t read_any(logic [11:0] address, logic [2:0] size = HSIZE_WORD);
    ahb_request_t request;
    request.select = 1'b1;
    request.trans = HTRANS_NONSEQ;
    request.write = 1'b0;
    request.address = address;
    request.size = size;
    request.wdata = '0;
    request.expect_response = EXPECT_ANY;
    request.check_data = 1'b0;
    request.expected = '0;
    return request;
  endfunction

  function automatic ahb_request_t write_any(logic [11:0] address, logic [31:0] data,
                                             logic [2:0] size = HSIZE_WORD);
    ahb_request_t request;
    request = read_any(address, size);
    request.write = 1'b1;
    request.wdata = data;
    return request;
  endfunction

  function automatic ahb_request_t read_check(logic [11:0] address, logic [31:0] expected);
    ahb_request_t request;
    request = read_any(address);
    request.expect_response = EXPECT_OKAY;
    request.check_data = 1'b1;
    request.expected = expected;
    return request;
  endfunction

  function automatic ahb_request_t write_okay(logic [11:0] address, logic [31:0] data);
    ahb_request_t request;
    request = write_any(address, data);
    request.expect_response = EXPECT_OKAY;
    return request;
  endfunction

  function automatic ahb_request_t refused(ahb_request_t request);
    ahb_request_t result;
    result = request;
    result.expect_response = EXPECT_ERROR;
    return result;
  endfunction

  function automatic ahb_request_t modeled(ahb_request_t request);
    ahb_request_t result;
    result = request;
    result.expect_response = EXPECT_MODEL;
    return result;
  endfunction

  function automatic ahb_request_t quiet(logic select, logic [1:0] trans, logic write, logic [11:0] address);
    ahb_request_t request;
    request = write_any(address, '0);
    request.select = select;
    request.trans = trans;
    request.write = write;
    return request;
  endfunction

  function automatic logic [11:0] coef_address(int bank, int word);
    return ADDRESS_COEF + 12'(4 * (32 * bank + word));
  endfunction

  // ahb master

  // one master process serves every caller, so that its loop exists once in the build;
  // a caller hands over its requests and the first address phase is driven at once
  bit            ahb_owned = 1'b0;
  ahb_request_t  master_requests [$];
  ahb_response_t master_responses [$];
  string         master_label = "";
  bit            master_start = 1'b0;
  bit            master_busy = 1'b0;
  int            poll_cycles = 64;
  int            transfers_checked = 0;

  task automatic ahb_run(ref ahb_request_t requests[$], ref ahb_response_t responses[$], input string label);
    while (ahb_owned) begin
      @(negedge clk_fabric);
    end
    ahb_owned = 1'b1;
    master_requests = requests;
    master_label = label;
    master_busy = 1'b1;
    master_start = 1'b1;
    wait (!master_busy);
    responses = master_responses;
    ahb_owned = 1'b0;
  endtask

  task automatic ahb_check(ref ahb_request_t requests[$], input string label);
    ahb_response_t responses [$];
    ahb_run(requests, responses, label);
  endtask

  initial begin
    forever begin
      wait (master_start);
      master_start = 1'b0;
      serve_requests();
      master_busy = 1'b0;
    end
  end

  task automatic drive_address(input ahb_request_t request);
    ahb_hsel = request.select;
    ahb_htrans = request.trans;
    ahb_hwrite = request.write;
    ahb_haddr = request.address;
    ahb_hsize = request.size;
  endtask

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
  endtask

  // returns on a falling clk_fabric edge after the last data phase has ended
  task automatic serve_requests();
    int next;
    int active;
    int written;
    master_responses.delete();
    foreach (master_requests[i]) begin
      ahb_response_t blank;
      blank.taken = 1'b0;
      blank.error = 1'b0;
      blank.rdata = '0;
      blank.waits = 0;
      blank.address_edge = -1;
      blank.end_edge = -1;
      blank.access_class = CLASS_NORMAL;
      master_responses.push_back(blank);
    end
    next = 0;
    active = -1;
    written = -1;
    forever begin
      if (written >= 0) begin
        ahb_hwdata = master_requests[written].wdata;
        written = -1;
      end
      if (active >= 0) begin
        if (ahb_hreadyout) begin
          master_responses[active].error = ahb_hresp;
          master_responses[active].rdata = ahb_hrdata;
          master_responses[active].end_edge = fabric_edges;
          active = -1;
        end else begin
          master_responses[active].waits++;
        end
      end
      if (ahb_hreadyout) begin
        if (next < master_requests.size()) begin
          drive_address(master_requests[next]);
          if (master_requests[next].select && master_requests[next].trans[1]) begin
            active = next;
            master_responses[next].taken = 1'b1;
            master_responses[next].address_edge = fabric_edges;
            if (master_requests[next].write) begin
              written = next;
            end
          end
          next++;
        end else begin
          drive_idle();
        end
      end
      if (active < 0 && next >= master_requests.size()) begin
        break;
      end
      @(posedge clk_fabric);
      @(negedge clk_fabric);
    end
    @(posedge clk_fabric);
    @(negedge clk_fabric);
    drive_idle();
    foreach (master_responses[i]) begin
      ahb_response_t response;
      response = master_responses[i];
      if (response.taken) begin
        classify(master_requests[i], response);
        check_response(master_requests[i], response, i);
      end
      master_responses[i] = response;
    end
  endtask

  function automatic void classify(input ahb_request_t request, inout ahb_response_t response);
    longint first;
    first = response.address_edge;
    response.access_class = CLASS_NORMAL;
    if (fabric_reset_ring[int'(first % EDGE_RING)]) begin
      response.access_class = CLASS_IN_RESET;
    end else begin
      for (longint e = first + 1; e < response.end_edge; e++) begin
        if (fabric_reset_ring[int'(e % EDGE_RING)]) begin
          response.access_class = CLASS_INTERRUPTED;
        end
      end
    end

    // a fabric reset after the transfer clears the error register anyway
    if (fabric_last_reset_edge >= response.end_edge) begin
      return;
    end
    case (response.access_class)
      CLASS_NORMAL: begin
        if (response.error) begin
          errorlog_model = {1'b1, 19'd0, request.address};
          errorlog_known = 1'b1;
        end else if (request.write && request.address == ADDRESS_ERRADDR && request.size == HSIZE_WORD) begin
          errorlog_model = '0;
          errorlog_known = 1'b1;
        end
      end
      CLASS_INTERRUPTED: begin
        errorlog_known = 1'b0;
      end
      default: begin
      end
    endcase
  endfunction

  function automatic string direction(ahb_request_t request);
    string name;
    name = "read";
    if (request.write) begin
      name = "write";
    end
    return name;
  endfunction

  function automatic string response_name(bit error);
    string name;
    name = "OKAY";
    if (error) begin
      name = "ERROR";
    end
    return name;
  endfunction

  // register model for transfers judged by the state they find
  logic [1:0] armed_model = 2'b00;
  logic [1:0] armed_known = 2'b11;
  int         bursts_model = 0;
  int         refused_in_reset = 0;
  int         refused_waiting = 0;

  function automatic void check_modeled(ahb_request_t request, ahb_response_t response, string what);
    bit          want_error;
    logic [31:0] expected;
    logic [31:0] mask;
    int          bank;
    want_error = access_kind(request.address, request.size) == KIND_DECODE;
    if (!want_error && request.write && request.address >= ADDRESS_COEF && request.address < ADDRESS_ARM) begin
      bank = int'(request.address[7]);
      if (!armed_known[bank]) begin
        report_error({what, " went to a bank whose state the bench does not know"});
        return;
      end
      want_error = armed_model[bank];
    end
    if (response.error != want_error) begin
      report_error({what, " answered ", response_name(response.error), ", expected ", response_name(want_error)});
      return;
    end
    if (response.error) begin
      return;
    end
    if (request.write) begin
      if (request.address == ADDRESS_ARM) begin
        armed_model = armed_model | request.wdata[1:0];
        armed_known = armed_known | request.wdata[1:0];
      end
      return;
    end
    expected = '0;
    mask = '1;
    case (request.address)
      ADDRESS_ID:       expected = ID_VALUE;
      ADDRESS_FABSTAT:  expected = 32'h1;
      ADDRESS_ERRADDR: begin
        expected = errorlog_model;
        if (!errorlog_known || response.end_edge <= fabric_last_reset_edge) begin
          mask = '0;
        end
      end
      ADDRESS_ARM: begin
        expected = {30'd0, armed_model};
        mask = ~{30'd0, ~armed_known};
      end
      ADDRESS_BURSTS:   expected = 32'(bursts_model);
      ADDRESS_BADBURST: expected = '0;
      default: begin
        if (request.address >= ADDRESS_ARM) begin
          mask = '0;
        end
      end
    endcase
    if ((response.rdata & mask) !== (expected & mask)) begin
      report_error($sformatf("%s gave %h, expected %h under mask %h", what, response.rdata, expected, mask));
    end
  endfunction

  function automatic void check_response(ahb_request_t request, ahb_response_t response, int index);
    string what;
    if (request.expect_response == EXPECT_ANY) begin
      return;
    end
    transfers_checked++;
    what = $sformatf("%s: transfer %0d, %s of %h", master_label, index, direction(request), request.address);
    case (response.access_class)
      CLASS_IN_RESET: begin
        refused_in_reset++;
        if (!response.error) begin
          report_error({what, " was sampled in the fabric reset and answered OKAY"});
        end
      end
      CLASS_INTERRUPTED: begin
        refused_waiting++;
        if (!response.error) begin
          report_error({what, " was waiting when the fabric domain entered reset and answered OKAY"});
        end

        // the write may or may not have reached the core
        if (request.write && request.address == ADDRESS_ARM) begin
          armed_known = armed_known & ~(request.wdata[1:0] & ~armed_model);
        end
      end
      default: begin
        if (request.expect_response == EXPECT_MODEL) begin
          check_modeled(request, response, what);
        end else if (request.expect_response == EXPECT_ERROR) begin
          if (!response.error) begin
            report_error({what, " answered OKAY, expected ERROR"});
          end else if (access_kind(request.address, request.size) == KIND_DECODE && response.waits != 1) begin
            report_error($sformatf("%s took %0d cycles before its last ERROR cycle", what, response.waits));
          end
        end else if (response.error) begin
          report_error({what, " answered ERROR"});
        end else if (request.check_data && !request.write && response.rdata !== request.expected) begin
          report_error($sformatf("%s gave %h, expected %h", what, response.rdata, request.expected));
        end
      end
    endcase
  endfunction

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    ahb_request_t  requests [$];
    ahb_response_t responses [$];
    requests.push_back(read_any(address));
    ahb_run(requests, responses, "read");
    data = responses[0].rdata;
    error = responses[0].error;
  endtask

  task automatic check_errorlog(input string label);
    ahb_request_t requests [$];
    if (errorlog_known) begin
      requests.push_back(read_check(ADDRESS_ERRADDR, errorlog_model));
      ahb_check(requests, label);
    end
  endtask

  // banks

  // bank_words is a variable so that the loop below is not unrolled at every call
  int bank_words = BANK_WORDS;

  task automatic program_bank(input int bank, input int burst, input bit arm, input bit zero_radius = 1'b0);
    ahb_request_t requests [$];
    for (int i = 0; i < bank_words; i++) begin
      logic [27:0] word;
      word = bank_word(burst, i);
      if (zero_radius && i == 27) begin
        word = '0;
      end
      requests.push_back(write_okay(coef_address(bank, i), {4'd0, word}));
    end
    if (arm) begin
      requests.push_back(write_okay(ADDRESS_ARM, 32'(1 << bank)));
    end
    ahb_check(requests, $sformatf("bank %0d for burst %0d", bank, burst));
  endtask

  task automatic wait_bank_released(input int bank);
    logic [31:0] value;
    bit          error;
    forever begin
      ahb_read(ADDRESS_ARM, value, error);
      if (!error && !value[bank]) begin
        break;
      end
      repeat (poll_cycles) @(negedge clk_fabric);
    end
  endtask

  // a background process writes each planned burst's words into the bank that the
  // burst will take, as soon as that bank is released; the n-th good burst after a
  // core reset takes bank n mod 2
  int bank_plan [$];
  bit bank_plan_zero_radius [$];
  int bank_plan_ordinal = 0;

  function automatic void plan_banks(int first_burst, int count, int first_ordinal, bit zero_radius = 1'b0);
    bank_plan_ordinal = first_ordinal;
    for (int b = first_burst; b < first_burst + count; b++) begin
      bank_plan.push_back(b);
      bank_plan_zero_radius.push_back(zero_radius);
    end
  endfunction

  initial begin
    forever begin
      int burst;
      int bank;
      wait (bank_plan.size() != 0);
      burst = bank_plan[0];
      bank = bank_plan_ordinal % 2;
      wait_bank_released(bank);
      program_bank(bank, burst, 1'b1, bank_plan_zero_radius[0]);
      void'(bank_plan.pop_front());
      void'(bank_plan_zero_radius.pop_front());
      bank_plan_ordinal++;
    end
  end

  task automatic check_counters(input string label);
    ahb_request_t requests [$];
    requests = '{read_check(ADDRESS_BURSTS, 32'(expected_accepted % 65536)),
                 read_check(ADDRESS_DONE, 32'(expected_done % 65536)),
                 read_check(ADDRESS_BADBURST, 32'(expected_malformed % 65536)),
                 read_check(ADDRESS_EMPTY, 32'(expected_empty % 65536)),
                 read_check(ADDRESS_CAPPED, 32'(expected_capped % 65536))};
    ahb_check(requests, {label, " counters BURSTS, DONE, BADBURST, EMPTY, CAPPED"});
  endtask

  // common steps

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_output(input int bursts);
    waiting_for = $sformatf("%0d LLR bursts out", bursts);
    while (bursts_out < bursts) begin
      @(negedge clk_core);
    end
  endtask

  task automatic start_up();
    ahb_request_t requests [$];
    logic [31:0]  value;
    bit           error;
    int           tries;
    waiting_for = "reset";
    repeat (6) @(negedge clk_fabric);
    #0.3;
    rst_fabric_n = 1'b1;
    repeat (7) @(negedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk_fabric);
    waiting_for = "core ready";
    tries = 0;
    forever begin
      ahb_read(ADDRESS_FABSTAT, value, error);
      if (!error && value == 32'h1) begin
        break;
      end
      tries++;
      if (tries == 100) begin
        report_error($sformatf("FABSTAT still %h after the resets", value));
        break;
      end
      repeat (8) @(negedge clk_fabric);
    end
    requests = '{read_check(ADDRESS_ID, ID_VALUE), read_check(ADDRESS_ERRADDR, 32'h0),
                 read_check(ADDRESS_ARM, 32'h0), read_check(ADDRESS_STATUS, 32'h0)};
    ahb_check(requests, "start");
    check_counters("start");
  endtask

  task automatic finish_test();
    ahb_request_t requests [$];
    waiting_for = "drain";
    while (stream_jobs.size() != 0 || job_active || expected_bursts.size() != 0) begin
      @(negedge clk_core);
    end
    ready_permille = 1000;
    wait_core_cycles(200);
    waiting_for = "final register checks";
    check_counters("end");
    requests = '{read_check(ADDRESS_STATUS, 32'h0),
                 read_check(ADDRESS_ARM, 32'(expected_accepted % 2) << 8)};
    ahb_check(requests, "end");
    check_errorlog("end ERRADDR");
    $display("checked %0d LLR bursts (%0d beats), %0d sample bursts cut by a core reset, %0d malformed bursts, %0d AHB responses",
             bursts_out, beats_checked, jobs_aborted, expected_malformed, transfers_checked);
    finish_verdict();
  endtask

  function automatic string vector_case(string test);
    case (test)
      "core_reset", "malformed", "ahb", "random": return "random";
      "backpressure": return "alternate";
      "isi": return "isi";
      "sensitive": return "sensitive";
      "review": return "review";
      default: return "workload";
    endcase
  endfunction

  // tests

  task automatic test_workload();
    int  windows;
    real mean_cycles;
    if (burst_count < 5) begin
      finish_fail("workload needs at least five bursts");
      return;
    end
    windows = windows_per_burst(ENGINES);
    for (int b = 0; b < burst_count; b++) begin
      if (stats_capped(b) != windows) begin
        finish_fail($sformatf("workload burst %0d caps %0d of %0d windows", b, stats_capped(b), windows));
        return;
      end
    end
    for (int b = 0; b < burst_count; b++) begin
      push_job(b);
    end
    plan_banks(0, burst_count, 0);
    wait_output(burst_count);
    mean_cycles = real'(last_beat_edges[burst_count - 1] - last_beat_edges[2]) / real'(burst_count - 3);
    $display("FIGURE burst_cycles %0d", int'(mean_cycles + 0.5));
    if (mean_cycles > real'(burst_cycles_limit(ENGINES))) begin
      report_error($sformatf("%0.1f cycles a burst at full load, more than %0d", mean_cycles,
                             burst_cycles_limit(ENGINES)));
    end
  endtask

  task automatic test_quarter();
    longint first_edge;
    if (burst_count < 4) begin
      finish_fail("quarter load needs four bursts");
      return;
    end
    poll_cycles = 400;
    plan_banks(0, 4, 0);
    first_edge = core_edges + 1000;
    for (int k = 0; k < 4; k++) begin
      push_job(k, SAMPLE_BEATS, SAMPLE_BEATS - 1, first_edge + longint'(k) * QUARTER_CYCLES);
    end
    wait_output(4);
    for (int k = 1; k < 4; k++) begin
      if (first_beat_ns[k] - first_beat_ns[k - 1] > (QUARTER_CYCLES + 100) * 2.0 * core_half_ns) begin
        report_error($sformatf("quarter load burst %0d was taken late", k));
      end
    end
    $display("FIGURE quarter_start_ns %0d", int'(first_beat_ns[1]));
    $display("FIGURE quarter_end_ns %0d", int'(first_beat_ns[3]));
  endtask

  task automatic test_idle();
    ahb_request_t requests [$];
    real          start_ns;
    real          end_ns;
    program_bank(0, 0, 1'b1);
    requests = '{read_check(ADDRESS_STATUS, 32'h0), read_check(ADDRESS_ARM, 32'h1)};
    ahb_check(requests, "before idle");
    wait_core_cycles(200);
    waiting_for = "idle window";
    output_quiet = 1'b1;
    start_ns = $realtime;
    for (int i = 0; i < IDLE_CYCLES; i++) begin
      @(negedge clk_core);
      if (s_axis_tvalid || ahb_hsel) begin
        report_error("the bench drove traffic in the idle window");
      end
    end
    end_ns = $realtime;
    output_quiet = 1'b0;
    $display("FIGURE idle_start_ns %0d", int'(start_ns));
    $display("FIGURE idle_end_ns %0d", int'(end_ns));
    check_counters("after idle");
    push_job(0);
    wait_output(1);
  endtask

  task automatic core_reset_pulse(input int low_cycles, input bit access_in_reset);
    ahb_request_t requests [$];
    @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b0;
    fork
      begin
        repeat (low_cycles) @(posedge clk_core);
        #0.2;
        rst_core_n = 1'b1;
      end
      if (access_in_reset) begin
        repeat (15) @(negedge clk_fabric);
        requests = '{refused(read_any(ADDRESS_ARM)), refused(write_any(ADDRESS_ARM, 32'h3)),
                     refused(read_any(ADDRESS_BURSTS))};
        ahb_check(requests, "core register access in the core reset");
        if (rst_core_n) begin
          report_error("the core reset ended before the accesses in it");
        end
      end
    join
  endtask

  // the domain leaves reset at the second rising edge after the pin rises, and the
  // access is driven just after that edge so that the next clk_fabric edge takes it
  task automatic access_after_core_reset(input ahb_request_t request, output ahb_response_t response);
    ahb_request_t  requests [$];
    ahb_response_t responses [$];
    repeat (2) @(posedge clk_core);
    #0.1;
    requests.push_back(request);
    ahb_run(requests, responses, "access in the first cycle after the core reset");
    response = responses[0];
    $display("%s of %h in the first clk_fabric cycle after the core reset answered %s", direction(request),
             request.address, response_name(response.error));
  endtask

  task automatic recover_after_core_reset(input logic [31:0] armed, input string label, input bit rearm = 1'b1);
    ahb_request_t requests [$];
    logic [31:0]  value;
    bit           error;
    int           tries;
    tries = 0;
    waiting_for = {label, ": core ready after reset"};
    forever begin
      ahb_read(ADDRESS_ARM, value, error);
      if (!error) begin
        break;
      end
      tries++;
      if (tries == 200) begin
        report_error({label, ": core registers answered ERROR long after the core reset"});
        return;
      end
      repeat (4) @(negedge clk_fabric);
    end
    if (value !== armed) begin
      report_error($sformatf("%s: ARM after the core reset %h, expected %h", label, value, armed));
    end
    check_counters({label, " after the core reset"});
    if (rearm) begin
      requests = '{write_okay(ADDRESS_ARM, 32'h3), read_check(ADDRESS_ARM, 32'h3)};
      ahb_check(requests, {label, " re-arm"});
    end
  endtask

  task automatic test_core_reset();
    ahb_response_t response;
    int            finished_mark;
    if (burst_count < 4) begin
      finish_fail("the core reset test needs four bursts");
      return;
    end
    program_bank(0, 0, 1'b1);
    program_bank(1, 1, 1'b1);
    push_job(0);
    push_job(1);

    // reset while the first burst's LLRs leave
    waiting_for = "first LLR beats";
    while (!(bursts_out == 0 && output_beat >= 10)) begin
      @(negedge clk_core);
    end
    core_reset_pulse(150, 1'b1);
    access_after_core_reset(read_any(ADDRESS_ARM), response);
    if (!response.error && response.rdata !== 32'h0) begin
      report_error($sformatf("ARM read just after the core reset gave %h", response.rdata));
    end
    recover_after_core_reset(32'h0, "reset during output");
    push_job(0);
    push_job(1);

    // reset in the middle of the second burst's samples
    waiting_for = "second burst samples";
    finished_mark = jobs_finished;
    while (!(jobs_finished >= finished_mark + 1 && job_active && job_beat >= 80)) begin
      @(negedge clk_core);
    end
    core_reset_pulse(200, 1'b1);
    access_after_core_reset(write_any(ADDRESS_ARM, 32'h1), response);
    recover_after_core_reset(response.error ? 32'h0 : 32'h1, "reset during input");
    push_job(0);
    push_job(1);

    // short reset with both bursts in the design
    waiting_for = "both bursts taken";
    finished_mark = jobs_finished;
    while (jobs_finished < finished_mark + 2) begin
      @(negedge clk_core);
    end
    wait_core_cycles(400);
    $display("short core reset with %0d bursts in the design and %0d LLR beats out of the first",
             expected_bursts.size(), output_beat);
    core_reset_pulse(1, 1'b0);
    access_after_core_reset(read_any(ADDRESS_BURSTS), response);
    if (!response.error && response.rdata !== 32'h0) begin
      report_error($sformatf("BURSTS read just after the core reset gave %h", response.rdata));
    end
    recover_after_core_reset(32'h0, "short reset");

    // traffic resumes from bank 0
    push_job(0);
    push_job(1);
    push_job(2);
    push_job(3);
    plan_banks(2, 2, 2);
    short_burst_after_core_reset();
  endtask

  // the front end sends the rest of a burst that a core reset cut after 100 beats
  task automatic short_burst_after_core_reset();
    ahb_request_t requests [$];
    int           taken_mark;
    int           finished_mark;
    waiting_for = "bursts before the short burst";
    while (stream_jobs.size() != 0 || job_active || expected_bursts.size() != 0 || bank_plan.size() != 0) begin
      @(negedge clk_core);
    end
    program_bank(0, 4, 1'b1);
    finished_mark = jobs_finished;
    push_job(4, 100, -1);
    waiting_for = "100 beats of burst 4";
    while (jobs_finished == finished_mark) begin
      @(negedge clk_core);
    end
    wait_core_cycles(20);
    core_reset_pulse(20, 1'b0);
    recover_after_core_reset(32'h0, "reset after 100 beats", 1'b0);

    // the rest of the burst waits for bank 0, is dropped and leaves bank 0 armed
    taken_mark = stream_beats_taken;
    finished_mark = jobs_finished;
    push_job(4, SAMPLE_BEATS - 100, SAMPLE_BEATS - 101, 0, 100);
    wait_core_cycles(400);
    if (stream_beats_taken != taken_mark) begin
      report_error($sformatf("%0d beats of the short burst taken before bank 0 was armed",
                             stream_beats_taken - taken_mark));
    end
    program_bank(0, 2, 1'b1);
    waiting_for = "the short burst";
    while (jobs_finished == finished_mark) begin
      @(negedge clk_core);
    end
    wait_core_cycles(300);
    requests = '{read_check(ADDRESS_ARM, 32'h1), read_check(ADDRESS_BADBURST, 32'h1),
                 read_check(ADDRESS_BURSTS, 32'h0)};
    ahb_check(requests, "ARM, BADBURST and BURSTS after the short burst");

    // a whole burst then takes bank 0
    push_job(2);
    wait_output(bursts_out + 1);
  endtask

  task automatic fabric_pulse(input real delay_ns, input real low_ns);
    #(delay_ns);
    rst_fabric_n = 1'b0;
    #(low_ns);
    rst_fabric_n = 1'b1;
  endtask

  // a fabric reset with the bus idle, then requests whose first address phase is sampled
  // at the given rising edge after the pin rises
  task automatic fabric_sequence(input int start_cycle, input real low_ns, input ahb_request_t requests[$],
                                 input string what);
    ahb_response_t responses [$];
    string         label;
    int            edges_low;
    access_class_t planned;
    label = $sformatf("%s from cycle %0d after rst_fabric_n rises, low %0.1f ns", what, start_cycle, low_ns);

    // the pin falls 0.95 ns before a rising edge, and the logic sees the reset from the
    // third edge after the fall to the second after the rise, so after a pin low over one
    // edge the first edge after the rise comes before the reset
    edges_low = int'($floor((low_ns - 0.95) / 2.5)) + 1;
    planned = (start_cycle <= 2 && edges_low + start_cycle >= 3) ? CLASS_IN_RESET : CLASS_NORMAL;
    @(negedge clk_fabric);
    fabric_pulse(0.3, low_ns);
    if (start_cycle > 1) begin
      repeat (start_cycle - 1) @(posedge clk_fabric);
      #0.2;
    end
    ahb_run(requests, responses, label);
    if (responses[0].access_class != planned
        && !(planned == CLASS_NORMAL && start_cycle <= 2 && responses[0].access_class == CLASS_INTERRUPTED)) begin
      report_error({label, ": first transfer sampled ", responses[0].access_class.name()});
    end
    repeat (4) @(negedge clk_fabric);
  endtask

  // the pin falls just before the address phase is sampled, so the logic sees the reset
  // two edges later while the core access still waits
  task automatic core_access_into_reset(input ahb_request_t request, input string what);
    ahb_request_t  requests [$];
    ahb_response_t responses [$];
    requests = '{modeled(request)};
    @(negedge clk_fabric);
    fork
      fabric_pulse(0.3, 20.0);
      ahb_run(requests, responses, what);
    join
    if (responses[0].access_class != CLASS_INTERRUPTED) begin
      report_error({what, ": the core access was not waiting when the fabric domain entered reset"});
    end
    repeat (4) @(negedge clk_fabric);
    requests = '{modeled(read_any(ADDRESS_ARM)), modeled(read_any(ADDRESS_ERRADDR))};
    ahb_check(requests, {what, ", read back"});
  endtask

  task automatic test_fabric_reset();
    ahb_request_t  requests [$];
    ahb_request_t  decode_then_log [$];
    ahb_request_t  log_write [$];
    ahb_response_t responses [$];
    logic [31:0]   value;
    bit            error;
    int            storm_start_out;
    int            idle_mark;
    logic [11:0]   interrupted_addresses [$];
    logic [11:0]   follow_addresses [$];
    if (burst_count < 4) begin
      finish_fail("the fabric reset test needs four bursts");
      return;
    end
    ready_permille = 500;
    program_bank(0, 0, 1'b1);
    program_bank(1, 1, 1'b1);
    push_job(0);
    push_job(1);
    waiting_for = "both banks loaded";
    forever begin
      ahb_read(ADDRESS_ARM, value, error);
      if (!error && value == 32'h0) begin
        break;
      end
      repeat (16) @(negedge clk_fabric);
    end
    program_bank(0, 2, 1'b0);
    program_bank(1, 3, 1'b0);
    armed_model = 2'b00;
    armed_known = 2'b11;
    bursts_model = 2;
    storm_start_out = bursts_out;
    if (storm_start_out >= 2) begin
      report_error("the bursts had left before the fabric resets began");
    end
    waiting_for = "fabric resets";

    // idle bus through a reset
    idle_mark = idle_reset_cycles;
    @(negedge clk_fabric);
    fabric_pulse(0.3, 30.0);
    repeat (4) @(negedge clk_fabric);
    if (idle_reset_cycles - idle_mark < 12) begin
      report_error($sformatf("only %0d idle cycles checked in a fabric reset of 30 ns", idle_reset_cycles - idle_mark));
    end

    // transfers sampled in the reset are refused and change nothing; the first is
    // sampled at the first edge at which the logic sees the reset
    @(negedge clk_fabric);
    fork
      fabric_pulse(0.3, 40.0);
      begin
        repeat (2) @(negedge clk_fabric);
        requests = '{modeled(write_any(ADDRESS_ARM, 32'h2)),
                     modeled(write_any(coef_address(1, 16), {4'd0, ~bank_word(3, 16)})),
                     modeled(read_any(12'h00c)), modeled(read_any(ADDRESS_ID)), modeled(read_any(ADDRESS_ARM)),
                     modeled(write_any(ADDRESS_ERRADDR, 32'h0))};
        ahb_run(requests, responses, "transfers in the fabric reset");
        foreach (responses[i]) begin
          if (responses[i].access_class != CLASS_IN_RESET) begin
            report_error($sformatf("transfer %0d meant for the fabric reset was sampled %s", i,
                                   responses[i].access_class.name()));
          end
        end
      end
    join
    repeat (4) @(negedge clk_fabric);
    requests = '{read_check(ADDRESS_ARM, 32'h0), read_check(ADDRESS_ERRADDR, 32'h0)};
    ahb_check(requests, "after transfers refused in the fabric reset");

    // first transfer at the first, second or third edge after the pin rises; a pin low
    // for 2.9, 5.4 or 7.9 ns spans one, two or three clk_fabric edges
    decode_then_log = '{modeled(read_any(12'h00c)), modeled(read_any(ADDRESS_ERRADDR)),
                        modeled(write_any(ADDRESS_ERRADDR, 32'hffff_ffff)), modeled(read_any(ADDRESS_ERRADDR)),
                        modeled(read_any(ADDRESS_ID))};
    log_write = '{modeled(write_any(ADDRESS_ERRADDR, 32'h0)), modeled(read_any(ADDRESS_ERRADDR)),
                  modeled(read_any(ADDRESS_FABSTAT)), modeled(read_any(ADDRESS_ID))};
    fabric_sequence(1, 2.9, decode_then_log, "decode error and ERRADDR");
    fabric_sequence(2, 5.4, decode_then_log, "decode error and ERRADDR");
    fabric_sequence(3, 7.9, decode_then_log, "decode error and ERRADDR");
    fabric_sequence(1, 7.9, log_write, "ERRADDR write");
    fabric_sequence(3, 2.9, log_write, "ERRADDR write");
    fabric_sequence(1, 2.9, '{modeled(read_any(ADDRESS_ID)), modeled(read_any(ADDRESS_ARM))}, "ID read");
    fabric_sequence(3, 5.3, '{modeled(read_any(ADDRESS_ID)), modeled(read_any(ADDRESS_ARM))}, "ID read");

    // bank words written at these edges show in the LLRs of bursts 2 and 3
    fabric_sequence(2, 2.9, '{modeled(write_any(coef_address(1, 16), {4'd0, ~bank_word(3, 16)})),
                              modeled(read_any(ADDRESS_ARM))}, "bank 1 word 16 write");
    fabric_sequence(1, 5.3, '{modeled(write_any(coef_address(1, 21), {4'd0, ~bank_word(3, 21)})),
                              modeled(read_any(ADDRESS_ARM))}, "bank 1 word 21 write");
    requests = '{write_okay(coef_address(0, 16), {4'd0, ~bank_word(2, 16)})};
    ahb_check(requests, "bank 0 word 16 spoiled");
    fabric_sequence(3, 5.4, '{modeled(write_any(coef_address(0, 16), {4'd0, bank_word(2, 16)})),
                              modeled(read_any(ADDRESS_ARM))}, "bank 0 word 16 restored");

    // ARM written at these edges
    fabric_sequence(1, 2.9, '{modeled(write_any(ADDRESS_ARM, 32'h1)), modeled(read_any(ADDRESS_ARM))}, "ARM write");
    fabric_sequence(2, 7.8, '{modeled(write_any(ADDRESS_ARM, 32'h2)), modeled(read_any(ADDRESS_ARM))}, "ARM write");

    // core writes waiting when the domain enters reset
    core_access_into_reset(write_any(ADDRESS_ARM, 32'h1), "ARM write into the fabric reset");
    core_access_into_reset(write_any(coef_address(1, 17), {4'd0, bank_word(3, 17)}),
                           "bank 1 word 17 write into the fabric reset");

    fabric_sequence(3, 2.9, '{modeled(write_any(ADDRESS_ARM, 32'h1)), modeled(read_any(ADDRESS_ARM))}, "ARM write");
    fabric_sequence(3, 5.3, '{modeled(write_any(ADDRESS_ARM, 32'h2)), modeled(read_any(ADDRESS_ARM))}, "ARM write");
    requests = '{read_check(ADDRESS_ARM, 32'h3)};
    ahb_check(requests, "both banks armed before the resets during core accesses");

    // resets at every phase of a core access, then reads of other registers
    interrupted_addresses = '{ADDRESS_ARM, ADDRESS_BURSTS, coef_address(0, 3), ADDRESS_BADBURST,
                              coef_address(1, 26), ADDRESS_ARM, ADDRESS_COEF, ADDRESS_BURSTS};
    follow_addresses = '{ADDRESS_BURSTS, ADDRESS_ARM, ADDRESS_ARM, ADDRESS_ID, ADDRESS_BURSTS, ADDRESS_ERRADDR,
                         ADDRESS_ARM, ADDRESS_FABSTAT};
    for (int i = 0; i < 16; i++) begin
      logic [11:0]  address;
      ahb_request_t interrupted;
      int           phase;
      real          offset_ns;
      real          low_ns;
      address = interrupted_addresses[i % 8];
      if (address < ADDRESS_ARM) begin
        interrupted = write_any(address, {4'd0, ~bank_word(2 + int'(address[7]), int'(address[6:2]))});
      end else if (i % 8 == 5) begin
        interrupted = write_any(ADDRESS_ARM, 32'h3);
      end else begin
        interrupted = read_any(address);
      end
      phase = i % 8;
      offset_ns = 0.3 + 0.7 * real'(i % 3);
      low_ns = (i < 8) ? 2.6 : 6.1;
      requests = '{modeled(interrupted)};
      @(negedge clk_fabric);
      fork
        ahb_check(requests, $sformatf("core access %0d with a fabric reset", i));
        begin
          @(posedge clk_fabric);
          repeat (phase) @(posedge clk_fabric);
          fabric_pulse(offset_ns, low_ns);
        end
      join
      while (!rst_fabric_n) begin
        @(negedge clk_fabric);
      end
      repeat (3) @(negedge clk_fabric);
      requests = '{modeled(read_any(follow_addresses[i % 8])),
                   modeled(read_any(address == ADDRESS_ARM ? ADDRESS_BURSTS : ADDRESS_ARM))};
      ahb_check(requests, $sformatf("reads after fabric reset %0d", i));
    end
    check_errorlog("ERRADDR after the fabric resets");
    $display("fabric resets ran while LLR bursts %0d to %0d left, %0d transfers refused in reset, %0d ended by it",
             storm_start_out, bursts_out, refused_in_reset, refused_waiting);

    // the banks armed in the resets hold bursts 2 and 3
    push_job(2);
    push_job(3);
  endtask

  task automatic test_backpressure();
    for (int b = 1; b < burst_count; b++) begin
      if (stats_subchannel(b) == stats_subchannel(b - 1)) begin
        finish_fail("the alternate vectors do not alternate the sub-channel");
        return;
      end
    end
    ready_permille = 600;

    // the first stall outlasts five windows, so that both engines fill their leaf rings
    // and start a window while their write-back waits
    stall_ordinals = '{0, 1, 3};
    stall_beats = '{0, LLR_BEATS - 1, 10};
    stall_lengths = '{4000, 1000, 1000};
    for (int b = 0; b < burst_count; b++) begin
      push_job(b);
    end
    plan_banks(0, burst_count, 0);
    wait_output(burst_count);
    if (stall_ordinals.size() != 0) begin
      report_error("a planned output stall never happened");
    end
  endtask

  task automatic test_malformed();
    if (burst_count < 3) begin
      finish_fail("the malformed test needs three bursts");
      return;
    end
    plan_banks(0, 3, 0);
    push_job(0, 100, 99);
    push_job(0);
    push_job(1, SAMPLE_BEATS + 20, SAMPLE_BEATS + 19);
    push_job(1);
    push_job(2, 1, 0);
    push_job(1, SAMPLE_BEATS + 1, SAMPLE_BEATS);
    push_job(2, SAMPLE_BEATS - 1, SAMPLE_BEATS - 2);
    push_job(2);
    wait_output(3);
    test_prefilter_pace();
  endtask

  // radius 0 ends every window empty after 33 visits, 121 cycles with the write-back, so
  // even a single engine needs only 1,210 cycles a burst and the bursts follow at the
  // prefilter's pace
  task automatic test_prefilter_pace();
    int  first_out;
    real mean_cycles;
    if (burst_count < 4) begin
      finish_fail("the prefilter pace needs four bursts");
      return;
    end
    first_out = bursts_out;
    plan_banks(0, burst_count, expected_accepted, 1'b1);
    for (int b = 0; b < burst_count; b++) begin
      push_job(.burst(b), .zero_radius(1'b1));
    end
    wait_output(first_out + burst_count);
    mean_cycles = real'(last_beat_edges[first_out + burst_count - 1] - last_beat_edges[first_out + 2])
                / real'(burst_count - 3);
    $display("bursts with empty windows took %0.1f cycles each", mean_cycles);
    if (mean_cycles > real'(PREFILTER_BURST_CYCLES)) begin
      report_error($sformatf("%0.1f cycles a burst while every window is empty, more than the prefilter's %0d",
                             mean_cycles, PREFILTER_BURST_CYCLES));
    end
  endtask

  task automatic test_ahb();
    ahb_request_t requests [$];
    logic [11:0]  unmapped [$];
    logic [31:0]  value;
    bit           error;

    // fabric registers back to back
    requests = '{read_check(ADDRESS_ID, ID_VALUE), read_check(ADDRESS_FABSTAT, 32'h1),
                 read_check(ADDRESS_ERRADDR, 32'h0), read_check(ADDRESS_ID, ID_VALUE)};
    ahb_check(requests, "fabric reads back to back");

    // bad size, misaligned and unmapped transfers, each followed by ERRADDR
    requests.delete();
    for (int size = 0; size < 8; size++) begin
      if (3'(size) != HSIZE_WORD) begin
        requests.push_back(refused(read_any(ADDRESS_ID, 3'(size))));
        requests.push_back(read_check(ADDRESS_ERRADDR, 32'h8000_0000));
      end
    end
    requests.push_back(refused(write_any(ADDRESS_ARM, 32'h3, 3'b000)));
    requests.push_back(read_check(ADDRESS_ERRADDR, 32'h8000_0200));
    requests.push_back(refused(write_any(ADDRESS_ERRADDR, 32'h0, 3'b011)));
    requests.push_back(read_check(ADDRESS_ERRADDR, 32'h8000_0008));
    requests.push_back(refused(read_any(ADDRESS_BURSTS, 3'b001)));
    requests.push_back(refused(read_any(12'h001)));
    requests.push_back(read_check(ADDRESS_ERRADDR, 32'h8000_0001));
    requests.push_back(refused(read_any(12'h206)));
    requests.push_back(refused(write_any(12'h202, 32'h3)));
    requests.push_back(read_check(ADDRESS_ERRADDR, 32'h8000_0202));
    unmapped = '{12'h00c, 12'h010, 12'h0fc, 12'h21c, 12'h220, 12'h3fc, 12'h400, 12'h800, 12'hffc};
    foreach (unmapped[i]) begin
      requests.push_back(refused(read_any(unmapped[i])));
      requests.push_back(read_check(ADDRESS_ERRADDR, {1'b1, 19'd0, unmapped[i]}));
      requests.push_back(refused(write_any(unmapped[i], 32'hffff_ffff)));
    end
    requests.push_back(read_check(ADDRESS_ARM, 32'h0));
    ahb_check(requests, "refused transfers");

    // a write then a read of the same register, and an ERROR between reads
    requests = '{write_okay(ADDRESS_ERRADDR, 32'h1234_5678), read_check(ADDRESS_ERRADDR, 32'h0),
                 refused(read_any(12'h010)), read_check(ADDRESS_ERRADDR, 32'h8000_0010),
                 read_check(ADDRESS_ID, ID_VALUE)};
    ahb_check(requests, "ERRADDR write then read");

    // IDLE and BUSY with hsel high, and hsel low, take nothing
    requests = '{quiet(1'b1, HTRANS_IDLE, 1'b1, ADDRESS_ERRADDR), quiet(1'b1, HTRANS_BUSY, 1'b1, ADDRESS_ERRADDR),
                 quiet(1'b1, HTRANS_IDLE, 1'b0, 12'h00c), quiet(1'b1, HTRANS_BUSY, 1'b0, 12'h00c),
                 quiet(1'b0, HTRANS_NONSEQ, 1'b1, ADDRESS_ERRADDR), quiet(1'b0, HTRANS_NONSEQ, 1'b0, 12'h00c),
                 read_check(ADDRESS_ERRADDR, 32'h8000_0010)};
    ahb_check(requests, "IDLE, BUSY and deselected transfers");

    // another slave holds hready low over a selected transfer
    @(negedge clk_fabric);
    other_ready = 1'b0;
    other_slave = 1'b1;
    ahb_hready = 1'b0;
    drive_address(write_any(ADDRESS_ERRADDR, 32'h0));
    repeat (3) @(negedge clk_fabric);
    drive_address(read_any(12'h00c));
    repeat (3) @(negedge clk_fabric);
    drive_idle();
    other_slave = 1'b0;
    other_ready = 1'b1;
    ahb_hready = ahb_hreadyout;
    repeat (2) @(negedge clk_fabric);
    requests = '{read_check(ADDRESS_ERRADDR, 32'h8000_0010)};
    ahb_check(requests, "ERRADDR after transfers with hready low");

    // core registers back to back and writes to read-only registers
    requests = '{read_check(ADDRESS_ARM, 32'h0), read_check(ADDRESS_BURSTS, 32'h0),
                 read_check(coef_address(0, 1), 32'h0), read_check(ADDRESS_ID, ID_VALUE),
                 read_check(ADDRESS_DONE, 32'h0), read_check(ADDRESS_BADBURST, 32'h0),
                 read_check(ADDRESS_EMPTY, 32'h0), read_check(ADDRESS_CAPPED, 32'h0),
                 read_check(ADDRESS_STATUS, 32'h0)};
    ahb_check(requests, "core reads back to back");
    requests = '{write_okay(ADDRESS_ID, 32'h0), write_okay(ADDRESS_FABSTAT, 32'h0),
                 write_okay(ADDRESS_BURSTS, 32'h5), write_okay(ADDRESS_STATUS, 32'h7),
                 write_okay(ADDRESS_CAPPED, 32'h9), read_check(ADDRESS_ID, ID_VALUE),
                 read_check(ADDRESS_FABSTAT, 32'h1), read_check(ADDRESS_BURSTS, 32'h0),
                 read_check(ADDRESS_STATUS, 32'h0), read_check(ADDRESS_CAPPED, 32'h0)};
    ahb_check(requests, "writes to read-only registers");

    // armed banks refuse writes and keep their words
    program_bank(0, 0, 1'b1);
    requests = '{write_okay(ADDRESS_ARM, 32'h1), read_check(ADDRESS_ARM, 32'h1),
                 refused(write_any(coef_address(0, 3), {4'd0, ~bank_word(0, 3)})),
                 read_check(ADDRESS_ERRADDR, {20'h80000, coef_address(0, 3)}),
                 refused(write_any(coef_address(0, 26), 32'h0000_0101))};
    ahb_check(requests, "armed bank 0");
    program_bank(1, 1, 1'b0);
    requests = '{refused(write_any(coef_address(1, 5), 32'h0, 3'b001)),
                 refused(write_any(coef_address(1, 6) + 12'd2, 32'h0)),
                 write_okay(ADDRESS_ARM, 32'h2), read_check(ADDRESS_ARM, 32'h3),
                 read_check(coef_address(1, 6), 32'h0),
                 refused(write_any(coef_address(1, 27), 32'h0000_0001)),
                 refused(write_any(coef_address(1, 28), {31'd0, ~bank_word(1, 28)[0]})),
                 read_check(ADDRESS_ERRADDR, {20'h80000, coef_address(1, 28)})};
    ahb_check(requests, "armed bank 1");

    // the bursts show the banks unchanged
    push_job(0);
    push_job(1);
    waiting_for = "status while busy";
    while (jobs_finished < 2) begin
      @(negedge clk_core);
    end
    wait_core_cycles(300);
    ahb_read(ADDRESS_STATUS, value, error);
    if (error || value[31:4] != '0 || value[3:0] == 4'h0) begin
      report_error($sformatf("STATUS while both bursts are in the design read %h", value));
    end
    test_release_race();
  endtask

  // coefficient writes run back to back into a bank from its burst's last beat until the
  // release lets one through; a write answered ERROR must not change its word, so the same
  // burst taken again from the bank, with only the words written after the release put
  // back, must give the same LLRs
  task automatic test_release_race();
    ahb_request_t  requests [$];
    ahb_response_t responses [$];
    int            written [$];
    int            restore [$];
    int            word;
    int            refused_total;
    int            races_straddled;
    if (burst_count < 4) begin
      finish_fail("the release race needs four bursts");
      return;
    end
    for (int bank = 0; bank < 2; bank++) begin
      wait_bank_released(bank);
      program_bank(bank, 2 + bank, 1'b1);
    end
    word = 0;
    refused_total = 0;
    races_straddled = 0;
    for (int race = 0; race < RELEASE_RACES; race++) begin
      int bank;
      int burst;
      int finished_mark;
      int refused_here;
      bit released;
      bank = race % 2;
      burst = 2 + bank;
      finished_mark = jobs_finished;
      push_job(burst);
      waiting_for = $sformatf("the last beat of release race %0d", race);
      while (jobs_finished == finished_mark) begin
        @(negedge clk_core);
      end

      // a refused write takes eight clk_fabric cycles, 17 core cycles, and the start moves
      // by seven core cycles a race, so the writes meet the release at every phase
      repeat ((7 * race) % 17) @(negedge clk_core);
      released = 1'b0;
      refused_here = 0;
      restore.delete();
      waiting_for = $sformatf("the release of bank %0d in release race %0d", bank, race);
      while (!released) begin
        requests.delete();
        written.delete();
        for (int i = 0; i < 4; i++) begin
          requests.push_back(write_any(coef_address(bank, word), {4'd0, ~bank_word(burst, word)}));
          written.push_back(word);
          word = (word + 1) % 30;
        end
        ahb_run(requests, responses, $sformatf("release race %0d", race));
        foreach (responses[i]) begin
          if (!responses[i].error) begin
            released = 1'b1;
            restore.push_back(written[i]);
          end else if (released) begin
            report_error($sformatf("release race %0d: bank %0d word %0d answered ERROR after a write to the released bank answered OKAY",
                                   race, bank, written[i]));
          end else begin
            refused_here++;
          end
        end
      end
      refused_total += refused_here;
      if (refused_here != 0) begin
        races_straddled++;
      end

      // words written after the release go back, and the bank is armed again if a later
      // race takes it
      requests.delete();
      foreach (restore[i]) begin
        requests.push_back(write_okay(coef_address(bank, restore[i]), {4'd0, bank_word(burst, restore[i])}));
      end
      if (race + 2 < RELEASE_RACES) begin
        requests.push_back(write_okay(ADDRESS_ARM, 32'(1 << bank)));
      end
      ahb_check(requests, $sformatf("release race %0d restore", race));
    end
    if (races_straddled == 0) begin
      report_error("no coefficient write was refused before a release, so no write met one");
    end
    $display("release races: %0d of %0d began while the bank was armed, %0d writes refused", races_straddled,
             RELEASE_RACES, refused_total);
  endtask

  task automatic test_replay();
    for (int b = 0; b < burst_count; b++) begin
      push_job(b);
    end
    plan_banks(0, burst_count, 0);
    wait_output(burst_count);
  endtask

  task automatic test_review();
    load_signs("review_signs");
    if (!signs_loaded) begin
      return;
    end
    test_replay();
    if (sign_positions_checked != sign_positions || zero_positions_checked != zero_positions) begin
      report_error($sformatf("checked %0d of %0d sign positions and %0d of %0d zero positions",
                             sign_positions_checked, sign_positions, zero_positions_checked, zero_positions));
    end
  endtask

  task automatic test_random();
    ahb_request_t requests [$];
    stream_gap_permille = 200;
    ready_permille = 700;

    // a burst waits with tready low until its bank is armed
    push_job(0);
    wait_core_cycles(400);
    if (stream_beats_taken != 0) begin
      report_error($sformatf("%0d beats taken before any bank was armed", stream_beats_taken));
    end
    program_bank(0, 0, 1'b0);
    if (stream_beats_taken != 0) begin
      report_error("beats taken while the bank was written but not armed");
    end
    requests = '{write_okay(ADDRESS_ARM, 32'h1)};
    ahb_check(requests, "arm bank 0 under a waiting burst");

    for (int b = 1; b < burst_count; b++) begin
      push_job(b);
    end
    plan_banks(1, burst_count - 1, 1);
    wait_output(burst_count);
  endtask

  // main

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = $sformatf("tests/cases/e%0d", ENGINES);
    end
    if ($value$plusargs("seed=%d", seed)) begin
      stream_random = stream_random ^ seed;
      ready_random = ready_random ^ (seed * 7);
    end
    watchdog_ns = 80000.0;
    if (test_name == "quarter") begin
      watchdog_ns = 120000.0;
    end
    if (test_name == "ahb") begin
      watchdog_ns = 200000.0;
    end
    $display("test %s, vectors from %s, %0d engines", test_name, cases_dir, ENGINES);
    fork
      begin
        #(watchdog_ns);
        finish_fail($sformatf("watchdog at %0.0f ns while waiting for %s", watchdog_ns, waiting_for));
      end
    join_none
    load_vectors(vector_case(test_name));
    start_up();
    case (test_name)
      "workload":     test_workload();
      "quarter":      test_quarter();
      "idle":         test_idle();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "backpressure": test_backpressure();
      "malformed":    test_malformed();
      "ahb":          test_ahb();
      "isi":          test_replay();
      "random":       test_random();
      "sensitive":    test_replay();
      "review":       test_review();
      default:        finish_fail({"unknown test ", test_name});
    endcase
    finish_test();
  end

endmodule
