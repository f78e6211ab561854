`timescale 1ns/1ps
module power_up_monitor (
  input logic       clock,
  input logic       stage1,
  input logic       stage2,
  input logic       reset,
  input logic       core_access,
  input logic       hreadyout,
  input logic       hresp,
  input logic       request,
  input logic       ready_sync,
  input logic       ack_sync,
  input logic [2:0] settle,
  input logic       ack_core,
  input logic       ready_core
);
  int edges = 0;

  task automatic show(input string label);
    $display("PUMON %-8s t=%7.3f stage1=%b stage2=%b reset=%b core_access=%b hreadyout=%b hresp=%b request=%b ready_sync=%b ack_sync=%b settle=%0d ack_core=%b ready_core=%b",
             label, $realtime, stage1, stage2, reset, core_access, hreadyout, hresp,
             request, ready_sync, ack_sync, settle, ack_core, ready_core);
  endtask

  initial begin
    #0.1;
    show("power-up");
  end

  always @(posedge clock) begin
    if (edges < 5) begin
      #0.01;
      show($sformatf("edge %0d", edges));
    end
    edges++;
  end
endmodule

bind chq_control power_up_monitor power_up_monitor (
  .clock       (u_ahb_slave.clock),
  .stage1      (u_fabric_reset_sync.stage1),
  .stage2      (u_fabric_reset_sync.stage2),
  .reset       (u_fabric_reset_sync.reset),
  .core_access (u_ahb_slave.core_access),
  .hreadyout   (u_ahb_slave.ahb_hreadyout),
  .hresp       (u_ahb_slave.ahb_hresp),
  .request     (u_ahb_slave.request),
  .ready_sync  (u_ahb_slave.ready_synchronized),
  .ack_sync    (u_ahb_slave.acknowledge_synchronized),
  .settle      (u_ahb_slave.settle_count),
  .ack_core    (acknowledge),
  .ready_core  (ready)
);
