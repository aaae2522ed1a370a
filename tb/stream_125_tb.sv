// ===========================================================================
// stream_125_tb.sv : clean scenario on the 125 MHz sample stream
// ===========================================================================

`timescale 1ns/1ps

module stream_125_tb;

  // ==========================================================================
  // Registers and limits
  // ==========================================================================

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
  localparam logic [9:0] ADDR_CRCFAIL    = 10'h016;
  localparam logic [9:0] ADDR_FRAMEOK    = 10'h017;
  localparam logic [9:0] ADDR_STATUS_END = 10'h01C;

  localparam int STATUS_WORDS    = 13;
  localparam int INDEX_CRCFAIL   = 6;
  localparam int INDEX_FRAMEOK   = 7;
  localparam int INDEX_PERFSPEC  = 10;
  localparam int INDEX_PERFVISIT = 11;
  localparam int IRQ_PWR_DONE    = 4;
  localparam int STATE_OFF       = 0;
  localparam int STATE_ON        = 4;

  localparam int NUM_CHANNELS     = 28;
  localparam int SYMBOL_CYCLES    = 5000;
  localparam int SPECTRUM_LIMIT   = 240;
  localparam int REVISIT_LIMIT    = 5000;
  localparam int ACK_LIMIT        = 4;
  localparam int STATUS_ACK_LIMIT = 16;
  localparam int ACK_TIMEOUT      = 1000;
  localparam int POWER_POLLS      = 2500;
  localparam int DECODE_POLLS     = 40;
  localparam int READ_INTERVAL    = 100;
  localparam int MAX_SYMBOLS      = 16384;
  localparam int MAX_EXPECT       = 1024;

  localparam real HOST_PERIOD_NS = 20.0;
  localparam real HOST_PHASE_NS  = 3.217;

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

  // ==========================================================================
  // Clocks, regulator and checks
  // ==========================================================================

  real    core_period_ns  = 8.0;
  longint core_cycles     = 0;
  longint watchdog_cycles = 1_000_000;
  int     error_count     = 0;
  bit     irq_seen        = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(HOST_PHASE_NS);
    forever begin
      clk_host = 1'b1;
      #(HOST_PERIOD_NS / 2.0);
      clk_host = 1'b0;
      #(HOST_PERIOD_NS / 2.0);
    end
  end

  // pwr_good follows pwr_en after 230 ns up and 110 ns down
  always @(pwr_en) begin
    if (pwr_en === 1'b1) begin
      #230.0;
    end else begin
      #110.0;
    end
    pwr_good = (pwr_en === 1'b1);
  end

  always @(posedge clk_core) begin
    core_cycles <= core_cycles + 1;
    if (core_cycles > watchdog_cycles) begin
      $display("BENCH FAIL watchdog after %0d clk_core cycles", core_cycles);
      $finish;
    end
  end

  always @(posedge clk_host) begin
    if (reg_irq) begin
      irq_seen <= 1'b1;
    end
  end

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // ==========================================================================
  // Register port
  // ==========================================================================

  // Requests change at the falling edge of clk_host, half a cycle from the sampling edges
  task automatic host_access(input  logic        write,
                             input  logic [9:0]  addr,
                             input  logic [31:0] wdata,
                             output logic [31:0] rdata);
    int wait_cycles;
    int limit;

    @(negedge clk_host);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    wait_cycles = 0;
    do begin
      @(negedge clk_host);
      wait_cycles++;
    end while (reg_ack !== 1'b1 && wait_cycles < ACK_TIMEOUT);
    rdata = reg_rdata;

    limit = (addr >= ADDR_STATUS && addr <= ADDR_STATUS_END) ? STATUS_ACK_LIMIT : ACK_LIMIT;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for address %03h", addr));
    end else if (wait_cycles > limit) begin
      fail($sformatf("address %03h acknowledged after %0d cycles, limit %0d", addr, wait_cycles, limit));
    end

    reg_req = 1'b0;
    @(negedge clk_host);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack still set a cycle after reg_req fell (address %03h)", addr));
    end
  endtask

  task automatic reg_write(input logic [9:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    host_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [9:0] addr, output logic [31:0] data);
    host_access(1'b0, addr, 32'd0, data);
  endtask

  task automatic expect_reg(input logic [9:0] addr, input logic [31:0] mask,
                            input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: address %03h reads %08h, expected %08h under mask %08h",
                     what, addr, data, value, mask));
    end
  endtask

  task automatic wait_power_state(input int state);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      reg_read(ADDR_PWR_STATUS, status);
      polls++;
    end while (int'(status[2:0]) != state && polls < POWER_POLLS);
    if (int'(status[2:0]) != state) begin
      fail($sformatf("power state %0d, expected %0d", status[2:0], state));
    end
  endtask

  // ==========================================================================
  // Vectors
  // ==========================================================================

  string       case_dir    = "tests/cases/clk125";
  string       chirp_path  = "tests/cases/chirp_table.hex";
  logic [23:0] chirp_table  [128];
  logic [31:0] symbol_words [MAX_SYMBOLS];
  logic [31:0] expect_words [MAX_EXPECT];
  logic [31:0] status_words [2 * STATUS_WORDS];
  logic [31:0] plan_words   [8];
  int          rounds       = 0;
  int          expect_count = 0;

  // A file of fixed size must hold exactly that many lines
  task automatic check_file(input string path, input int lines);
    int    fd;
    int    count;
    string line;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    count = 0;
    while ($fgets(line, fd) != 0) begin
      count++;
    end
    $fclose(fd);
    if (lines > 0 && count != lines) begin
      fail($sformatf("%s holds %0d lines, expected %0d", path, count, lines));
    end
  endtask

  task automatic load_vectors();
    check_file(chirp_path, 128);
    check_file({case_dir, "/clean_symbols.hex"}, 0);
    check_file({case_dir, "/clean_expect.hex"}, 0);
    check_file({case_dir, "/clean_status.hex"}, 2 * STATUS_WORDS);
    check_file({case_dir, "/clean_plan.hex"}, 8);
    if (error_count != 0) begin
      return;
    end

    foreach (symbol_words[k]) begin
      symbol_words[k] = 32'hFFFF_FFFF;
    end
    foreach (expect_words[k]) begin
      expect_words[k] = 32'hFFFF_FFFF;
    end
    $readmemh(chirp_path, chirp_table);
    $readmemh({case_dir, "/clean_symbols.hex"}, symbol_words);
    $readmemh({case_dir, "/clean_expect.hex"}, expect_words);
    $readmemh({case_dir, "/clean_status.hex"}, status_words);
    $readmemh({case_dir, "/clean_plan.hex"}, plan_words);

    rounds = int'(plan_words[0]);
    while (expect_count < MAX_EXPECT && expect_words[expect_count] !== 32'hFFFF_FFFF) begin
      expect_count++;
    end
    if (rounds < 128 || expect_count == 0 || expect_count == MAX_EXPECT) begin
      fail($sformatf("plan of %0d rounds with %0d expected words", rounds, expect_count));
    end
    watchdog_cycles = 64'(4 * 79 * rounds) + 64'd400_000;
  endtask

  // ==========================================================================
  // Sample stream
  // ==========================================================================

  // Each symbol adds its chirp to 64 samples of one channel, then every sample is clamped
  int sample_i [];
  int sample_q [];

  function automatic int clamp(input int value);
    return (value > 2047) ? 2047 : (value < -2047) ? -2047 : value;
  endfunction

  function automatic void build_samples();
    int          index;
    int          k;
    int          shift;
    int          channel;
    int          value;
    int          start;
    logic [23:0] entry;

    sample_i = new[rounds * NUM_CHANNELS];
    sample_q = new[rounds * NUM_CHANNELS];
    foreach (sample_i[x]) begin
      sample_i[x] = 0;
      sample_q[x] = 0;
    end

    for (int s = 0; s < MAX_SYMBOLS && symbol_words[s] !== 32'hFFFF_FFFF; s++) begin
      shift   = int'(symbol_words[s][31:29]);
      channel = int'(symbol_words[s][28:24]);
      value   = int'(symbol_words[s][21:16]);
      start   = int'(symbol_words[s][15:0]);
      for (int n = 0; n < 64; n++) begin
        index = start + n;
        if (index < rounds && channel < NUM_CHANNELS) begin
          k     = (n * n + 2 * value * n - 64 * n) & 127;
          entry = chirp_table[k];
          sample_i[index * NUM_CHANNELS + channel] += int'($signed(entry[11:0])) >>> shift;
          sample_q[index * NUM_CHANNELS + channel] += int'($signed(entry[23:12])) >>> shift;
        end
      end
    end

    foreach (sample_i[x]) begin
      sample_i[x] = clamp(sample_i[x]);
      sample_q[x] = clamp(sample_q[x]);
    end
  endfunction

  // Round r lasts 79 cycles when r mod 8 is 0 and 78 otherwise, channel c goes out in cycle 2c
  bit     stream_active = 1'b0;
  int     stream_round  = 0;
  int     stream_cycle  = 0;
  longint lap_cycle     = 0;

  function automatic int round_length(input int round);
    return (round % 8 == 0) ? 79 : 78;
  endfunction

  always @(negedge clk_core) begin
    smp_valid = 1'b0;
    if (stream_active) begin
      if (stream_cycle == 0 && stream_round % 64 == 0) begin
        if (stream_round > 0 && core_cycles - lap_cycle != 64'(SYMBOL_CYCLES)) begin
          fail($sformatf("64 rounds took %0d cycles", core_cycles - lap_cycle));
        end
        lap_cycle = core_cycles;
      end

      if (stream_cycle % 2 == 0 && stream_cycle < 2 * NUM_CHANNELS) begin
        smp_valid = 1'b1;
        smp_chan  = 5'(stream_cycle / 2);
        smp_i     = 12'(sample_i[stream_round * NUM_CHANNELS + stream_cycle / 2]);
        smp_q     = 12'(sample_q[stream_round * NUM_CHANNELS + stream_cycle / 2]);
      end

      stream_cycle++;
      if (stream_cycle == round_length(stream_round)) begin
        stream_cycle = 0;
        stream_round++;
        if (stream_round == rounds) begin
          stream_active = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  int words_read = 0;

  task automatic drain_buffer();
    logic [31:0] level;
    logic [31:0] word;

    reg_read(ADDR_OUT_LEVEL, level);
    repeat (int'(level[8:0])) begin
      reg_read(ADDR_OUT_DATA, word);
      if (word[16] !== 1'b1) begin
        fail($sformatf("OUT_DATA %08h not valid with %0d committed words", word, level[8:0]));
      end else if (words_read >= expect_count) begin
        fail($sformatf("word %0d (%04h) beyond the %0d expected", words_read, word[15:0], expect_count));
      end else if (word[15:0] !== expect_words[words_read][15:0]) begin
        fail($sformatf("word %0d reads %04h, expected %04h", words_read, word[15:0],
                       expect_words[words_read][15:0]));
      end
      words_read++;
    end
  endtask

  // Polls FRAMEOK and CRCFAIL until they reach the model's totals
  task automatic wait_decoded();
    logic [31:0] frame_ok;
    logic [31:0] crc_fail;
    int          target;

    target = int'(status_words[INDEX_FRAMEOK][15:0]) + int'(status_words[INDEX_CRCFAIL][15:0]);
    for (int poll = 0; poll < DECODE_POLLS; poll++) begin
      #(core_period_ns * SYMBOL_CYCLES / 4);
      drain_buffer();
      reg_read(ADDR_FRAMEOK, frame_ok);
      reg_read(ADDR_CRCFAIL, crc_fail);
      if (int'(frame_ok[15:0]) + int'(crc_fail[15:0]) >= target) begin
        break;
      end
    end
    #(core_period_ns * 200);
    drain_buffer();
  endtask

  // ==========================================================================
  // Status registers
  // ==========================================================================

  string status_name [STATUS_WORDS] = '{
    "BADCHAN", "SYNC", "HDRFAIL", "CTXDROP", "WINDROP", "FRAMEDROP", "CRCFAIL",
    "FRAMEOK", "SPECSIG", "SOFTSIG", "PERFSPEC", "PERFVISIT", "SEQERR"
  };

  task automatic compare_status();
    logic [31:0] value;
    logic [31:0] mask;
    int          spectrum;
    int          revisit;

    for (int k = 0; k < STATUS_WORDS; k++) begin
      reg_read(ADDR_STATUS + 10'(k), value);
      mask = status_words[STATUS_WORDS + k];
      if ((value & mask) !== (status_words[k] & mask)) begin
        fail($sformatf("%s reads %08h, model %08h under mask %08h", status_name[k], value,
                       status_words[k], mask));
      end
      if (k == INDEX_PERFSPEC) begin
        spectrum = int'(value[15:0]);
      end
      if (k == INDEX_PERFVISIT) begin
        revisit = int'(value[15:0]);
      end
      $display("status %08h %s", value, status_name[k]);
    end

    // masked in the model's files, held to the schedule's limits here
    if (spectrum < 1 || spectrum > SPECTRUM_LIMIT) begin
      fail($sformatf("PERFSPEC %0d, limit %0d", spectrum, SPECTRUM_LIMIT));
    end
    if (revisit < 1 || revisit > REVISIT_LIMIT) begin
      fail($sformatf("PERFVISIT %0d, limit %0d", revisit, REVISIT_LIMIT));
    end
    $display("FIGURE spectrum_cycles %0d", spectrum);
    $display("FIGURE revisit_cycles %0d", revisit);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic run_clean();
    build_samples();
    $display("stream_125: %0d rounds, %0d expected words, clk_core %0.3f ns", rounds, expect_count,
             core_period_ns);

    // resets, rst_core_n first, both between clock edges
    repeat (6) @(posedge clk_host);
    #3.1;
    rst_core_n = 1'b1;
    repeat (3) @(posedge clk_host);
    #7.3;
    rst_host_n = 1'b1;
    repeat (4) @(posedge clk_host);

    // power-up and configuration
    reg_write(ADDR_IRQ_ENABLE, 32'h1F);
    reg_write(ADDR_PWR_CTRL, 32'h1);
    wait_power_state(STATE_ON);
    expect_reg(ADDR_IRQ_STATUS, 32'h1 << IRQ_PWR_DONE, 32'h1 << IRQ_PWR_DONE, "PWR_DONE after power-up");
    reg_write(ADDR_IRQ_STATUS, 32'h1 << IRQ_PWR_DONE);
    reg_write(ADDR_DETECT_THR, plan_words[1]);
    reg_write(ADDR_SOFT_SHIFT, plan_words[2]);
    expect_reg(ADDR_DETECT_THR, 32'h1FFFF, plan_words[1], "DETECT_THR");
    expect_reg(ADDR_SOFT_SHIFT, 32'hF, plan_words[2], "SOFT_SHIFT");

    // RUN reaches clk_core before the first channel 0 sample
    reg_write(ADDR_CTRL, 32'h1);
    repeat (8) @(negedge clk_host);
    @(posedge clk_core);
    stream_active = 1'b1;

    // the host reads the buffer while the stream runs
    while (stream_active) begin
      #(HOST_PERIOD_NS * READ_INTERVAL);
      drain_buffer();
    end
    wait_decoded();

    // results
    if (words_read != expect_count) begin
      fail($sformatf("%0d words read, %0d expected", words_read, expect_count));
    end
    expect_reg(ADDR_OUT_LEVEL, 32'h1FF, 32'd0, "OUT_LEVEL after the drain");
    expect_reg(ADDR_OUT_DROPS, 32'hFFFF, plan_words[5], "OUT_DROPS");
    if (!irq_seen) begin
      fail("reg_irq never rose while words waited in the buffer");
    end
    compare_status();

    // power-down through the idle flag
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_PWR_CTRL, 32'h0);
    wait_power_state(STATE_OFF);
    expect_reg(ADDR_PWR_STATUS, 32'h3C0, 32'h0, "no loss or time-out flag after power-down");
  endtask

  initial begin
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("chirp=%s", chirp_path));
    load_vectors();
    if (error_count == 0) begin
      run_clean();
    end

    $display("FIGURE cycles %0d", core_cycles);
    $display("stream_125: %0d of %0d words read, %0d errors", words_read, expect_count, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
