// ===========================================================================
// aon_tb.sv : unit testbench of the always-on units
// ===========================================================================

`timescale 1ns/1ps

module aon_tb;
  import demod_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam realtime CORE_HALF = 4.3475;
  localparam realtime HOST_HALF = 10.0;

  localparam realtime SUPPLY_RISE = 1000.0;
  localparam realtime SUPPLY_FALL = 100.0;

  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_CTRL       = 10'h001;
  localparam logic [9:0] ADDR_PWR_CTRL   = 10'h002;
  localparam logic [9:0] ADDR_PWR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h004;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h005;
  localparam logic [9:0] ADDR_DETECT_THR = 10'h006;
  localparam logic [9:0] ADDR_SOFT_SHIFT = 10'h007;
  localparam logic [9:0] ADDR_OUT_LEVEL  = 10'h008;
  localparam logic [9:0] ADDR_OUT_DATA   = 10'h009;
  localparam logic [9:0] ADDR_OUT_DROPS  = 10'h00A;
  localparam logic [9:0] ADDR_STATUS     = 10'h010;

  localparam logic [2:0] PWR_OFF       = 3'd0;
  localparam logic [2:0] PWR_UP_RESET  = 3'd2;
  localparam logic [2:0] PWR_UP_SETTLE = 3'd3;
  localparam logic [2:0] PWR_ON        = 3'd4;

  localparam int BUFFER_WORDS = 256;

  // ==========================================================================
  // Clocks, resets and pins
  // ==========================================================================

  logic clk_core = 1'b0;
  logic clk_host = 1'b0;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(HOST_HALF) clk_host = ~clk_host;

  logic        rst_core_n = 1'b0;
  logic        rst_host_n = 1'b0;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in    = 8'h5A;
  logic        pwr_good   = 1'b0;
  logic        vdd_sw     = 1'b0;

  logic        reg_req    = 1'b0;
  logic        reg_we     = 1'b0;
  logic [9:0]  reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        pwr_en;

  // ==========================================================================
  // Always-on units, wired as in the top level
  // ==========================================================================

  logic        host_rst_n;
  logic        clk_sw;
  logic        sw_rst_n;
  logic        aon_core_rst_n;
  logic        gate_open;
  logic        sw_rst_req_n;
  logic        clamp_host;
  logic        clamp_core;
  logic        pwr_lost;
  logic        pwr_on_cmd;
  logic [15:0] pwr_status;
  logic        pwr_irq_lost;
  logic        pwr_irq_timeout;
  logic        pwr_irq_done;
  logic        extra_irq_done = 1'b0;

  logic        sw_fifo_wr_valid;
  logic        sw_fifo_wr_first;
  logic        sw_fifo_wr_last;
  logic        sw_fifo_wr_good;
  logic [15:0] sw_fifo_wr_data;
  logic [31:0] sw_status_data;
  logic        sw_status_ack;
  logic        sw_idle;
  logic [7:0]  sw_scan_tail;

  logic        fifo_wr_valid;
  logic        fifo_wr_first;
  logic        fifo_wr_last;
  logic        fifo_wr_good;
  logic [15:0] fifo_wr_data;
  logic [31:0] status_data;
  logic        status_ack;
  logic        datapath_idle;
  logic [7:0]  scan_out_sw;

  logic        fifo_pop;
  logic [15:0] fifo_rd_data;
  logic        fifo_rd_valid;
  logic [8:0]  fifo_level;
  logic        fifo_rd_ready;
  logic        fifo_drop_toggle;

  logic        cfg_run;
  logic [16:0] cfg_detect_thr;
  logic [3:0]  cfg_soft_shift;
  logic        status_req;
  logic [3:0]  status_idx;

  sync_reset u_host_rst (
    .clk       (clk_host),
    .rst_in_n  (rst_host_n),
    .test_mode (test_mode),
    .rst_out_n (host_rst_n)
  );

  core_clocks u_core_clocks (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .sw_rst_req_n   (sw_rst_req_n),
    .gate_open      (gate_open),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .clk_sw         (clk_sw),
    .sw_rst_n       (sw_rst_n),
    .aon_core_rst_n (aon_core_rst_n)
  );

  pwr_ctrl u_pwr_ctrl (
    .clk          (clk_host),
    .rst_n        (host_rst_n),
    .test_mode    (test_mode),
    .pwr_good     (pwr_good),
    .on_cmd       (pwr_on_cmd),
    .idle         (datapath_idle),
    .clamp_core   (clamp_core),
    .pwr_en       (pwr_en),
    .gate_open    (gate_open),
    .sw_rst_req_n (sw_rst_req_n),
    .clamp_host   (clamp_host),
    .pwr_lost     (pwr_lost),
    .status       (pwr_status),
    .irq_lost     (pwr_irq_lost),
    .irq_timeout  (pwr_irq_timeout),
    .irq_done     (pwr_irq_done)
  );

  aon_clamps u_aon_clamps (
    .clk_core         (clk_core),
    .rst_n            (aon_core_rst_n),
    .test_mode        (test_mode),
    .clamp_host       (clamp_host),
    .pwr_lost         (pwr_lost),
    .clamp_core       (clamp_core),
    .sw_fifo_wr_valid (sw_fifo_wr_valid),
    .sw_fifo_wr_first (sw_fifo_wr_first),
    .sw_fifo_wr_last  (sw_fifo_wr_last),
    .sw_fifo_wr_good  (sw_fifo_wr_good),
    .sw_fifo_wr_data  (sw_fifo_wr_data),
    .sw_status_data   (sw_status_data),
    .sw_status_ack    (sw_status_ack),
    .sw_idle          (sw_idle),
    .sw_scan_tail     (sw_scan_tail),
    .fifo_wr_valid    (fifo_wr_valid),
    .fifo_wr_first    (fifo_wr_first),
    .fifo_wr_last     (fifo_wr_last),
    .fifo_wr_good     (fifo_wr_good),
    .fifo_wr_data     (fifo_wr_data),
    .status_data      (status_data),
    .status_ack       (status_ack),
    .idle             (datapath_idle),
    .scan_out_sw      (scan_out_sw)
  );

  out_fifo u_out_fifo (
    .clk_core    (clk_core),
    .clk_host    (clk_host),
    .rst_core_n  (rst_core_n),
    .rst_host_n  (rst_host_n),
    .test_mode   (test_mode),
    .clamp_core  (clamp_core),
    .wr_valid    (fifo_wr_valid),
    .wr_first    (fifo_wr_first),
    .wr_last     (fifo_wr_last),
    .wr_good     (fifo_wr_good),
    .wr_data     (fifo_wr_data),
    .drop_toggle (fifo_drop_toggle),
    .rd_pop      (fifo_pop),
    .rd_data     (fifo_rd_data),
    .rd_valid    (fifo_rd_valid),
    .rd_level    (fifo_level),
    .rd_ready    (fifo_rd_ready)
  );

  host_regs u_host_regs (
    .clk              (clk_host),
    .rst_n            (host_rst_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_irq          (reg_irq),
    .pwr_on_cmd       (pwr_on_cmd),
    .pwr_status       (pwr_status),
    .pwr_irq_lost     (pwr_irq_lost),
    .pwr_irq_timeout  (pwr_irq_timeout),
    .pwr_irq_done     (pwr_irq_done | extra_irq_done),
    .clamp_host       (clamp_host),
    .sw_rst_n         (sw_rst_n),
    .fifo_pop         (fifo_pop),
    .fifo_rd_data     (fifo_rd_data),
    .fifo_rd_valid    (fifo_rd_valid),
    .fifo_level       (fifo_level),
    .fifo_rd_ready    (fifo_rd_ready),
    .fifo_drop_toggle (fifo_drop_toggle),
    .status_req       (status_req),
    .status_idx       (status_idx),
    .status_data      (status_data),
    .status_ack       (status_ack),
    .cfg_run          (cfg_run),
    .cfg_detect_thr   (cfg_detect_thr),
    .cfg_soft_shift   (cfg_soft_shift)
  );

  // ==========================================================================
  // Switched domain model
  // ==========================================================================

  logic        run_core;
  logic [16:0] detect_thr_core;
  logic [3:0]  soft_shift_core;
  logic        eng_busy    = 1'b0;
  logic        dec_busy    = 1'b0;
  logic        table_empty = 1'b1;
  logic        stall_ack   = 1'b0;
  logic [15:0] counter [13];
  logic [31:0] bridge_data;
  logic        bridge_ack;
  logic        bridge_idle;

  initial begin
    for (int i = 0; i < 13; i++) begin
      counter[i] = 16'h1100 + 16'(i * 16'h0203);
    end
  end

  host_bridge u_host_bridge (
    .clk            (clk_sw),
    .rst_n          (sw_rst_n),
    .cfg_run        (cfg_run),
    .cfg_detect_thr (cfg_detect_thr),
    .cfg_soft_shift (cfg_soft_shift),
    .run            (run_core),
    .detect_thr     (detect_thr_core),
    .soft_shift     (soft_shift_core),
    .eng_busy       ({1'b0, eng_busy}),
    .dec_busy       (dec_busy),
    .table_empty    (table_empty),
    .idle           (bridge_idle),
    .status_req     (status_req),
    .status_idx     (status_idx),
    .status_data    (bridge_data),
    .status_ack     (bridge_ack),
    .cnt_badchan    (counter[0]),
    .cnt_sync       (counter[1]),
    .cnt_hdrfail    (counter[2]),
    .cnt_ctxdrop    (counter[3]),
    .cnt_windrop    (counter[4]),
    .cnt_framedrop  (counter[5]),
    .cnt_crcfail    (counter[6]),
    .cnt_frameok    (counter[7]),
    .spec_sig       ({counter[8], 16'hC0DE}),
    .soft_sig       ({counter[9], 16'hBEEF}),
    .perf_spectrum  (counter[10]),
    .perf_revisit   (counter[11]),
    .cnt_seqerr     (counter[12])
  );

  // ---------------------------------------------------------------- frame writer
  int unsigned frame_length [$];
  bit          frame_good   [$];
  int unsigned frame_gap    [$];
  logic [7:0]  frame_id     [$];

  bit          writing      = 1'b0;
  int unsigned word_index;
  int unsigned gap_left;
  int unsigned current_length;
  bit          current_good;
  int unsigned current_gap;
  logic [7:0]  current_id;

  logic        writer_valid;
  logic        writer_first;
  logic        writer_last;
  logic        writer_good;
  logic [15:0] writer_data;

  always @(posedge clk_sw or negedge sw_rst_n) begin
    if (!sw_rst_n) begin
      writing = 1'b0;
      writer_valid <= 1'b0;
      writer_first <= 1'b0;
      writer_last  <= 1'b0;
      writer_good  <= 1'b0;
      writer_data  <= '0;
    end else begin
      writer_valid <= 1'b0;
      writer_first <= 1'b0;
      writer_last  <= 1'b0;
      writer_good  <= 1'b0;

      if (!writing && frame_length.size() != 0) begin
        writing        = 1'b1;
        word_index     = 0;
        gap_left       = 0;
        current_length = frame_length.pop_front();
        current_good   = frame_good.pop_front();
        current_gap    = frame_gap.pop_front();
        current_id     = frame_id.pop_front();
      end

      if (writing) begin
        if (gap_left != 0) begin
          gap_left--;
        end else begin
          writer_valid <= 1'b1;
          writer_first <= (word_index == 0);
          writer_last  <= (word_index == current_length - 1);
          writer_good  <= current_good;
          writer_data  <= {current_id, 8'(word_index)};
          word_index++;
          gap_left = current_gap;
          if (word_index == current_length) begin
            writing = 1'b0;
          end
        end
      end
    end
  end

  // Unpowered outputs are driven to ones, standing in for unknown values.
  assign sw_fifo_wr_valid = vdd_sw ? writer_valid : 1'b1;
  assign sw_fifo_wr_first = vdd_sw ? writer_first : 1'b1;
  assign sw_fifo_wr_last  = vdd_sw ? writer_last  : 1'b1;
  assign sw_fifo_wr_good  = vdd_sw ? writer_good  : 1'b1;
  assign sw_fifo_wr_data  = vdd_sw ? writer_data  : 16'hFFFF;
  assign sw_status_data   = vdd_sw ? bridge_data : 32'hFFFF_FFFF;
  assign sw_status_ack    = vdd_sw ? (bridge_ack & ~stall_ack) : 1'b1;
  assign sw_idle          = vdd_sw ? bridge_idle : 1'b0;
  assign sw_scan_tail     = vdd_sw ? scan_in : 8'hFF;

  // ---------------------------------------------------------------- regulator
  bit regulator_rises = 1'b1;
  bit regulator_falls = 1'b1;

  always @(posedge pwr_en) begin
    if (regulator_rises) begin
      #(SUPPLY_RISE);
      if (pwr_en) begin
        vdd_sw   = 1'b1;
        pwr_good = 1'b1;
      end
    end
  end

  always @(negedge pwr_en) begin
    #(SUPPLY_FALL);
    if (!pwr_en) begin
      vdd_sw = 1'b0;
      if (regulator_falls) begin
        pwr_good = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Checking
  // ==========================================================================

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("%t ERROR %s", $realtime, message);
    end
  endtask

  task automatic check_value(input logic [31:0] seen, input logic [31:0] expected, input string message);
    if (seen !== expected) begin
      errors++;
      $display("%t ERROR %s: read %h, expected %h", $realtime, message, seen, expected);
    end
  endtask

  // ---------------------------------------------------------------- clamp monitors
  always @(posedge clk_core) begin
    if (!vdd_sw && !test_mode) begin
      check(fifo_wr_valid == 1'b0, "unpowered write strobe passed its clamp");
    end
  end

  always @(posedge clk_host) begin
    if (!vdd_sw && !test_mode) begin
      check(status_ack == 1'b0, "unpowered status acknowledge passed its clamp");
      check(datapath_idle == 1'b1, "unpowered idle flag not clamped to idle");
      check(scan_out_sw == 8'h00, "unpowered scan tail passed its clamp");
    end
  end

  // Switched reset is asserted only behind closed clamps
  always @(negedge sw_rst_n) begin
    #0.1;
    if (rst_core_n && !test_mode) begin
      check(clamp_core && clamp_host, "switched reset asserted with clamps open");
    end
  end

  // Supply is removed only with the domain clamped and in reset
  always @(negedge pwr_en) begin
    #0.1;
    if (!test_mode) begin
      check(clamp_core && clamp_host && !sw_rst_n, "pwr_en fell before clamps and switched reset");
    end
  end

  // Switched reset of a power-up spans more than 16 switched clock cycles
  int reset_edges = 0;

  int reset_edges_seen = 0;

  always @(posedge clk_sw) begin
    if (!sw_rst_n && (pwr_status[2:0] == PWR_UP_RESET || pwr_status[2:0] == PWR_UP_SETTLE)) begin
      reset_edges++;
    end
  end

  always @(posedge sw_rst_n) begin
    if (pwr_status[2:0] == PWR_UP_SETTLE) begin
      check(reset_edges > 16, $sformatf("power-up switched reset saw only %0d clock edges", reset_edges));
      reset_edges_seen = reset_edges;
    end
    reset_edges = 0;
  end

  // ---------------------------------------------------------------- buffer model
  logic [15:0] expected_words [$];
  logic [7:0]  next_id = 8'h01;

  // ==========================================================================
  // Host port
  // ==========================================================================

  int last_latency;

  // Requests are raised 1 ns after a clk_host edge. With now set, the caller
  // is already at that point.
  task automatic host_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                             input bit now, output logic [31:0] result);
    int cycles;
    if (!now) begin
      @(posedge clk_host);
      #1;
    end
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    cycles    = 0;
    do begin
      @(posedge clk_host);
      #1;
      cycles++;
    end while (!reg_ack && cycles < 200);
    check(reg_ack == 1'b1, $sformatf("no acknowledge for address %h", address));
    result       = reg_rdata;
    last_latency = cycles;
    reg_req      = 1'b0;
    do begin
      @(posedge clk_host);
      #1;
    end while (reg_ack);
  endtask

  task automatic host_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    host_access(1'b1, address, data, 1'b0, ignored);
    check(last_latency <= 4, $sformatf("write of %h took %0d cycles", address, last_latency));
  endtask

  task automatic host_read(input logic [9:0] address, output logic [31:0] data);
    host_access(1'b0, address, 32'd0, 1'b0, data);
  endtask

  task automatic host_read_now(input logic [9:0] address, output logic [31:0] data);
    host_access(1'b0, address, 32'd0, 1'b1, data);
  endtask

  task automatic expect_read(input logic [9:0] address, input logic [31:0] expected, input string message);
    logic [31:0] data;
    host_read(address, data);
    check_value(data, expected, message);
  endtask

  task automatic expect_bits(input logic [9:0] address, input logic [31:0] mask,
                             input logic [31:0] expected, input string message);
    logic [31:0] data;
    host_read(address, data);
    check_value(data & mask, expected, message);
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic wait_state(input logic [2:0] code, input int limit, input string message);
    int cycles;
    cycles = 0;
    while (pwr_status[2:0] != code && cycles < limit) begin
      @(posedge clk_host);
      cycles++;
    end
    check(pwr_status[2:0] == code, $sformatf("%s: state %0d, expected %0d", message, pwr_status[2:0], code));
  endtask

  task automatic power_up();
    host_write(ADDR_PWR_CTRL, 32'd1);
    wait_state(PWR_ON, 2000, "power-up");
    expect_bits(ADDR_PWR_STATUS, 32'h3F, 32'h0C, "PWR_STATUS after power-up");
  endtask

  task automatic power_down();
    host_write(ADDR_PWR_CTRL, 32'd0);
    wait_state(PWR_OFF, 2000, "power-down");
    expect_bits(ADDR_PWR_STATUS, 32'h3F, 32'h30, "PWR_STATUS after power-down");
  endtask

  task automatic send_frame(input int length, input bit good, input int gap);
    frame_length.push_back(length);
    frame_good.push_back(good);
    frame_gap.push_back(gap);
    frame_id.push_back(next_id);
    next_id++;
  endtask

  task automatic expect_frame(input int length);
    logic [7:0] id;
    id = next_id - 8'd1;
    for (int k = 0; k < length; k++) begin
      expected_words.push_back({id, 8'(k)});
    end
  endtask

  task automatic wait_writer();
    while (frame_length.size() != 0 || writing) begin
      @(posedge clk_core);
    end
    repeat (8) @(posedge clk_core);
  endtask

  task automatic wait_level(input int expected, input string message);
    logic [31:0] level;
    int          tries;
    tries = 0;
    do begin
      host_read(ADDR_OUT_LEVEL, level);
      tries++;
    end while (level != 32'(expected) && tries < 30);
    check_value(level, 32'(expected), message);
  endtask

  task automatic drain(input string message);
    logic [31:0] data;
    wait_level(expected_words.size(), {message, ": level before reading"});
    while (expected_words.size() != 0) begin
      host_read(ADDR_OUT_DATA, data);
      check(last_latency <= 4, $sformatf("OUT_DATA read took %0d cycles", last_latency));
      check_value(data, {15'd0, 1'b1, expected_words.pop_front()}, {message, ": OUT_DATA word"});
    end
    expect_read(ADDR_OUT_DATA, 32'd0, {message, ": read of an empty buffer"});
    expect_read(ADDR_OUT_LEVEL, 32'd0, {message, ": level after reading"});
  endtask

  task automatic clear_irqs();
    host_write(ADDR_IRQ_STATUS, 32'h1E);
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin
    logic [31:0] data;
    logic [31:0] drops_before;
    int          status_latency;
    bit          reopened;
    bit          acked_early;

    // ------------------------------------------------------------ reset and defaults
    #95;
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    repeat (4) @(posedge clk_host);

    expect_read(ADDR_ID, 32'h4844_0001, "ID");
    check(last_latency <= 4, "ID read latency");
    expect_read(ADDR_CTRL, 32'd0, "CTRL reset");
    expect_read(ADDR_DETECT_THR, 32'd2048, "DETECT_THR reset");
    expect_read(ADDR_SOFT_SHIFT, 32'd7, "SOFT_SHIFT reset");
    expect_read(ADDR_PWR_STATUS, 32'h30, "PWR_STATUS reset");
    expect_read(10'h3FF, 32'd0, "unlisted address");
    host_write(10'h3FF, 32'hFFFF_FFFF);
    check(pwr_en == 1'b0 && clamp_host && clamp_core && !sw_rst_n, "off after reset");

    // ------------------------------------------------------------ status read out of power
    expect_read(ADDR_STATUS + 10'd7, 32'd0, "status read while off");
    check(last_latency <= 4, "status read while off not answered at once");

    // ------------------------------------------------------------ power-up
    host_write(ADDR_IRQ_ENABLE, 32'h1F);
    power_up();
    check(vdd_sw && pwr_en && !clamp_host && !clamp_core && sw_rst_n, "on after power-up");
    expect_bits(ADDR_IRQ_STATUS, 32'h1F, 32'h10, "PWR_DONE after power-up");
    check(reg_irq == 1'b1, "reg_irq for PWR_DONE");

    // ------------------------------------------------------------ interrupt set and clear in one cycle
    clear_irqs();
    expect_bits(ADDR_IRQ_STATUS, 32'h1F, 32'h00, "IRQ_STATUS after clearing");
    repeat (2) @(posedge clk_host);
    check(reg_irq == 1'b0, "reg_irq after clearing");
    fork
      host_write(ADDR_IRQ_STATUS, 32'h10);
      begin
        @(posedge clk_host);
        #1;
        extra_irq_done = 1'b1;
        @(posedge clk_host);
        #1;
        extra_irq_done = 1'b0;
      end
    join
    expect_bits(ADDR_IRQ_STATUS, 32'h10, 32'h10, "event in the cycle of its clearing write");
    clear_irqs();
    expect_bits(ADDR_IRQ_STATUS, 32'h10, 32'h00, "clearing write alone");

    // ------------------------------------------------------------ configuration and RUN
    host_write(ADDR_DETECT_THR, 32'd1234);
    host_write(ADDR_SOFT_SHIFT, 32'd3);
    host_write(ADDR_CTRL, 32'd1);
    repeat (4) @(posedge clk_host);
    check(run_core == 1'b1, "RUN seen in the switched domain");
    host_write(ADDR_DETECT_THR, 32'd99);
    host_write(ADDR_SOFT_SHIFT, 32'd9);
    expect_read(ADDR_DETECT_THR, 32'd1234, "DETECT_THR write ignored while RUN");
    expect_read(ADDR_SOFT_SHIFT, 32'd3, "SOFT_SHIFT write ignored while RUN");
    host_write(ADDR_CTRL, 32'd0);
    host_write(ADDR_DETECT_THR, 32'h1FFFF);
    expect_read(ADDR_DETECT_THR, 32'h1FFFF, "DETECT_THR write while stopped");

    // ------------------------------------------------------------ status read in power
    for (int i = 0; i < STATUS_WORDS; i++) begin
      host_read(ADDR_STATUS + 10'(i), data);
      status_latency = last_latency;
      if (i == 8) begin
        check_value(data, {counter[8], 16'hC0DE}, "SPECSIG");
      end else if (i == 9) begin
        check_value(data, {counter[9], 16'hBEEF}, "SOFTSIG");
      end else begin
        check_value(data, {16'd0, counter[i]}, $sformatf("status word %0d", i));
      end
      check(status_latency <= 16, $sformatf("status read took %0d cycles", status_latency));
    end
    expect_read(ADDR_STATUS + 10'(STATUS_WORDS), 32'd0, "address after the status words");

    // ------------------------------------------------------------ frames committed and read
    send_frame(5, 1'b1, 0);
    expect_frame(5);
    send_frame(22, 1'b1, 3);
    expect_frame(22);
    send_frame(7, 1'b0, 0);
    send_frame(3, 1'b1, 1);
    expect_frame(3);
    wait_writer();
    drain("committed frames");

    // ------------------------------------------------------------ full buffer
    clear_irqs();
    for (int f = 0; f < 11; f++) begin
      send_frame(22, 1'b1, 0);
      expect_frame(22);
    end
    send_frame(22, 1'b1, 0);
    send_frame(14, 1'b1, 0);
    expect_frame(14);
    send_frame(3, 1'b1, 0);
    send_frame(4, 1'b0, 0);
    send_frame(5, 1'b1, 2);
    wait_writer();
    wait_level(BUFFER_WORDS, "full buffer level");
    expect_read(ADDR_OUT_DROPS, 32'd3, "OUT_DROPS after three full drops");
    expect_bits(ADDR_IRQ_STATUS, 32'h09, 32'h09, "OUT_DROP and DATA interrupts");
    drain("full buffer");
    send_frame(6, 1'b1, 0);
    expect_frame(6);
    wait_writer();
    drain("frame after the full buffer");

    // ------------------------------------------------------------ frame cut by a power-down
    eng_busy = 1'b0;
    dec_busy = 1'b0;
    table_empty = 1'b1;
    send_frame(4, 1'b1, 0);
    expect_frame(4);
    wait_writer();
    wait_level(4, "frame before the power-down");
    clear_irqs();
    send_frame(20, 1'b1, 30);
    repeat (40) @(posedge clk_host);
    check(writing, "long frame still being written at the power-down");
    power_down();
    expect_bits(ADDR_IRQ_STATUS, 32'h18, 32'h10, "PWR_DONE and no OUT_DROP after power-down");
    expect_read(ADDR_OUT_DROPS, 32'd3, "OUT_DROPS unchanged by a cut frame");
    expect_read(ADDR_STATUS + 10'd1, 32'd0, "status read while off");
    drain("committed frame kept through the power-down");

    // ------------------------------------------------------------ status fetch cut by a power loss
    power_up();
    stall_ack = 1'b1;
    fork
      begin
        host_read(ADDR_STATUS + 10'd2, data);
        status_latency = last_latency;
      end
      begin
        repeat (6) @(posedge clk_host);
        #3;
        pwr_good = 1'b0;
        vdd_sw   = 1'b0;
      end
    join
    check_value(data, 32'd0, "status read ended by a power loss");
    check(status_latency <= 16, $sformatf("aborted status read took %0d cycles", status_latency));
    stall_ack = 1'b0;
    wait_state(PWR_OFF, 5000, "power-down after a loss");
    expect_bits(ADDR_PWR_STATUS, 32'h40, 32'h40, "power-loss flag");
    expect_bits(ADDR_IRQ_STATUS, 32'h02, 32'h02, "PWR_LOST interrupt");
    wait_state(PWR_ON, 5000, "power-up again while ON is set");
    host_write(ADDR_PWR_CTRL, 32'd1);
    expect_bits(ADDR_PWR_STATUS, 32'h40, 32'h00, "power-loss flag cleared by a PWR_CTRL write");
    expect_read(ADDR_STATUS + 10'd2, {16'd0, counter[2]}, "status read after the loss");

    // ------------------------------------------------------------ 10 ns dip between clk_host edges
    clear_irqs();
    send_frame(3, 1'b1, 0);
    expect_frame(3);
    wait_writer();
    wait_level(3, "frame before the dip");
    send_frame(20, 1'b1, 30);
    repeat (30) @(posedge clk_host);
    check(writing, "long frame still being written at the dip");
    @(posedge clk_host);
    #5;
    pwr_good = 1'b0;
    vdd_sw   = 1'b0;
    #0.5;
    check(clamp_host && clamp_core, "clamps not closed at once by the dip");
    #9.5;
    pwr_good = 1'b1;
    vdd_sw   = 1'b1;
    repeat (3) @(posedge clk_host);
    #1;
    check(u_pwr_ctrl.good_sync, "dip seen by the pwr_good synchronizer");
    reopened = 1'b0;
    while (pwr_status[2:0] != PWR_OFF) begin
      @(posedge clk_host);
      #1;
      if (!clamp_host || !clamp_core) begin
        reopened = 1'b1;
      end
    end
    check(!reopened, "clamps reopened after the dip before power-down completed");
    check(pwr_en == 1'b0, "pwr_en low after the dip");
    expect_bits(ADDR_PWR_STATUS, 32'h48, 32'h40, "power-loss flag after the dip");
    expect_bits(ADDR_IRQ_STATUS, 32'h02, 32'h02, "PWR_LOST after the dip");
    wait_state(PWR_ON, 5000, "power-up after the dip");
    wait_writer();
    drain("frame before the dip kept, cut frame dropped");
    host_write(ADDR_PWR_CTRL, 32'd1);

    // ------------------------------------------------------------ core reset alone
    send_frame(9, 1'b1, 0);
    wait_writer();
    wait_level(9, "frame before the core reset");
    host_read(ADDR_OUT_DROPS, drops_before);
    check(fifo_drop_toggle == 1'b1, "drop toggle set before the core reset");
    send_frame(20, 1'b1, 10);
    repeat (10) @(posedge clk_host);
    check(writing, "frame being written at the core reset");
    #4;
    rst_core_n = 1'b0;
    expect_read(ADDR_STATUS + 10'd3, 32'd0, "status read during the core reset");
    check(last_latency <= 4, "status read during the core reset not answered at once");
    fork
      begin
        host_read(ADDR_OUT_LEVEL, data);
      end
      begin
        repeat (3) @(posedge clk_host);
        #1;
        rst_core_n = 1'b1;
      end
    join
    check(fifo_rd_ready, "OUT_LEVEL acknowledged while the read side was in reset");
    check_value(data, 32'd0, "OUT_LEVEL after the core reset");
    @(posedge clk_host);
    #2;
    rst_core_n = 1'b0;
    repeat (3) @(posedge clk_host);
    #1;
    rst_core_n = 1'b1;
    host_read_now(ADDR_OUT_DATA, data);
    check_value(data, 32'd0, "OUT_DATA in the first cycle after the core reset");
    expect_read(ADDR_OUT_DROPS, drops_before, "OUT_DROPS kept through the core reset");
    expect_read(ADDR_PWR_CTRL, 32'd1, "PWR_CTRL kept through the core reset");
    check(pwr_status[2:0] == PWR_ON, "controller stays on through the core reset");
    repeat (8) @(posedge clk_host);
    expect_read(ADDR_STATUS + 10'd4, {16'd0, counter[4]}, "status read after the core reset");
    send_frame(4, 1'b1, 0);
    expect_frame(4);
    wait_writer();
    drain("frame after the core reset");

    // ------------------------------------------------------------ host reset alone
    send_frame(8, 1'b1, 0);
    wait_writer();
    wait_level(8, "frame before the host reset");
    send_frame(20, 1'b1, 10);
    repeat (10) @(posedge clk_host);
    check(writing, "frame being written at the host reset");
    #3;
    rst_host_n = 1'b0;
    #0.5;
    check(!pwr_en && clamp_host && clamp_core && !sw_rst_n && !reg_ack, "off at once on the host reset");
    @(posedge clk_host);
    #1;
    reg_req  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = ADDR_OUT_DATA;
    acked_early = 1'b0;
    repeat (4) begin
      @(posedge clk_host);
      #1;
      if (reg_ack) begin
        acked_early = 1'b1;
      end
    end
    rst_host_n = 1'b1;
    repeat (2) begin
      @(posedge clk_host);
      #1;
      if (reg_ack) begin
        acked_early = 1'b1;
      end
    end
    check(!acked_early, "reg_ack during the host reset");
    while (!reg_ack) begin
      @(posedge clk_host);
      #1;
    end
    check_value(reg_rdata, 32'd0, "OUT_DATA in the first cycle after the host reset");
    reg_req = 1'b0;
    while (reg_ack) begin
      @(posedge clk_host);
      #1;
    end
    expect_read(ADDR_PWR_CTRL, 32'd0, "PWR_CTRL after the host reset");
    expect_read(ADDR_DETECT_THR, 32'd2048, "DETECT_THR after the host reset");
    expect_read(ADDR_OUT_DROPS, 32'd0, "OUT_DROPS after the host reset");
    expect_read(ADDR_OUT_LEVEL, 32'd0, "OUT_LEVEL after the host reset");
    power_up();
    send_frame(5, 1'b1, 0);
    expect_frame(5);
    wait_writer();
    drain("frame after the host reset");

    // ------------------------------------------------------------ time-outs
    eng_busy = 1'b1;
    clear_irqs();
    host_write(ADDR_PWR_CTRL, 32'd0);
    wait_state(PWR_OFF, 70000, "power-down after the idle time-out");
    expect_bits(ADDR_PWR_STATUS, 32'h3C0, 32'h100, "idle time-out flag");
    expect_bits(ADDR_IRQ_STATUS, 32'h04, 32'h04, "PWR_TIMEOUT after the idle time-out");
    eng_busy = 1'b0;

    regulator_rises = 1'b0;
    clear_irqs();
    host_write(ADDR_PWR_CTRL, 32'd1);
    repeat (4200) @(posedge clk_host);
    expect_bits(ADDR_PWR_STATUS, 32'h3C0, 32'h080, "power-up time-out flag");
    expect_bits(ADDR_IRQ_STATUS, 32'h04, 32'h04, "PWR_TIMEOUT after the power-up time-out");
    host_write(ADDR_PWR_CTRL, 32'd0);
    wait_state(PWR_OFF, 4200, "off after the power-up time-out");
    repeat (4) @(posedge clk_host);
    check(pwr_status[2:0] == PWR_OFF, "stays off once ON is cleared");
    host_write(ADDR_PWR_CTRL, 32'd0);
    expect_bits(ADDR_PWR_STATUS, 32'h3C0, 32'h000, "time-out flags cleared by a PWR_CTRL write");
    regulator_rises = 1'b1;

    power_up();
    regulator_falls = 1'b0;
    host_write(ADDR_PWR_CTRL, 32'd0);
    wait_state(PWR_OFF, 5000, "off after the pwr_good fall time-out");
    expect_bits(ADDR_PWR_STATUS, 32'h3C0, 32'h200, "pwr_good fall time-out flag");
    pwr_good = 1'b0;
    regulator_falls = 1'b1;

    // ------------------------------------------------------------ test mode
    test_mode = 1'b1;
    #1;
    check(pwr_en && gate_open && sw_rst_req_n && !clamp_host && !clamp_core, "test-mode holds");
    #(SUPPLY_RISE + 100.0);
    check(scan_out_sw == scan_in, "scan tails pass in test mode");
    check(sw_rst_n == rst_core_n, "switched reset follows its pin in test mode");
    rst_core_n = 1'b0;
    #1;
    check(!sw_rst_n && !clamp_core && !clamp_host, "clamps open in test mode with the core reset pin low");
    rst_core_n = 1'b1;
    test_mode = 1'b0;

    // ------------------------------------------------------------ result
    if (errors == 0) begin
      $display("power-up switched reset: %0d switched clock edges", reset_edges_seen);
      $display("PASS aon_tb at %t", $realtime);
      $finish;
    end else begin
      $fatal(1, "FAIL aon_tb: %0d errors", errors);
    end
  end

  initial begin
    #5ms;
    $fatal(1, "FAIL aon_tb: watchdog");
  end

endmodule
