// ===========================================================================
// power_activity_tb.sv : top-level bench with a SAIF dump
// ===========================================================================

`timescale 1ns/1ps

module power_activity_tb;

  haugesund_demod_tb bench ();

  string saif_file;

  initial begin
    if (!$value$plusargs("saif=%s", saif_file))
      saif_file = "activity.saif";
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);
  end

endmodule
