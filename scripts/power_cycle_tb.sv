// ===========================================================================
// power_cycle_tb.sv : four-state power cycles of the netlist
// ===========================================================================

`timescale 1ns/1ps

module power_cycle_tb;

  localparam real CORE_HALF      = 4.3475;
  localparam real HOST_HALF      = 10.0;
  localparam real REGULATOR_RISE = 230.0;
  localparam real REGULATOR_FALL = 110.0;
  localparam real SUPPLY_LAG     = 2.0;
  localparam real OUTAGE         = 1000.0;
  localparam int  CYCLE_LIMIT    = 40000;
  localparam int  WRITE_WAIT     = 2000;
  localparam int  LOAD_EDGES     = 4;

  // Stream cycles after a power-up. Trigger n = 64 falls at cycle 4,600 and
  // its last search window ends by cycle 7,950. Trigger n = 128 starts the
  // search window of channel 0 at cycle 9,202.
  localparam int  READ_CYCLE     = 8100;
  localparam int  SEARCH_CUT     = 9260;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk_core   = 1'b0;
  logic        clk_host   = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_host_n = 1'b1;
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
  logic        pwr_good   = 1'b1;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b1;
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
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (10'd0),
    .scan_out   (scan_out)
  );

  int failures        = 0;
  bit stop_on_failure = 1'b0;

  function automatic void fail(input string message);
    $display("FAIL %s at %0.3f ns", message, $realtime);
    failures++;
  endfunction

  `include "power_cycle_stimulus.svh"

  // Switched nets, flops and memories, always-on flops, clamps and output
  // buffer pins of this netlist, found by domain in its database
  `include "power_cycle_nets.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks start where the RTL run stood at its snapshot, so the
  // netlist sees the same phase between them.
  event clocks_start;
  real  core_first;
  real  host_first;
  int   core_cycles = 0;

  initial begin
    @(clocks_start);
    #(core_first);
    forever begin
      clk_core = 1'b1;
      #(CORE_HALF);
      clk_core = 1'b0;
      #(CORE_HALF);
    end
  end

  initial begin
    @(clocks_start);
    #(host_first);
    forever begin
      clk_host = 1'b1;
      #(HOST_HALF);
      clk_host = 1'b0;
      #(HOST_HALF);
    end
  end

  always @(posedge clk_core) begin
    core_cycles++;
  end

  always @(negedge clk_core) begin
    stream_step();
  end

  // ==========================================================================
  // Regulator and switched supply
  // ==========================================================================

  // VDD_SW follows pwr_good. Every switched output turns unknown 2 ns after
  // pwr_good falls and stays unknown until pwr_good rises. An outage holds
  // pwr_good low whatever pwr_en does. The stream that VDD_SW missed stops
  // when it returns, so the next one starts on a reset datapath.
  bit outage      = 1'b0;
  bit supply_on   = 1'b1;
  int off_periods = 0;
  int force_errors = 0;

  always @(pwr_en or outage) begin
    if (pwr_en === 1'b1 && !outage) begin
      #(REGULATOR_RISE);
      if (pwr_en === 1'b1 && !outage) begin
        pwr_good = 1'b1;
      end
    end else if (pwr_good) begin
      #(REGULATOR_FALL) pwr_good = (pwr_en === 1'b1) && !outage;
    end
  end

  task automatic lose_power(input string where);
    outage = 1'b1;
    pwr_good = 1'b0;
    $display("NOTE pwr_good lost %s at %0.3f ns, clk_core cycle %0d", where, $realtime, core_cycles);
  endtask

  always @(pwr_good) begin
    if (pwr_good && !supply_on) begin
      stream_active = 1'b0;
      switched_on();
      supply_on = 1'b1;
      $display("NOTE VDD_SW on at %0.3f ns", $realtime);
    end else if (!pwr_good && supply_on) begin
      #(SUPPLY_LAG);
      switched_off();
      supply_on = 1'b0;
      off_periods++;
      $display("NOTE VDD_SW off at %0.3f ns", $realtime);
      #1;
      if (clamp_inputs !== {CLAMPS{1'bx}}) begin
        fail($sformatf("clamp inputs not all unknown while off: %b", clamp_inputs));
        force_errors++;
      end
    end
  end

  // ==========================================================================
  // Unknown values at always-on flops, the output buffer and the pins
  // ==========================================================================

  logic [AON_FLOPS-1:0] watched  = '0;
  logic [AON_FLOPS-1:0] reported = '0;
  logic [CLAMPS-1:0]    clamp_reported = '0;
  int  flop_unknown   = 0;
  int  buffer_unknown = 0;
  int  clamp_wrong    = 0;
  int  pin_unknown [4] = '{0, 0, 0, 0};
  int  rdata_unknown  = 0;
  bit  checking       = 1'b0;

  string pin_name [4] = '{"reg_ack", "reg_irq", "pwr_en", "scan_out"};

  // A flop is watched from the first time it holds a known value
  task automatic check_flops();
    if (!$isunknown(aon_state)) begin
      watched = '1;
      return;
    end
    for (int k = 0; k < AON_FLOPS; k++) begin
      if (!$isunknown(aon_state[k])) begin
        watched[k] = 1'b1;
      end else if (watched[k]) begin
        if (!reported[k]) begin
          fail($sformatf("always-on flop %s unknown", aon_flop_name(k)));
          reported[k] = 1'b1;
        end
        flop_unknown++;
      end
    end
  endtask

  task automatic check_pins();
    logic unknown [4];
    unknown[0] = $isunknown(reg_ack);
    unknown[1] = $isunknown(reg_irq);
    unknown[2] = $isunknown(pwr_en);
    unknown[3] = $isunknown(scan_out);
    for (int i = 0; i < 4; i++) begin
      if (unknown[i]) begin
        if (pin_unknown[i] == 0) begin
          fail($sformatf("%s unknown, VDD_SW %s", pin_name[i], supply_on ? "on" : "off"));
        end
        pin_unknown[i]++;
      end
    end
    if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
      if (rdata_unknown == 0) begin
        fail($sformatf("reg_rdata %b unknown with reg_ack", reg_rdata));
      end
      rdata_unknown++;
    end
  endtask

  // While VDD_SW is off every clamp holds its value: 0 for AND, 1 for OR
  task automatic check_clamps();
    for (int k = 0; k < CLAMPS; k++) begin
      if (clamp_outputs[k] !== CLAMP_VALUES[k]) begin
        if (!clamp_reported[k]) begin
          fail($sformatf("clamp %s output %b while VDD_SW is off, expected %b", clamp_name(k),
                         clamp_outputs[k], CLAMP_VALUES[k]));
          clamp_reported[k] = 1'b1;
        end
        clamp_wrong++;
      end
    end
  endtask

  always @(negedge clk_core or negedge clk_host) begin
    if (checking) begin
      check_flops();
      check_pins();
      if (!supply_on) begin
        check_clamps();
      end
    end
  end

  // A port with its memory enable set must have known read and write
  // enables, and the address, data and mask that they use
  function automatic bit port_unknown(input logic men, input logic wen, input logic ren,
                                      input logic [7:0] addr, input logic [31:0] write_bits);
    if ($isunknown(men)) begin
      return 1'b1;
    end
    if (men !== 1'b1) begin
      return 1'b0;
    end
    return $isunknown({wen, ren}) || ((wen || ren) && $isunknown(addr)) || (wen && $isunknown(write_bits));
  endfunction

  int          words_written = 0;
  int          word_cycle [8];
  logic [15:0] word_value [8];

  always @(posedge buffer_a_clk[0]) begin
    if (checking && port_unknown(buffer_a_men, buffer_a_wen, buffer_a_ren, buffer_a_addr,
                                 {buffer_a_din, buffer_a_bm})) begin
      if (buffer_unknown == 0) begin
        fail($sformatf("output buffer write port unknown: men %b wen %b ren %b addr %b din %b bm %b",
                       buffer_a_men, buffer_a_wen, buffer_a_ren, buffer_a_addr, buffer_a_din, buffer_a_bm));
      end
      buffer_unknown++;
    end else if (checking && buffer_a_men === 1'b1 && buffer_a_wen === 1'b1) begin
      if (words_written < 8) begin
        word_cycle[words_written] = core_cycles;
        word_value[words_written] = buffer_a_din;
      end
      words_written++;
    end
  end

  always @(posedge buffer_b_clk[0]) begin
    if (checking && port_unknown(buffer_b_men, buffer_b_wen, buffer_b_ren, buffer_b_addr, 32'd0)) begin
      if (buffer_unknown == 0) begin
        fail($sformatf("output buffer read port unknown: men %b wen %b ren %b addr %b",
                       buffer_b_men, buffer_b_wen, buffer_b_ren, buffer_b_addr));
      end
      buffer_unknown++;
    end
  end

  // ==========================================================================
  // Checks after a power-up
  // ==========================================================================

  task automatic check_power_up(input string phase);
    logic [31:0] status;
    wait_state(STATE_ON, status);
    if (!status[BIT_LOST]) begin
      fail($sformatf("power-loss flag not set %s, PWR_STATUS %h", phase, status));
    end
    write_register(ADDR_PWR_CTRL, 32'd1);
    $display("NOTE VDD_SW back in ON %s at clk_core cycle %0d", phase, core_cycles);
  endtask

  // Status registers against the model's values under its masks
  task automatic compare_status(input string phase);
    logic [31:0] value;
    logic [31:0] mask;
    for (int i = 0; i < STATUS_WORDS; i++) begin
      read_register(ADDR_STATUS + 10'(i), value);
      mask = status_expect[STATUS_WORDS + i];
      $display("NOTE %s: status 0x%03h read %08h, model %08h, mask %08h", phase, ADDR_STATUS + 10'(i),
               value, status_expect[i], mask);
      if ((value & mask) !== (status_expect[i] & mask)) begin
        fail($sformatf("status 0x%03h %s reads %08h, the model gives %08h", ADDR_STATUS + 10'(i),
                       phase, value, status_expect[i]));
      end
    end
  endtask

  task automatic finish_run();
    $display("NOTE unknown samples: always-on flops %0d, output buffer %0d, reg_ack %0d, reg_irq %0d, pwr_en %0d, scan_out %0d, reg_rdata %0d",
             flop_unknown, buffer_unknown, pin_unknown[0], pin_unknown[1], pin_unknown[2], pin_unknown[3],
             rdata_unknown);
    $display("NOTE clamp outputs away from their value while off: %0d", clamp_wrong);
    $display("NOTE always-on flops never known: %0d of %0d", AON_FLOPS - $countones(watched), AON_FLOPS);
    $display("NOTE off periods: %0d, clk_core cycles: %0d", off_periods, core_cycles);
    if (off_periods != 3 && !stop_on_failure) begin
      fail($sformatf("%0d off periods, expected 3", off_periods));
    end
    if (core_cycles >= CYCLE_LIMIT) begin
      fail($sformatf("run of %0d clk_core cycles, limit %0d", core_cycles, CYCLE_LIMIT));
    end
    if (failures == 0) begin
      $display("PASS power cycles: %0d clk_core cycles, no unknown at always-on flops, buffer or pins, %s",
               core_cycles, "frame 0 words and status after each power-up as the model");
    end
    $finish;
  endtask

  // Name of flop k, from the list written beside the include
  function automatic string flop_name(input int k);
    string path;
    string line;
    int    fd;
    if (!$value$plusargs("flop_names=%s", path)) begin
      return $sformatf("number %0d", k);
    end
    fd = $fopen(path, "r");
    for (int i = 0; fd != 0 && i <= k; i++) begin
      void'($fgets(line, fd));
    end
    if (fd != 0) begin
      $fclose(fd);
    end
    return line.substr(0, line.len() - 2);
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  string       state_path;
  logic [31:0] value;
  logic [31:0] detect_thr;
  logic [31:0] soft_shift;
  int          frame_length;
  int          cut_words = 3;
  int          cycles;
  int          missed;
  int          first;

  initial begin
    stop_on_failure = $test$plusargs("stop_on_failure");
    void'($value$plusargs("cut_words=%d", cut_words));
    if (!$value$plusargs("state=%s", state_path)) begin
      fail("no +state= file named");
      $finish;
    end
    load_scenario("clean");
    require_file(state_path, STATE_LINES + BENCH_LINES, cycles);
    if (cycles != STATE_LINES + BENCH_LINES) begin
      fail($sformatf("%s holds %0d lines, this netlist needs %0d", state_path, cycles, STATE_LINES + BENCH_LINES));
      $finish;
    end
    $readmemh(state_path, state_words);
    if (state_words[STATE_LINES + 6][2:0] !== 3'b100) begin
      fail("the state file does not end on a running stream between clock edges");
      $finish;
    end

    // Warm start: every flop takes the RTL state at the clock edges of the
    // load, with scan_en holding every clock gate open and VDD_SW on. Test
    // mode stays off, because leaving it switches the reset bypass muxes,
    // which glitch in a zero-delay netlist and reset the controller. A reset
    // synchronizer takes its state at the first edge and the flops behind it
    // at the next, so four edges settle every reset tree.
    load_flops(1'b1);
    repeat (LOAD_EDGES) begin
      #10 clk_core = 1'b1;
      clk_host = 1'b1;
      #10 clk_core = 1'b0;
      clk_host = 1'b0;
    end
    check_load(missed, first);
    if (missed > 0) begin
      fail($sformatf("%0d flops differ from the state after the load, first %s", missed, flop_name(first)));
    end
    load_flops(1'b0);
    load_memories();
    #10 scan_en = 1'b0;
    stream_round  = int'(state_words[STATE_LINES]);
    stream_cycle  = int'(state_words[STATE_LINES + 1]);
    stream_cycles = int'(state_words[STATE_LINES + 2]);
    {smp_valid, smp_chan, smp_q, smp_i} = state_words[STATE_LINES + 3][29:0];
    core_first = real'(state_words[STATE_LINES + 4]) / 1000.0;
    host_first = real'(state_words[STATE_LINES + 5]) / 1000.0;
    stream_active = 1'b1;
    #10 checking = 1'b1;
    -> clocks_start;
    $display("NOTE state of stream cycle %0d loaded (round %0d, cycle %0d)", stream_cycles,
             stream_round, stream_cycle);

    // ------------------------------------------------------------------------
    // Cut during the write of frame 0 into the output buffer
    // ------------------------------------------------------------------------

    detect_thr = plan_words[1];
    soft_shift = plan_words[2];
    frame_length = 2 + (int'(expect_words[0][8:0]) + 15) / 16;
    cycles = 0;
    while (words_written < cut_words && cycles < WRITE_WAIT) begin
      @(negedge clk_core);
      cycles++;
    end
    if (words_written < cut_words) begin
      fail($sformatf("frame 0 has %0d words in the buffer %0d cycles after the load", words_written, cycles));
      finish_run();
    end
    #0.9 lose_power($sformatf("with %0d of the %0d words of frame 0 written", words_written, frame_length));
    if (words_written >= frame_length) begin
      fail("the cut came after the last word of frame 0");
    end
    for (int k = 0; k < words_written && k < frame_length; k++) begin
      $display("NOTE frame 0 word %0d %04h at clk_core cycle %0d, model %04h", k, word_value[k],
               word_cycle[k], expect_words[k][15:0]);
      if (word_value[k] !== expect_words[k][15:0]) begin
        fail($sformatf("frame 0 word %0d is %04h, the model gives %04h", k, word_value[k],
                       expect_words[k][15:0]));
      end
    end
    #(OUTAGE) outage = 1'b0;
    check_power_up("after the cut in the frame write");

    // The cut frame is dropped, not committed and not counted as a full buffer
    read_register(ADDR_OUT_LEVEL, value);
    if (value[8:0] !== 9'd0) begin
      fail($sformatf("OUT_LEVEL %0d after the cut frame, expected 0", value[8:0]));
    end
    read_register(ADDR_OUT_DATA, value);
    if (value[16] !== 1'b0) begin
      fail($sformatf("OUT_DATA %h holds a word of the cut frame", value));
    end
    read_register(ADDR_OUT_DROPS, value);
    if (value[15:0] !== 16'd0) begin
      fail($sformatf("OUT_DROPS %0d after the cut frame, expected 0", value[15:0]));
    end
    if (stop_on_failure && failures > 0) begin
      finish_run();
    end

    // ------------------------------------------------------------------------
    // Search stream after the first power-up, cut in the next search
    // ------------------------------------------------------------------------

    load_scenario("power_cycle");
    if (plan_words[1] !== detect_thr || plan_words[2] !== soft_shift) begin
      fail("the power_cycle vectors need other DETECT_THR or SOFT_SHIFT values than clean");
    end
    repeat (8) @(negedge clk_host);
    start_stream();
    wait (stream_cycles >= READ_CYCLE);
    compare_status("first power-up");
    wait (stream_cycles >= SEARCH_CUT);
    @(negedge clk_core);
    #0.9 lose_power($sformatf("in search slot %0d of trigger n = 128", (stream_cycles - 9202) / 115));
    #(OUTAGE) outage = 1'b0;
    check_power_up("after the cut in the search");
    if (stop_on_failure && failures > 0) begin
      finish_run();
    end

    // ------------------------------------------------------------------------
    // Search stream after the second power-up, then a commanded power-down
    // ------------------------------------------------------------------------

    repeat (8) @(negedge clk_host);
    start_stream();
    wait (stream_cycles >= READ_CYCLE);
    compare_status("second power-up");
    stream_active = 1'b0;
    write_register(ADDR_CTRL, 32'd0);
    write_register(ADDR_PWR_CTRL, 32'd0);
    wait_state(STATE_OFF, value);
    repeat (50) @(negedge clk_host);
    finish_run();
  end

endmodule
