// ===========================================================================
// power_activity_tb.sv : top-level bench with net duty counters
// ===========================================================================

`timescale 1ns/1ps

module power_activity_tb;

  haugesund_demod_tb bench ();

  // ------------------------------------------------------------ sample point
  // Nets are sampled 2 ns after each clk_core rise, so the values of the new
  // cycle have settled and no clk_core edge is near. Toggles come from the
  // simulator's toggle coverage, not from these samples.
  event   sample;
  longint samples = 0;
  int     duty_file;
  string  duty_name;

  initial begin
    if (!$value$plusargs("duty=%s", duty_name))
      duty_name = "duty.txt";
    duty_file = $fopen(duty_name, "w");
    if (duty_file == 0)
      $fatal(1, "cannot open %s", duty_name);
  end

  always @(posedge bench.clk_core) begin
    #2.0;
    samples++;
    -> sample;
  end

  final begin
    $fdisplay(duty_file, "samples %0d", samples);
    $fdisplay(duty_file, "duration_ns %0.3f", $realtime);
  end

  // ------------------------------------------------------------- input ports
  power_duty_probe #(1)  port_clk_core   (.value(bench.clk_core));
  power_duty_probe #(1)  port_clk_host   (.value(bench.clk_host));
  power_duty_probe #(1)  port_rst_core_n (.value(bench.rst_core_n));
  power_duty_probe #(1)  port_rst_host_n (.value(bench.rst_host_n));
  power_duty_probe #(1)  port_smp_valid  (.value(bench.smp_valid));
  power_duty_probe #(12) port_smp_i      (.value(bench.smp_i));
  power_duty_probe #(12) port_smp_q      (.value(bench.smp_q));
  power_duty_probe #(5)  port_smp_chan   (.value(bench.smp_chan));
  power_duty_probe #(1)  port_reg_req    (.value(bench.reg_req));
  power_duty_probe #(1)  port_reg_we     (.value(bench.reg_we));
  power_duty_probe #(10) port_reg_addr   (.value(bench.reg_addr));
  power_duty_probe #(32) port_reg_wdata  (.value(bench.reg_wdata));
  power_duty_probe #(1)  port_pwr_good   (.value(bench.pwr_good));
  power_duty_probe #(1)  port_test_mode  (.value(bench.test_mode));
  power_duty_probe #(1)  port_scan_en    (.value(bench.scan_en));
  power_duty_probe #(10) port_scan_in    (.value(bench.scan_in));

endmodule

// ===========================================================================
// Cycles in which a net is high
// ===========================================================================

// One is bound to every output of every cell model (see power.mk). The loop
// index is a module variable, because a loop that declares its own puts an
// unnamed scope into the %m path.
module power_duty_probe #(
  parameter int WIDTH = 1
) (
  input logic [WIDTH-1:0] value
);

  longint high [WIDTH];
  int     index;

  initial
    for (index = 0; index < WIDTH; index++)
      high[index] = 0;

  always @(power_activity_tb.sample)
    for (index = 0; index < WIDTH; index++)
      if (value[index] === 1'b1)
        high[index]++;

  final
    for (index = 0; index < WIDTH; index++)
      $fdisplay(power_activity_tb.duty_file, "%m %0d %0d", index, high[index]);

endmodule
