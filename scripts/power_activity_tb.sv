// ===========================================================================
// power_activity_tb.sv : top-level bench with net duty sampling
// ===========================================================================

`timescale 1ns/1ps

module power_activity_tb;

  haugesund_demod_tb bench ();

  power_duty_sampler sampler ();

  // ------------------------------------------------------------ sample point
  // Nets are sampled 2 ns after a clk_core rise, when the values of the new
  // cycle have settled and no clk_core edge is near. Every 13th cycle is
  // sampled to keep the run short. 13 shares no factor with the 72-cycle
  // sample round, the 240-cycle window or the 4,600-cycle symbol, so the
  // samples fall evenly over every phase of the schedule. Toggles come from
  // the simulator's toggle coverage, not from these samples.
  localparam int STRIDE = 13;

  event   sample;
  longint cycles  = 0;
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
    cycles++;
    if (cycles % STRIDE == 0) begin
      #2.0;
      samples++;
      -> sample;
    end
  end

  final begin
    $fdisplay(duty_file, "samples %0d", samples);
    $fdisplay(duty_file, "cycles %0d", cycles);
    $fdisplay(duty_file, "duration_ns %0.3f", $realtime);
  end

endmodule
