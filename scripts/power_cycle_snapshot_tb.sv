// ===========================================================================
// power_cycle_snapshot_tb.sv : RTL state ahead of a frame write
// ===========================================================================

`timescale 1ns/1ps

module power_cycle_snapshot_tb;

  localparam real CORE_HALF      = 4.3475;
  localparam real HOST_HALF      = 10.0;
  localparam real HOST_PHASE     = 3.217;
  localparam real REGULATOR_RISE = 230.0;
  localparam real SAMPLE_DELAY   = 0.5;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk_core   = 1'b0;
  logic        clk_host   = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_host_n = 1'b0;
  logic        smp_valid  = 1'b0;
  logic [11:0] smp_i      = '0;
  logic [11:0] smp_q      = '0;
  logic [4:0]  smp_chan   = '0;
  logic        reg_req    = 1'b0;
  logic        reg_we     = 1'b0;
  logic [9:0]  reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        pwr_en;
  logic        pwr_good   = 1'b0;
  logic [9:0]  scan_out;

  haugesund_demod dut (
    .clk_core   (clk_core),
    .clk_host   (clk_host),
    .rst_core_n (rst_core_n),
    .rst_host_n (rst_host_n),
    .smp_valid  (smp_valid),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .smp_chan   (smp_chan),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .pwr_en     (pwr_en),
    .pwr_good   (pwr_good),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (10'd0),
    .scan_out   (scan_out)
  );

  int failures = 0;

  function automatic void fail(input string message);
    $display("FAIL %s", message);
    failures++;
  endfunction

  `include "power_cycle_stimulus.svh"

  // Every flop of the netlist by its RTL name, then the memories
  `include "power_cycle_state.svh"

  always #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    #(HOST_PHASE);
    forever #(HOST_HALF) clk_host = ~clk_host;
  end

  always @(posedge pwr_en) begin
    #(REGULATOR_RISE);
    pwr_good = pwr_en;
  end

  always @(negedge clk_core) begin
    stream_step();
  end

  // ==========================================================================
  // Output buffer writes
  // ==========================================================================

  bit          taken          = 1'b0;
  int          snapshot_cycle = 187150;
  int          watch_cycles   = 3000;
  int          words_written  = 0;
  int          word_cycle [8];
  logic [15:0] word_value [8];

  always @(posedge clk_core) begin
    if (dut.u_out_fifo.u_ram.g_256x16.u_macro.A_MEN && dut.u_out_fifo.u_ram.g_256x16.u_macro.A_WEN) begin
      if (words_written < 8) begin
        word_cycle[words_written] = stream_cycles;
        word_value[words_written] = dut.u_out_fifo.u_ram.g_256x16.u_macro.A_DIN;
      end
      if (!taken) begin
        fail($sformatf("buffer word written at stream cycle %0d, before the snapshot", stream_cycles));
      end
      words_written++;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  logic [31:0] status;
  string       state_path;
  int          fd;
  int          frame_length;
  real         host_next;

  initial begin
    if (!$value$plusargs("state=%s", state_path)) begin
      fail("no +state= file named");
      $finish;
    end
    void'($value$plusargs("snapshot_cycle=%d", snapshot_cycle));
    void'($value$plusargs("watch_cycles=%d", watch_cycles));
    load_scenario("clean");

    // Resets, settings, power-up and RUN as the netlist bench sees them
    repeat (6) @(posedge clk_host);
    #3 rst_core_n = 1'b1;
    #4 rst_host_n = 1'b1;
    write_register(ADDR_DETECT_THR, plan_words[1]);
    write_register(ADDR_SOFT_SHIFT, plan_words[2]);
    write_register(ADDR_PWR_CTRL, 32'd1);
    wait_state(STATE_ON, status);
    write_register(ADDR_CTRL, 32'd1);
    repeat (8) @(negedge clk_host);
    start_stream();

    // Between clock edges, with clk_host low and at least 1 ns from its rise
    wait (stream_cycles >= snapshot_cycle);
    do begin
      @(negedge clk_core);
      #(SAMPLE_DELAY);
      host_next = HOST_PHASE + 2.0 * HOST_HALF * $ceil(($realtime - HOST_PHASE) / (2.0 * HOST_HALF));
    end while (clk_host !== 1'b0 || host_next - $realtime < 1.0);

    fd = $fopen(state_path, "w");
    if (fd == 0) begin
      fail($sformatf("cannot write %s", state_path));
      $finish;
    end
    write_state(fd);
    $fdisplay(fd, "%h", stream_round);
    $fdisplay(fd, "%h", stream_cycle);
    $fdisplay(fd, "%h", stream_cycles);
    $fdisplay(fd, "%h", {smp_valid, smp_chan, smp_q, smp_i});
    $fdisplay(fd, "%h", int'((CORE_HALF - SAMPLE_DELAY) * 1000.0));
    $fdisplay(fd, "%h", int'((host_next - $realtime) * 1000.0));
    $fdisplay(fd, "%h", {stream_active, clk_host, clk_core});
    $fdisplay(fd, "%h", snapshot_cycle);
    $fclose(fd);
    taken = 1'b1;
    $display("NOTE snapshot at stream cycle %0d (round %0d, cycle %0d), %0.3f ns", stream_cycles,
             stream_round, stream_cycle, $realtime);

    // Frame 0 of the clean scenario, compared with the model's words
    frame_length = 2 + (int'(expect_words[0][8:0]) + 15) / 16;
    for (int cycles = 0; cycles < watch_cycles && words_written < frame_length; cycles++) begin
      @(negedge clk_core);
    end
    for (int k = 0; k < frame_length && k < 8; k++) begin
      if (k >= words_written) begin
        fail($sformatf("frame 0 word %0d not written within %0d cycles of the snapshot", k, watch_cycles));
      end else begin
        $display("NOTE frame 0 word %0d %04h written %0d cycles after the snapshot", k, word_value[k],
                 word_cycle[k] - snapshot_cycle);
        if (word_value[k] !== expect_words[k][15:0]) begin
          fail($sformatf("frame 0 word %0d is %04h, the model gives %04h", k, word_value[k], expect_words[k][15:0]));
        end
      end
    end
    if (failures == 0) begin
      $display("PASS snapshot of %0d state lines, frame 0 follows it as the model gives", STATE_LINES);
    end else begin
      for (int i = 0; i < STATUS_WORDS; i++) begin
        read_register(ADDR_STATUS + 10'(i), status);
        $display("NOTE status 0x%03h %08h", ADDR_STATUS + 10'(i), status);
      end
    end
    $finish;
  end

endmodule
