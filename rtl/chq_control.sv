module chq_control #(
  parameter int ENGINES = 2
) (
  input  logic               clk_core,
  input  logic               core_clock,
  input  logic               clk_fabric,
  input  logic               rst_core_n,
  input  logic               rst_fabric_n,
  input  logic               test_mode,
  input  logic               scan_en,

  input  logic               ahb_hsel,
  input  logic               ahb_hwrite,
  input  logic               ahb_hready,
  input  logic [11:0]        ahb_haddr,
  input  logic [1:0]         ahb_htrans,
  input  logic [2:0]         ahb_hsize,
  input  logic [31:0]        ahb_hwdata,
  output logic [31:0]        ahb_hrdata,
  output logic               ahb_hreadyout,
  output logic               ahb_hresp,

  output logic               core_reset,
  output logic               core_port_reset,
  output logic               request_synchronized,
  output logic               acknowledge,
  output logic [6:0]         busy,
  output logic               core_ready,

  output logic               coef_write_valid,
  input  logic               coef_write_ready,
  output logic [5:0]         coef_write_address,
  output logic [27:0]        coef_write_data,
  output logic [1:0]         bank_armed,
  input  logic [1:0]         bank_release,
  input  logic               next_bank,
  input  logic               event_burst_accepted,
  input  logic               event_burst_done,
  input  logic               event_malformed,
  input  logic [ENGINES-1:0] event_window_empty,
  input  logic [ENGINES-1:0] event_window_capped,
  input  logic [3:0]         status
);

  logic        fabric_reset;

  logic        request;
  logic [6:0]  request_index;
  logic        request_write;
  logic [27:0] request_data;
  logic        ready;
  logic [15:0] response_data;
  logic        response_error;

  // reset synchronizers, on the always-on branch (clk_core ahead of the idle gate)
  chq_reset_sync #(
    .PORT_LEAD (1'b1)
  ) u_core_reset_sync (
    .clock       (clk_core),
    .reset_pin_n (rst_core_n),
    .test_mode   (test_mode),
    .reset       (core_reset),
    .port_reset  (core_port_reset)
  );

  // the ahb port's next state reads the fabric reset itself, so the fabric domain needs no lead
  chq_reset_sync u_fabric_reset_sync (
    .clock       (clk_fabric),
    .reset_pin_n (rst_fabric_n),
    .test_mode   (test_mode),
    .reset       (fabric_reset),
    .port_reset  ()
  );

  // fabric side
  chq_ahb_slave u_ahb_slave (
    .clock          (clk_fabric),
    .reset          (fabric_reset),
    .scan_enable    (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hready     (ahb_hready),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .request        (request),
    .request_index  (request_index),
    .request_write  (request_write),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .ready          (ready),
    .response_data  (response_data),
    .response_error (response_error)
  );

  assign core_ready = ready;

  // core side: the request synchronizer on the always-on branch, the rest on the gated trunk
  chq_core_registers #(
    .ENGINES (ENGINES)
  ) u_core_registers (
    .clock                (core_clock),
    .sync_clock           (clk_core),
    .reset                (core_reset),
    .scan_enable          (scan_en),
    .request              (request),
    .request_synchronized (request_synchronized),
    .busy                 (busy),
    .request_index        (request_index),
    .request_write        (request_write),
    .request_data         (request_data),
    .acknowledge          (acknowledge),
    .ready                (ready),
    .response_data        (response_data),
    .response_error       (response_error),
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
    .event_window_empty   (event_window_empty),
    .event_window_capped  (event_window_capped),
    .status               (status)
  );

endmodule
