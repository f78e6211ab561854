module chq_ahb_slave (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,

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

  output logic        request,
  output logic [6:0]  request_index,
  output logic        request_write,
  output logic [27:0] request_data,
  input  logic        acknowledge,
  input  logic        ready,
  input  logic [15:0] response_data,
  input  logic        response_error
);

  localparam logic [31:0] IDENTIFIER = 32'h4348_5344;

  logic        acknowledge_synchronized;
  logic        ready_synchronized;

  logic        core_access;
  logic        data_phase;
  logic        error_update;
  logic [2:0]  settle_count;

  logic [11:0] address;
  logic        address_write;

  logic        error_valid;
  logic [11:0] error_address;

  logic        sample;

  logic        select_identifier;
  logic        select_fabric_status;
  logic        select_error_address;
  logic        select_coefficient;
  logic        select_core_register;
  logic        phase_error;
  logic        phase_core;

  logic        error_first;
  logic        complete;
  logic [31:0] fabric_read_data;

  logic        next_hreadyout;
  logic        next_hresp;
  logic        next_core_access;
  logic        next_data_phase;
  logic        next_request;
  logic        load_fabric_read;
  logic        clear_error;

  logic        request_clock;
  logic        error_clock;

  // handshake from the core
  chq_sync u_acknowledge_sync (
    .clock    (clock),
    .data_in  (acknowledge),
    .data_out (acknowledge_synchronized)
  );

  chq_sync u_ready_sync (
    .clock    (clock),
    .data_in  (ready),
    .data_out (ready_synchronized)
  );

  // an acknowledge raised for a request that the reset dropped can still be on its way, so after
  // the reset no request starts until the acknowledge has stayed low for seven cycles
  // ungated (clk_fabric has no idle gate): three flops that count only after a reset and then hold
  always_ff @(posedge clock) begin
    if (reset) begin
      settle_count <= 3'd0;
    end else if (settle_count != 3'd7) begin
      settle_count <= acknowledge_synchronized ? 3'd0 : settle_count + 3'd1;
    end
  end

  // address phase
  assign sample = ahb_hsel & ahb_hready & ahb_htrans[1] & ahb_hreadyout;

  // ungated: loaded in the address phase, whose sample comes straight from the AHB inputs, so no
  // registered enable can open a gate for it
  always_ff @(posedge clock) begin
    if (sample) begin
      address <= ahb_haddr;
      address_write <= ahb_hwrite;
    end
  end

  // register decode
  assign select_identifier = ahb_haddr[11:2] == 10'h000;
  assign select_fabric_status = ahb_haddr[11:2] == 10'h001;
  assign select_error_address = ahb_haddr[11:2] == 10'h002;
  assign select_coefficient = ahb_haddr[11:8] == 4'h1;
  assign select_core_register = (ahb_haddr[11:5] == 7'h10) & (ahb_haddr[4:2] != 3'h7);

  assign phase_error = (ahb_hsize != 3'b010)
                     | (ahb_haddr[1:0] != 2'b00)
                     | ~(select_identifier | select_fabric_status | select_error_address
                         | select_coefficient | select_core_register);
  assign phase_core = select_coefficient | select_core_register;

  // a clear of ERRADDR lands one cycle late, so a read right behind it is answered from here
  always_comb begin
    fabric_read_data = IDENTIFIER;
    if (select_fabric_status) begin
      fabric_read_data = {31'd0, ready_synchronized};
    end
    if (select_error_address) begin
      fabric_read_data = error_update ? 32'd0 : {error_valid, 19'd0, error_address};
    end
  end

  // response sequence
  assign error_first = ahb_hresp & ~ahb_hreadyout;
  assign complete = core_access & ~reset & ready_synchronized & request & acknowledge_synchronized;

  always_comb begin
    next_hreadyout = 1'b1;
    next_hresp = 1'b0;
    next_core_access = 1'b0;
    next_data_phase = 1'b0;
    next_request = 1'b0;
    load_fabric_read = 1'b0;
    clear_error = 1'b0;

    if (error_first) begin
      next_hresp = 1'b1;
    end else if (reset) begin
      // a transfer sampled in reset, or a core access still waiting as the reset begins, ends with ERROR
      if ((core_access & ~ahb_hreadyout) | sample) begin
        next_hreadyout = 1'b0;
        next_hresp = 1'b1;
      end
    end else if (core_access) begin
      if (~ready_synchronized) begin
        next_hreadyout = 1'b0;
        next_hresp = 1'b1;
      end else if (request & acknowledge_synchronized) begin
        next_hreadyout = ~response_error;
        next_hresp = response_error;
      end else begin
        next_hreadyout = 1'b0;
        next_core_access = 1'b1;
        next_request = request | (~acknowledge_synchronized & (settle_count == 3'd7));
      end
    end else if (sample) begin
      if (phase_error | (phase_core & ~ready_synchronized)) begin
        next_hreadyout = 1'b0;
        next_hresp = 1'b1;
      end else if (phase_core) begin
        next_hreadyout = 1'b0;
        next_core_access = 1'b1;
        next_data_phase = 1'b1;
      end else begin
        load_fabric_read = ~ahb_hwrite;
        clear_error = ahb_hwrite & select_error_address;
      end
    end
  end

  // the response registers have no reset, so an ERROR under way finishes during the reset
  // ungated: they answer every transfer with no wait state, so they must see every edge
  always_ff @(posedge clock) begin
    ahb_hreadyout <= next_hreadyout;
    ahb_hresp <= next_hresp;
    core_access <= next_core_access;
    data_phase <= next_data_phase;
    request <= next_request;
    error_update <= ~reset & ((next_hresp & ~next_hreadyout) | clear_error);
  end

  // read data
  // ungated: a fabric read loads it in the cycle of its address phase, straight from the AHB inputs
  always_ff @(posedge clock) begin
    if (reset) begin
      ahb_hrdata <= 32'd0;
    end else if (complete) begin
      ahb_hrdata <= {16'd0, response_data};
    end else if (load_fabric_read) begin
      ahb_hrdata <= fabric_read_data;
    end
  end

  // held request toward the core
  // no reset here, so the gate stays shut during the reset and the held words keep still
  chq_clock_gate u_request_gate (
    .clock       (clock),
    .enable      (data_phase),
    .reset       (1'b0),
    .scan_enable (scan_enable),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_index <= {address[8], address[7:2]};
    request_write <= address_write;
    request_data <= ahb_hwdata[27:0];
  end

  // error address register
  chq_clock_gate u_error_gate (
    .clock       (clock),
    .enable      (error_update),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clock (error_clock)
  );

  // the reset clears the register even when an ERROR response is on the bus
  always_ff @(posedge error_clock) begin
    if (error_first & ~reset) begin
      error_valid <= 1'b1;
      error_address <= address;
    end else begin
      error_valid <= 1'b0;
      error_address <= 12'd0;
    end
  end

endmodule
