`timescale 1ns/1ps

module chinquapin_activity;

  chinquapin_tb bench ();

  string vcd_file;
  real   from_ns = 0.0;

  // $dumpoff has no effect in this simulator, so the dump opens at the start of the window and gate_activity.sh cuts it at the end
  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      void'($value$plusargs("vcd_from_ns=%f", from_ns));
      #(from_ns);
      $dumpfile(vcd_file);
      $dumpvars(0, bench.dut);
    end
  end

endmodule
