// ===========================================================================
// stream_125_tb.sv : top-level bench on the 125 MHz sample stream
// ===========================================================================

`timescale 1ns/1ps

module stream_125_tb;

  import demod_pkg::NUM_ENGINES;
  import demod_pkg::KIND_SEARCH;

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
  localparam int INDEX_BADCHAN   = 0;
  localparam int INDEX_SYNC      = 1;
  localparam int INDEX_WINDROP   = 4;
  localparam int INDEX_CRCFAIL   = 6;
  localparam int INDEX_FRAMEOK   = 7;
  localparam int INDEX_SPECSIG   = 8;
  localparam int INDEX_PERFSPEC  = 10;
  localparam int INDEX_PERFVISIT = 11;
  localparam int INDEX_SEQERR    = 12;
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
  localparam int MAX_BURSTS       = 16;
  localparam int SLOT_CYCLES      = 115;
  localparam int WINDOW_BEATS     = 32;
  localparam int BEAT_GAP         = 12;
  localparam int ORDERED_REFUSALS = 16;
  localparam int DRAIN_CYCLES     = 5000;
  localparam int RING_HISTORY     = 128;
  localparam int AGE_OVERRUN      = 128;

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

  // ---------------------------------------------------------------- burst case
  // A burst line holds {trigger index[15:0], slot[7:0], channel[7:0], length[7:0], lead[7:0]}
  string       test_name   = "clean";
  logic [47:0] burst_words [MAX_BURSTS + 1];
  int          burst_count = 0;
  int          burst_trigger [MAX_BURSTS];
  int          burst_slot    [MAX_BURSTS];
  int          burst_channel [MAX_BURSTS];
  int          burst_length  [MAX_BURSTS];
  int          burst_lead    [MAX_BURSTS];
  bit          burst_sent    [MAX_BURSTS];
  int          burst_refused [MAX_BURSTS];
  int          noise_sigma   = 0;
  logic [31:0] noise_state   = 32'd1;

  task automatic load_bursts();
    check_file({case_dir, "/burst_plan.hex"}, 8);
    check_file({case_dir, "/burst_list.hex"}, 0);
    if (error_count != 0) begin
      return;
    end

    foreach (burst_words[k]) begin
      burst_words[k] = '1;
    end
    $readmemh({case_dir, "/burst_plan.hex"}, plan_words);
    $readmemh({case_dir, "/burst_list.hex"}, burst_words);

    rounds      = int'(plan_words[0]);
    noise_sigma = int'(plan_words[3]);
    noise_state = plan_words[4];
    while (burst_count < MAX_BURSTS && burst_words[burst_count] !== '1) begin
      burst_trigger[burst_count] = int'(burst_words[burst_count][47:32]);
      burst_slot[burst_count]    = int'(burst_words[burst_count][31:24]);
      burst_channel[burst_count] = int'(burst_words[burst_count][23:16]);
      burst_length[burst_count]  = int'(burst_words[burst_count][15:8]);
      burst_lead[burst_count]    = int'(burst_words[burst_count][7:0]);
      burst_refused[burst_count] = 0;
      burst_count++;
    end
    if (rounds < 128 || burst_count == 0 || noise_sigma == 0 || noise_state == 0) begin
      fail($sformatf("burst plan of %0d rounds, %0d bursts, noise sigma %0d, seed %08h", rounds, burst_count,
                     noise_sigma, noise_state));
    end
    for (int b = 0; b < burst_count; b++) begin
      if (burst_trigger[b] % 64 != 0 || burst_trigger[b] < 64 || burst_trigger[b] >= rounds
          || burst_slot[b] >= 28 || burst_channel[b] >= NUM_CHANNELS) begin
        fail($sformatf("burst %0d at trigger %0d, slot %0d, channel %0d", b, burst_trigger[b], burst_slot[b],
                       burst_channel[b]));
      end
    end
    watchdog_cycles = 64'(4 * 79 * rounds) + 64'd400_000;
  endtask

  // ---------------------------------------------------------------- held window case
  // The burst files with a frame's symbols, and the channel and start of
  // the window that its bursts hold past round s + 128 in plan lines 5 and 6
  task automatic load_held();
    load_bursts();
    check_file({case_dir, "/held_symbols.hex"}, 0);
    if (error_count != 0) begin
      return;
    end

    foreach (symbol_words[k]) begin
      symbol_words[k] = 32'hFFFF_FFFF;
    end
    $readmemh(chirp_path, chirp_table);
    $readmemh({case_dir, "/held_symbols.hex"}, symbol_words);
    held_channel = int'(plan_words[5]);
    held_start   = int'(plan_words[6]);
    if (symbol_words[0] === 32'hFFFF_FFFF || held_channel >= NUM_CHANNELS || held_start >= rounds) begin
      fail($sformatf("held window of channel %0d at %0d", held_channel, held_start));
    end
  endtask

  // ==========================================================================
  // Sample stream
  // ==========================================================================

  int sample_i [];
  int sample_q [];
  int burst_i  [MAX_BURSTS][256];
  int burst_q  [MAX_BURSTS][256];

  function automatic int clamp(input int value);
    return (value > 2047) ? 2047 : (value < -2047) ? -2047 : value;
  endfunction

  // Each symbol adds its chirp to 64 samples of one channel, then every sample is clamped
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

  // ---------------------------------------------------------------- noise
  // xorshift32 and Box-Muller, so the stream is the same on every simulator
  function automatic real uniform();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return (real'(noise_state >> 8) + 1.0) / 16777216.0;
  endfunction

  function automatic int gaussian();
    real radius;
    real angle;
    radius = $sqrt(-2.0 * $ln(uniform()));
    angle  = 6.283185307179586 * uniform();
    return clamp(int'($floor(noise_sigma * radius * $cos(angle) + 0.5)));
  endfunction

  function automatic void build_noise();
    sample_i = new[rounds * NUM_CHANNELS];
    sample_q = new[rounds * NUM_CHANNELS];
    foreach (sample_i[x]) begin
      sample_i[x] = gaussian();
      sample_q[x] = gaussian();
    end
    for (int b = 0; b < burst_count; b++) begin
      for (int k = 0; k < 256; k++) begin
        burst_i[b][k] = gaussian();
        burst_q[b][k] = gaussian();
      end
    end
  endfunction

  function automatic void build_held();
    int chirp_i [];
    int chirp_q [];

    build_samples();
    chirp_i = sample_i;
    chirp_q = sample_q;
    build_noise();
    foreach (sample_i[x]) begin
      sample_i[x] = clamp(sample_i[x] + chirp_i[x]);
      sample_q[x] = clamp(sample_q[x] + chirp_q[x]);
    end
  endfunction

  // Round r lasts 79 cycles when r mod 8 is 0 and 78 otherwise, channel c goes out in cycle 2c
  bit     stream_active = 1'b0;
  int     stream_round  = 0;
  int     stream_cycle  = 0;
  longint lap_cycle     = 0;
  longint lap_stall     = 0;

  function automatic int round_length(input int round);
    return (round % 8 == 0) ? 79 : 78;
  endfunction

  // ---------------------------------------------------------------- bursts
  // A burst sends its samples one a cycle and holds the regular stream for
  // as long as it lasts, so the rounds after it come that much later. The
  // bursts of one trigger follow each other in list order, and one that
  // falls due while another is sent starts right after it.
  int     burst_left     = 0;
  int     burst_index    = -1;
  int     burst_sample   = 0;
  longint trigger_cycle  = -1;
  int     trigger_index  = -1;

  // ---------------------------------------------------------------- channel sequence
  int previous_channel = -1;
  int sequence_errors  = 0;

  // ---------------------------------------------------------------- stored samples
  // What each ring half word holds, from the samples sent: the sample index
  // and value of the last write. The write before it is kept as well,
  // because a load granted in the cycle in which a sample is sent still
  // reads the ring without it.
  int          sent_index = -1;
  int          stored_index  [NUM_CHANNELS][RING_HISTORY];
  logic [23:0] stored_value  [NUM_CHANNELS][RING_HISTORY];
  longint      stored_cycle  [NUM_CHANNELS][RING_HISTORY];
  int          earlier_index [NUM_CHANNELS][RING_HISTORY];
  logic [23:0] earlier_value [NUM_CHANNELS][RING_HISTORY];

  initial begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      for (int k = 0; k < RING_HISTORY; k++) begin
        stored_index[c][k]  = -1;
        stored_cycle[c][k]  = -1;
        earlier_index[c][k] = -1;
      end
    end
  end

  task automatic send_sample(input int channel, input int value_i, input int value_q);
    int half;

    smp_valid = 1'b1;
    smp_chan  = 5'(channel);
    smp_i     = 12'(value_i);
    smp_q     = 12'(value_q);
    if (previous_channel >= 0 && channel != (previous_channel + 1) % NUM_CHANNELS) begin
      sequence_errors++;
    end
    previous_channel = channel;

    if (channel == 0) begin
      sent_index = (sent_index + 1) % 65536;
    end
    if (sent_index >= 0 && channel < NUM_CHANNELS) begin
      half = sent_index % RING_HISTORY;
      earlier_index[channel][half] = stored_index[channel][half];
      earlier_value[channel][half] = stored_value[channel][half];
      stored_index[channel][half]  = sent_index;
      stored_value[channel][half]  = {12'(value_q), 12'(value_i)};
      stored_cycle[channel][half]  = core_cycles;
    end
  endtask

  always @(negedge clk_core) begin
    smp_valid = 1'b0;

    if (dut.trigger === 1'b1 && dut.run_core === 1'b1) begin
      trigger_cycle = core_cycles;
      trigger_index = int'(dut.n_cur);
      for (int b = burst_count - 1; b >= 0; b--) begin
        if (burst_trigger[b] == trigger_index) begin
          burst_index = b;
        end
      end
    end

    if (stream_active && burst_left == 0 && burst_index >= 0 && trigger_cycle >= 0
        && core_cycles >= trigger_cycle + 2 + SLOT_CYCLES * burst_slot[burst_index] - burst_lead[burst_index]) begin
      burst_left   = burst_length[burst_index];
      burst_sample = 0;
      burst_sent[burst_index] = 1'b1;
      $display("stream_125: burst %0d, %0d samples of channel %0d from cycle %0d, %0d before slot %0d of trigger %0d",
               burst_index, burst_left, burst_channel[burst_index], core_cycles, burst_lead[burst_index],
               burst_slot[burst_index], trigger_index);
    end

    if (stream_active && burst_left > 0) begin
      send_sample(burst_channel[burst_index], burst_i[burst_index][burst_sample], burst_q[burst_index][burst_sample]);
      burst_sample++;
      burst_left--;
      lap_stall++;
      if (burst_left == 0) begin
        burst_index = (burst_index + 1 < burst_count && burst_trigger[burst_index + 1] == trigger_index)
                    ? burst_index + 1 : -1;
      end
    end else if (stream_active) begin
      if (stream_cycle == 0 && stream_round % 64 == 0) begin
        if (stream_round > 0 && core_cycles - lap_cycle - lap_stall != 64'(SYMBOL_CYCLES)) begin
          fail($sformatf("64 rounds took %0d cycles besides %0d of bursts", core_cycles - lap_cycle - lap_stall,
                         lap_stall));
        end
        lap_cycle = core_cycles;
        lap_stall = 0;
      end

      if (stream_cycle % 2 == 0 && stream_cycle < 2 * NUM_CHANNELS) begin
        send_sample(stream_cycle / 2, sample_i[stream_round * NUM_CHANNELS + stream_cycle / 2],
                    sample_q[stream_round * NUM_CHANNELS + stream_cycle / 2]);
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
  // Engine beats
  // ==========================================================================

  // The engines' own outputs are watched ahead of the peak unit, which merges
  // them on the assumption that they never meet.
  logic [31:0] bench_specsig = '0;
  longint      last_beat_cycle  = -1000;
  int          last_beat_engine = -1;
  int          windows_seen     = 0;
  int          shared_cycles    = 0;
  longint      beat_gap_min     = 1 << 30;
  bit          sharing          = 1'b0;
  bit          window_open   [NUM_ENGINES];
  int          window_beats  [NUM_ENGINES];
  int          window_refused[NUM_ENGINES];
  longint      window_start  [NUM_ENGINES];
  longint      window_first  [NUM_ENGINES];

  function automatic logic [31:0] rotate_left(input logic [31:0] value, input logic [4:0] amount);
    return 32'(({value, value} << amount) >> 32);
  endfunction

  // Names the window of a burst's slot and keeps its refusals
  function automatic void note_window(input int engine);
    logic [1:0]  kind;
    logic [4:0]  channel;
    logic [15:0] start;

    kind    = dut.spec_desc[engine].kind;
    channel = dut.spec_desc[engine].chan;
    start   = dut.spec_desc[engine].start;
    if (window_refused[engine] > ORDERED_REFUSALS) begin
      $display("stream_125: engine %0d, channel %0d window at %0d: %0d refused ring requests, beats %0d to %0d cycles after its start",
               engine, channel, start, window_refused[engine], window_first[engine] - window_start[engine],
               core_cycles - window_start[engine]);
    end
    for (int b = 0; b < burst_count; b++) begin
      if (kind == KIND_SEARCH && int'(channel) == burst_slot[b] && int'(start) == burst_trigger[b] - 64) begin
        burst_refused[b] = window_refused[engine];
      end
    end
  endfunction

  always @(negedge clk_core) begin
    int valid_count;

    if (dut.sw_rst_n !== 1'b1) begin
      bench_specsig = '0;
      foreach (window_open[e]) begin
        window_open[e] = 1'b0;
      end
    end else begin
      valid_count = 0;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (dut.eng_start[e] === 1'b1) begin
          window_start[e]   = core_cycles;
          window_refused[e] = 0;
        end
        if (dut.ring_rd_req[e] === 1'b1 && dut.ring_rd_gnt[e] !== 1'b1) begin
          window_refused[e]++;
        end
      end

      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (dut.spec_valid[e] === 1'b1) begin
          valid_count++;
          if (!window_open[e]) begin
            for (int other = 0; other < NUM_ENGINES; other++) begin
              if (other != e && window_open[other]) begin
                fail($sformatf("engine %0d starts its beats while engine %0d is on beat %0d of its window",
                               e, other, window_beats[other]));
              end
            end
            if (last_beat_engine >= 0 && core_cycles - last_beat_cycle < beat_gap_min) begin
              beat_gap_min = core_cycles - last_beat_cycle;
            end
            if (core_cycles - last_beat_cycle < BEAT_GAP) begin
              fail($sformatf("engine %0d first beat %0d cycles after the last beat of engine %0d, limit %0d",
                             e, core_cycles - last_beat_cycle, last_beat_engine, BEAT_GAP));
            end
            window_open[e]  = 1'b1;
            window_beats[e] = 0;
            window_first[e] = core_cycles;
          end

          bench_specsig += rotate_left(dut.spec_val0[e], dut.spec_bin0[e][4:0])
                         + rotate_left(dut.spec_val1[e], dut.spec_bin1[e][4:0]);
          window_beats[e]++;

          if (dut.spec_last[e] === 1'b1) begin
            if (window_beats[e] != WINDOW_BEATS) begin
              fail($sformatf("engine %0d window of %0d beats", e, window_beats[e]));
            end
            note_window(e);
            window_open[e]   = 1'b0;
            last_beat_cycle  = core_cycles;
            last_beat_engine = e;
            windows_seen++;
          end
        end
      end

      // one failure for each run of shared cycles
      if (valid_count > 1) begin
        if (shared_cycles == 0 || !sharing) begin
          fail($sformatf("engines %b send spectrum beats in the same cycle", dut.spec_valid));
        end
        shared_cycles++;
      end
      sharing = valid_count > 1;
    end
  end

  // ==========================================================================
  // Ring loads
  // ==========================================================================

  // Every half word that a load reads must hold the window's own sample as
  // it was sent, never one of a later round. Extra channel 0 samples skip
  // indices, and a half whose index was skipped still holds an older sample,
  // which is only counted.
  typedef struct {
    int          ring;
    int          word;
    bit          compare [2];
    logic [23:0] value   [2];
  } ring_read_t;

  ring_read_t read_queue [NUM_ENGINES][$];
  int         load_channel   [NUM_ENGINES];
  int         load_start     [NUM_ENGINES];
  int         halves_checked = 0;
  int         halves_skipped = 0;
  int         loads_checked  = 0;
  int         start_age_max  = 0;
  int         held_channel   = -1;
  int         held_start     = -1;
  int         held_starts    = 0;
  int         held_reports   = 0;

  function automatic int index_distance(input int later, input int earlier);
    return (later - earlier + 65536) % 65536;
  endfunction

  function automatic ring_read_t expect_read(input int engine, input int ring, input int word);
    ring_read_t read;
    int         channel;
    int         start;
    int         pair;
    int         wanted;
    int         half;
    int         index;
    logic [23:0] value;

    channel   = load_channel[engine];
    start     = load_start[engine];
    read.ring = ring;
    read.word = word;
    if (ring != channel % 4 || word / 64 != channel / 4) begin
      fail($sformatf("engine %0d reads ring %0d word %0d for a window of channel %0d", engine, ring, word, channel));
    end

    pair = (start / 2 + (word % 64 - (start / 2) % 64 + 64) % 64) * 2;
    for (int h = 0; h < 2; h++) begin
      read.compare[h] = 1'b0;
      wanted = (pair + h) % 65536;
      if (index_distance(wanted, start) >= 64) begin
        continue;
      end
      half = wanted % RING_HISTORY;
      if (stored_cycle[channel][half] == core_cycles) begin
        index = earlier_index[channel][half];
        value = earlier_value[channel][half];
      end else begin
        index = stored_index[channel][half];
        value = stored_value[channel][half];
      end

      if (index == wanted) begin
        read.compare[h] = 1'b1;
        read.value[h]   = value;
      end else if (index >= 0 && index_distance(index, wanted) < 32768) begin
        fail($sformatf("engine %0d loads sample %0d of channel %0d in place of %0d (window at %0d)", engine,
                       index, channel, wanted, start));
      end else begin
        halves_skipped++;
      end
    end
    return read;
  endfunction

  always @(negedge clk_core) begin
    ring_read_t read;
    logic [47:0] data;
    logic [23:0] half_data;
    int          age;

    if (dut.sw_rst_n !== 1'b1) begin
      foreach (read_queue[e]) begin
        read_queue[e].delete();
      end
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (dut.eng_start[e] === 1'b1) begin
          load_channel[e] = int'(dut.eng_desc.chan);
          load_start[e]   = int'(dut.eng_desc.start);
          loads_checked++;
          age = index_distance(int'(dut.n_cur), load_start[e]);
          if (age > start_age_max) begin
            start_age_max = age;
          end
          if (age >= AGE_OVERRUN) begin
            fail($sformatf("engine %0d starts the window of channel %0d at %0d at age %0d", e, load_channel[e],
                           load_start[e], age));
          end
          if (dut.eng_desc.kind != KIND_SEARCH && load_channel[e] == held_channel && load_start[e] == held_start) begin
            held_starts++;
          end
        end

        if (dut.ring_rd_valid[e] === 1'b1) begin
          if (read_queue[e].size() == 0) begin
            fail($sformatf("engine %0d receives a ring word it did not request", e));
          end else begin
            read = read_queue[e].pop_front();
            data = dut.ring_rdata[read.ring];
            for (int h = 0; h < 2; h++) begin
              half_data = h ? data[47:24] : data[23:0];
              if (read.compare[h]) begin
                halves_checked++;
                if (half_data !== read.value[h]) begin
                  fail($sformatf("engine %0d reads %06h from ring %0d word %0d half %0d, the sample sent is %06h", e,
                                 half_data, read.ring, read.word, h, read.value[h]));
                end
              end
            end
          end
        end

        if (dut.ring_rd_req[e] === 1'b1 && dut.ring_rd_gnt[e] === 1'b1) begin
          read_queue[e].push_back(expect_read(e, int'(dut.ring_rd_ring[e]), int'(dut.ring_rd_addr[e])));
        end
      end

      if (dut.drop_valid === 1'b1 && dut.drop_ready === 1'b1 && int'(dut.drop_desc.chan) == held_channel
          && int'(dut.drop_desc.start) == held_start) begin
        held_reports++;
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

  task automatic start_design();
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
  endtask

  task automatic stop_design();
    // power-down through the idle flag
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_PWR_CTRL, 32'h0);
    wait_power_state(STATE_OFF);
    expect_reg(ADDR_PWR_STATUS, 32'h3C0, 32'h0, "no loss or time-out flag after power-down");
  endtask

  // SEQERR counts the samples sent out of order, and SPECSIG sums every beat
  // that left an engine, once the last window has left the peak unit
  task automatic check_bench_status();
    logic [31:0] value;
    int          polls;

    polls = 0;
    while (dut.eng_busy !== '0 && polls < DRAIN_CYCLES) begin
      @(negedge clk_core);
      polls++;
    end
    repeat (50) @(negedge clk_core);
    if (dut.eng_busy !== '0) begin
      fail("engines still busy when the signatures are read");
    end

    reg_read(ADDR_STATUS + 10'(INDEX_SEQERR), value);
    $display("stream_125: SEQERR %0d, %0d samples sent out of order", value[15:0], sequence_errors);
    if (int'(value[15:0]) != sequence_errors) begin
      fail($sformatf("SEQERR reads %0d, %0d samples were sent out of order", value[15:0], sequence_errors));
    end

    reg_read(ADDR_STATUS + 10'(INDEX_SPECSIG), value);
    $display("stream_125: SPECSIG %08h, %08h from the beats of %0d windows", value, bench_specsig, windows_seen);
    if (value !== bench_specsig) begin
      fail($sformatf("SPECSIG reads %08h, the engines' beats sum to %08h", value, bench_specsig));
    end
  endtask

  task automatic run_clean();
    build_samples();
    $display("stream_125: %0d rounds, %0d expected words, clk_core %0.3f ns", rounds, expect_count,
             core_period_ns);
    start_design();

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
    check_bench_status();
    stop_design();
  endtask

  // Noise alone on every channel, so nothing is detected and no word is stored
  task automatic run_burst();
    build_noise();
    $display("stream_125: burst test, %0d rounds, %0d bursts, noise sigma %0d, clk_core %0.3f ns", rounds,
             burst_count, noise_sigma, core_period_ns);
    start_design();

    while (stream_active) begin
      #(HOST_PERIOD_NS * READ_INTERVAL);
      drain_buffer();
    end
    repeat (DRAIN_CYCLES) @(negedge clk_core);
    drain_buffer();
    check_bench_status();

    // the bursts must have held the loads they were aimed at
    for (int b = 0; b < burst_count; b++) begin
      if (!burst_sent[b]) begin
        fail($sformatf("burst %0d was never sent", b));
      end else if (burst_refused[b] < burst_length[b] / 2) begin
        fail($sformatf("burst %0d of %0d samples met the load of slot %0d with %0d refused requests", b,
                       burst_length[b], burst_slot[b], burst_refused[b]));
      end
    end

    expect_reg(ADDR_STATUS + 10'(INDEX_BADCHAN), 32'hFFFF, 32'd0, "BADCHAN");
    expect_reg(ADDR_STATUS + 10'(INDEX_SYNC), 32'hFFFF, 32'd0, "SYNC on noise");
    expect_reg(ADDR_OUT_LEVEL, 32'h1FF, 32'd0, "OUT_LEVEL on noise");
    $display("FIGURE windows %0d", windows_seen);
    $display("FIGURE shared_beat_cycles %0d", shared_cycles);
    $display("FIGURE beat_gap_min %0d", beat_gap_min);
    stop_design();
  endtask

  // A frame on noise, whose first header window the bursts hold past round
  // s + 128: it must never start and must be reported as erased once
  task automatic run_held();
    logic [31:0] windrop;

    build_held();
    $display("stream_125: held window test, %0d rounds, %0d bursts, window of channel %0d at %0d, clk_core %0.3f ns",
             rounds, burst_count, held_channel, held_start, core_period_ns);
    start_design();

    while (stream_active) begin
      #(HOST_PERIOD_NS * READ_INTERVAL);
      drain_buffer();
    end
    repeat (DRAIN_CYCLES) @(negedge clk_core);
    drain_buffer();
    check_bench_status();

    for (int b = 0; b < burst_count; b++) begin
      if (!burst_sent[b]) begin
        fail($sformatf("burst %0d was never sent", b));
      end else if (burst_refused[b] < burst_length[b] / 2) begin
        fail($sformatf("burst %0d of %0d samples met the load of slot %0d with %0d refused requests", b,
                       burst_length[b], burst_slot[b], burst_refused[b]));
      end
    end

    expect_reg(ADDR_STATUS + 10'(INDEX_BADCHAN), 32'hFFFF, 32'd0, "BADCHAN");
    expect_reg(ADDR_STATUS + 10'(INDEX_SYNC), 32'hFFFF, 32'd1, "SYNC of the frame");
    reg_read(ADDR_STATUS + 10'(INDEX_WINDROP), windrop);
    $display("stream_125: held window started %0d times, reported erased %0d times, WINDROP %0d", held_starts,
             held_reports, windrop[15:0]);
    if (held_starts != 0 || held_reports != 1) begin
      fail($sformatf("window of channel %0d at %0d started %0d times and reported erased %0d times, expected 0 and 1",
                     held_channel, held_start, held_starts, held_reports));
    end
    $display("FIGURE windows %0d", windows_seen);
    $display("FIGURE start_age_max %0d", start_age_max);
    stop_design();
  endtask

  initial begin
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("chirp=%s", chirp_path));
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "burst") begin
      load_bursts();
      if (error_count == 0) begin
        run_burst();
      end
    end else if (test_name == "held") begin
      load_held();
      if (error_count == 0) begin
        run_held();
      end
    end else if (test_name == "clean") begin
      load_vectors();
      if (error_count == 0) begin
        run_clean();
      end
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end

    $display("FIGURE cycles %0d", core_cycles);
    $display("stream_125: %0d loads, %0d ring half words as sent, %0d never written, start ages up to %0d",
             loads_checked, halves_checked, halves_skipped, start_age_max);
    $display("stream_125: %0d of %0d words read, %0d windows, %0d errors", words_read, expect_count, windows_seen,
             error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
