module chinquapin #(
  parameter int ENGINES = 2
) (
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        rst_core_n,
  input  logic        rst_fabric_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        ahb_hsel,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic core_reset;
  logic core_port_reset;

  // idle gate: clk_core feeds the always-on branch, and core_clock, behind the idle gate, the gated trunk
  logic core_clock;
  logic idle_enable;
  logic request_synchronized;
  logic acknowledge;
  logic core_ready;
  logic [3:0] fifo_valid;
  logic [1:0] loader_busy;
  logic sequencer_busy;
  logic [6:0] register_busy;

  // every unit's registered busy flags, one vector for the wake logic
  localparam int BUSY_FLAGS = 4 + 1 + 1 + 2 + 1 + 1 + ENGINES + 1 + 7;
  logic [BUSY_FLAGS-1:0] unit_busy;

  // control to front end
  logic        coef_write_valid;
  logic        coef_write_ready;
  logic [5:0]  coef_write_address;
  logic [27:0] coef_write_data;
  logic [1:0]  bank_armed;
  logic [1:0]  bank_release;
  logic        next_bank;
  logic        event_burst_accepted;
  logic        event_burst_done;
  logic        event_malformed;
  logic [3:0]  status;

  // input buffer
  logic [1:0]  input_read;
  logic [7:0]  input_address;
  logic [63:0] input_data_a;
  logic [63:0] input_data_b;
  logic [1:0]  input_reading;
  logic [1:0]  input_release;
  logic [1:0]  input_full;
  logic        receiving;

  // bank loader
  logic        load_start;
  logic        load_bank;
  logic        load_done;
  logic        build_active;
  logic        amplitude_valid;
  logic        tap_valid;
  logic        coefficient_valid;
  logic [27:0] word_data;
  logic        subchannel_valid;
  logic        subchannel_ready;
  logic        subchannel;
  logic [27:0] radius;
  logic [35:0] start_state;

  // prefilter
  logic               chunk_valid;
  logic               chunk_ready;
  logic [1:0]         chunk_engine;
  logic [7:0]         chunk_start;
  logic [4:0]         chunk_length;
  logic               chunk_final;
  logic               prefilter_busy;
  logic [ENGINES-1:0] space;
  logic [ENGINES-1:0] reserve;
  logic [ENGINES-1:0] write_valid;
  logic [ENGINES-1:0] write_ready;
  logic [55:0]        write_data;
  logic               write_last;

  // sequencer and engines
  logic [ENGINES-1:0]     chunk_written;
  logic [ENGINES-1:0]     retire;
  logic [ENGINES*5-1:0]   retire_count;
  logic [ENGINES-1:0]     window_active;
  logic [ENGINES-1:0]     set_select;
  logic [ENGINES*600-1:0] taps;
  logic [ENGINES-1:0]     start_valid;
  logic [ENGINES-1:0]     start_ready;
  logic [ENGINES*8-1:0]   start_address;
  logic [ENGINES-1:0]     start_first;
  logic [ENGINES*8-1:0]   start_symbols;
  logic [ENGINES*5-1:0]   start_shift;
  logic [ENGINES*14-1:0]  start_radius;
  logic [ENGINES-1:0]     sample_read;
  logic [ENGINES*8-1:0]   sample_address;
  logic [ENGINES*56-1:0]  sample_data;
  logic [ENGINES-1:0]     leaf_valid;
  logic [ENGINES-1:0]     leaf_ready;
  logic [ENGINES*46-1:0]  leaf_data;
  logic [ENGINES-1:0]     leaf_last;
  logic [ENGINES-1:0]     window_done;
  logic [ENGINES-1:0]     window_capped;
  logic [ENGINES-1:0]     window_empty;
  logic [ENGINES-1:0]     engine_busy;
  logic                   list_busy;

  chq_control #(
    .ENGINES (ENGINES)
  ) u_control (
    .clk_core             (clk_core),
    .core_clock           (core_clock),
    .clk_fabric           (clk_fabric),
    .rst_core_n           (rst_core_n),
    .rst_fabric_n         (rst_fabric_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .ahb_hsel             (ahb_hsel),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hready           (ahb_hready),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .core_reset           (core_reset),
    .core_port_reset      (core_port_reset),
    .request_synchronized (request_synchronized),
    .acknowledge          (acknowledge),
    .busy                 (register_busy),
    .core_ready           (core_ready),
    .coef_write_valid     (coef_write_valid),
    .coef_write_ready     (coef_write_ready),
    .coef_write_address   (coef_write_address),
    .coef_write_data      (coef_write_data),
    .bank_armed           (bank_armed),
    .bank_release         (bank_release),
    .next_bank            (next_bank),
    .event_burst_accepted (event_burst_accepted),
    .event_burst_done     (event_burst_done),
    .event_malformed      (event_malformed),
    .event_window_empty   (window_empty),
    .event_window_capped  (window_capped),
    .status               (status)
  );

  chq_input_buffer u_input_buffer (
    .clock                (clk_core),
    .gated_clock          (core_clock),
    .gate_open            (idle_enable),
    .reset                (core_reset),
    .port_reset           (core_port_reset),
    .scan_enable          (scan_en),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tready        (s_axis_tready),
    .bank_armed           (bank_armed),
    .next_bank            (next_bank),
    .input_read           (input_read),
    .input_address        (input_address),
    .input_data_a         (input_data_a),
    .input_data_b         (input_data_b),
    .input_reading        (input_reading),
    .input_release        (input_release),
    .input_full           (input_full),
    .event_burst_accepted (event_burst_accepted),
    .event_malformed      (event_malformed),
    .receiving            (receiving),
    .fifo_valid           (fifo_valid)
  );

  chq_coefficients u_coefficients (
    .clock              (core_clock),
    .reset              (core_reset),
    .scan_enable        (scan_en),
    .coef_write_valid   (coef_write_valid),
    .coef_write_ready   (coef_write_ready),
    .coef_write_address (coef_write_address),
    .coef_write_data    (coef_write_data),
    .load_start         (load_start),
    .load_bank          (load_bank),
    .load_done          (load_done),
    .bank_release       (bank_release),
    .build_active       (build_active),
    .amplitude_valid    (amplitude_valid),
    .tap_valid          (tap_valid),
    .coefficient_valid  (coefficient_valid),
    .word_data          (word_data),
    .subchannel_valid   (subchannel_valid),
    .subchannel         (subchannel),
    .radius             (radius),
    .start_state        (start_state),
    .busy               (loader_busy)
  );

  chq_tap_tables #(
    .ENGINES (ENGINES)
  ) u_tap_tables (
    .clock           (core_clock),
    .reset           (core_reset),
    .scan_enable     (scan_en),
    .build_active    (build_active),
    .build_set       (load_bank),
    .amplitude_valid (amplitude_valid),
    .tap_valid       (tap_valid),
    .word_data       (word_data),
    .set_select      (set_select),
    .engine_start    (start_valid),
    .taps            (taps)
  );

  chq_prefilter #(
    .ENGINES (ENGINES)
  ) u_prefilter (
    .clock             (core_clock),
    .reset             (core_reset),
    .scan_enable       (scan_en),
    .coefficient_valid (coefficient_valid),
    .coefficient_data  (word_data),
    .chunk_valid       (chunk_valid),
    .chunk_ready       (chunk_ready),
    .chunk_engine      (chunk_engine),
    .chunk_start       (chunk_start),
    .chunk_length      (chunk_length),
    .chunk_final       (chunk_final),
    .input_read        (input_read),
    .input_address     (input_address),
    .input_data_a      (input_data_a),
    .input_data_b      (input_data_b),
    .input_reading     (input_reading),
    .input_release     (input_release),
    .space             (space),
    .reserve           (reserve),
    .write_valid       (write_valid),
    .write_ready       (write_ready),
    .write_data        (write_data),
    .write_last        (write_last),
    .busy              (prefilter_busy)
  );

  chq_sequencer #(
    .ENGINES (ENGINES)
  ) u_sequencer (
    .clock            (core_clock),
    .reset            (core_reset),
    .scan_enable      (scan_en),
    .input_full       (input_full),
    .input_release    (input_release),
    .load_start       (load_start),
    .load_bank        (load_bank),
    .load_done        (load_done),
    .subchannel_ready (subchannel_ready),
    .radius           (radius),
    .start_state      (start_state),
    .chunk_valid      (chunk_valid),
    .chunk_ready      (chunk_ready),
    .chunk_engine     (chunk_engine),
    .chunk_start      (chunk_start),
    .chunk_length     (chunk_length),
    .chunk_final      (chunk_final),
    .chunk_written    (chunk_written),
    .retire           (retire),
    .retire_count     (retire_count),
    .window_active    (window_active),
    .set_select       (set_select),
    .start_valid      (start_valid),
    .start_ready      (start_ready),
    .start_address    (start_address),
    .start_first      (start_first),
    .start_symbols    (start_symbols),
    .start_shift      (start_shift),
    .start_radius     (start_radius),
    .window_done      (window_done),
    .receiving        (receiving),
    .prefilter_busy   (prefilter_busy),
    .engine_busy      (engine_busy),
    .list_busy        (list_busy),
    .status           (status),
    .busy             (sequencer_busy)
  );

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    chq_engine_copy u_engine_copy (
      .clock          (core_clock),
      .reset          (core_reset),
      .scan_enable    (scan_en),
      .window_start   (start_valid[e]),
      .window_active  (window_active[e]),
      .prefilter_busy (prefilter_busy),
      .reserve        (reserve[e]),
      .space          (space[e]),
      .retire         (retire[e]),
      .retire_count   (retire_count[e*5 +: 5]),
      .write_valid    (write_valid[e]),
      .write_ready    (write_ready[e]),
      .write_data     (write_data),
      .write_last     (write_last),
      .chunk_written  (chunk_written[e]),
      .sample_read    (sample_read[e]),
      .sample_address (sample_address[e*8 +: 8]),
      .sample_data    (sample_data[e*56 +: 56])
    );

    chq_engine u_engine (
      .clock          (core_clock),
      .reset          (core_reset),
      .scan_enable    (scan_en),
      .start_valid    (start_valid[e]),
      .start_ready    (start_ready[e]),
      .start_address  (start_address[e*8 +: 8]),
      .start_first    (start_first[e]),
      .start_symbols  (start_symbols[e*8 +: 8]),
      .start_shift    (start_shift[e*5 +: 5]),
      .start_radius   (start_radius[e*14 +: 14]),
      .taps           (taps[e*600 +: 600]),
      .sample_read    (sample_read[e]),
      .sample_address (sample_address[e*8 +: 8]),
      .sample_data    (sample_data[e*56 +: 56]),
      .leaf_valid     (leaf_valid[e]),
      .leaf_ready     (leaf_ready[e]),
      .leaf_data      (leaf_data[e*46 +: 46]),
      .leaf_last      (leaf_last[e]),
      .window_done    (window_done[e]),
      .window_capped  (window_capped[e]),
      .window_empty   (window_empty[e]),
      .busy           (engine_busy[e])
    );
  end

  chq_list_unit #(
    .ENGINES (ENGINES)
  ) u_list_unit (
    .clock            (core_clock),
    .reset            (core_reset),
    .port_reset       (core_port_reset),
    .scan_enable      (scan_en),
    .leaf_valid       (leaf_valid),
    .leaf_ready       (leaf_ready),
    .leaf_data        (leaf_data),
    .leaf_last        (leaf_last),
    .subchannel_valid (subchannel_valid),
    .subchannel_ready (subchannel_ready),
    .subchannel       (subchannel),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tready    (m_axis_tready),
    .burst_done       (event_burst_done),
    .busy             (list_busy)
  );

  // idle gate and wake logic
  // the enable is registered on the always-on branch, forced on by the synchronized core reset, and takes
  // scan_en on the test pin like the group gates; the gate opens on the port reset, an edge ahead of the
  // core reset, so that the LLR valid flop below it is cleared from any power-up state
  assign unit_busy = {fifo_valid, receiving, prefilter_busy, loader_busy, build_active, sequencer_busy,
                      engine_busy, list_busy, register_busy};

  chq_idle_control #(
    .BUSY_FLAGS (BUSY_FLAGS)
  ) u_idle (
    .clock         (clk_core),
    .reset         (core_reset),
    .s_axis_tvalid (s_axis_tvalid),
    .request       (request_synchronized),
    .acknowledge   (acknowledge),
    .ready         (core_ready),
    .busy          (unit_busy),
    .output_valid  (m_axis_tvalid),
    .gate_enable   (idle_enable)
  );

  chq_clock_gate u_idle_gate (
    .clock       (clk_core),
    .enable      (idle_enable),
    .reset       (core_port_reset),
    .scan_enable (scan_en),
    .gated_clock (core_clock)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
