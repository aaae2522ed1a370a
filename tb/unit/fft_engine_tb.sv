// ===========================================================================
// fft_engine_tb.sv : unit testbench of the dechirp-FFT engine
// ===========================================================================

`timescale 1ns / 1ps

module fft_engine_tb;

  import demod_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real PERIOD         = 8.695;
  localparam int  WINDOW_CYCLES  = 203;
  localparam int  SLOT_PERIOD    = 230;
  localparam int  TIMEOUT        = 400;
  localparam int  RUN_LIMIT      = 60000;
  localparam int  CHIRP_AMPLITUDE = 1800;
  localparam int  RINGS          = 4;
  localparam int  WORDS          = 512;

  // ==========================================================================
  // Clock, reset and the unit
  // ==========================================================================

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2.0) clk = ~clk;

  logic             start      = 1'b0;
  win_desc_t        desc_in    = '0;
  logic             busy;
  logic             loading;
  logic             done;
  logic             rd_req;
  logic [1:0]       rd_ring;
  logic [8:0]       rd_addr;
  logic             rd_gnt     = 1'b0;
  logic             rd_valid   = 1'b0;
  logic [3:0][47:0] ring_rdata = '0;
  logic             spec_valid;
  logic             spec_last;
  logic [5:0]       spec_bin0;
  logic [31:0]      spec_val0;
  logic [5:0]       spec_bin1;
  logic [31:0]      spec_val1;
  win_desc_t        spec_desc;

  fft_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .start      (start),
    .desc_in    (desc_in),
    .busy       (busy),
    .loading    (loading),
    .done       (done),
    .rd_req     (rd_req),
    .rd_ring    (rd_ring),
    .rd_addr    (rd_addr),
    .rd_gnt     (rd_gnt),
    .rd_valid   (rd_valid),
    .ring_rdata (ring_rdata),
    .spec_valid (spec_valid),
    .spec_last  (spec_last),
    .spec_bin0  (spec_bin0),
    .spec_val0  (spec_val0),
    .spec_bin1  (spec_bin1),
    .spec_val1  (spec_val1),
    .spec_desc  (spec_desc)
  );

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  int cycle          = 0;
  int errors         = 0;
  int windows_done   = 0;
  int window_min     = 1000;
  int window_max     = 0;
  int refusals       = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (cycle > RUN_LIMIT) begin
      $display("ERROR cycle %0d: run limit reached after %0d windows", cycle, windows_done);
      $display("FAIL");
      $finish;
    end
  end

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // ==========================================================================
  // Section 4.4 arithmetic
  // ==========================================================================

  int chirp_re   [64];
  int chirp_im   [64];
  int twiddle_re [32];
  int twiddle_im [32];

  function automatic int round_half_away(real x);
    if (x >= 0.0) return int'($floor(x + 0.5));
    return -int'($floor(-x + 0.5));
  endfunction

  function automatic longint round_shift(longint x, int k);
    return (x + (longint'(1) <<< (k - 1))) >>> k;
  endfunction

  function automatic int sat16(longint x);
    if (x > 32767) return 32767;
    if (x < -32768) return -32768;
    return int'(x);
  endfunction

  function automatic int bitrev6(int p);
    int r = 0;
    for (int k = 0; k < 6; k++) begin
      if (p[k]) r |= 1 << (5 - k);
    end
    return r;
  endfunction

  task automatic build_tables();
    real pi = 3.14159265358979323846;
    for (int t = 0; t < 64; t++) begin
      real theta = -2.0 * pi * ((t * t) / 128.0 - t / 2.0);
      chirp_re[t] = round_half_away(2047.0 * $cos(theta));
      chirp_im[t] = round_half_away(2047.0 * $sin(theta));
    end
    for (int m = 0; m < 32; m++) begin
      real angle = 2.0 * pi * m / 64.0;
      twiddle_re[m] = round_half_away(16384.0 * $cos(angle));
      twiddle_im[m] = round_half_away(-16384.0 * $sin(angle));
    end
  endtask

  // Window samples in, spectrum by bin out
  task automatic reference_spectrum(input int xi [64], input int xq [64],
                                    output int bin_re [64], output int bin_im [64]);
    longint re [64];
    longint im [64];

    for (int t = 0; t < 64; t++) begin
      re[t] = sat16(round_shift(longint'(xi[t]) * chirp_re[t] - longint'(xq[t]) * chirp_im[t], 8));
      im[t] = sat16(round_shift(longint'(xi[t]) * chirp_im[t] + longint'(xq[t]) * chirp_re[t], 8));
    end

    for (int p = 1; p <= 6; p++) begin
      int half = 64 >> p;
      for (int g = 0; g < 64 / (2 * half); g++) begin
        for (int k = 0; k < half; k++) begin
          int top    = g * 2 * half + k;
          int bottom = top + half;
          int m      = k * (32 / half);
          longint di = re[top] - re[bottom];
          longint dq = im[top] - im[bottom];
          re[top]    = (re[top] + re[bottom] + 1) >>> 1;
          im[top]    = (im[top] + im[bottom] + 1) >>> 1;
          re[bottom] = sat16(round_shift(di * twiddle_re[m] - dq * twiddle_im[m], 15));
          im[bottom] = sat16(round_shift(di * twiddle_im[m] + dq * twiddle_re[m], 15));
        end
      end
    end

    for (int p = 0; p < 64; p++) begin
      bin_re[bitrev6(p)] = int'(re[p]);
      bin_im[bitrev6(p)] = int'(im[p]);
    end
  endtask

  // ---------------------------------------------------------------- ROM check
  logic [5:0]         rom_position = '0;
  logic [4:0]         rom_index    = '0;
  logic signed [11:0] rom_chirp_re;
  logic signed [11:0] rom_chirp_im;
  logic signed [15:0] rom_wc;
  logic signed [15:0] rom_ws;

  chirp_rom u_chirp_check (
    .position (rom_position),
    .re       (rom_chirp_re),
    .im       (rom_chirp_im)
  );

  twiddle_rom u_twiddle_check (
    .index (rom_index),
    .wc    (rom_wc),
    .ws    (rom_ws)
  );

  task automatic check_tables();
    for (int t = 0; t < 64; t++) begin
      rom_position = 6'(t);
      #1;
      if (rom_chirp_re != chirp_re[t] || rom_chirp_im != chirp_im[t]) begin
        fail($sformatf("chirp ROM entry %0d is (%0d, %0d), expected (%0d, %0d)",
                       t, rom_chirp_re, rom_chirp_im, chirp_re[t], chirp_im[t]));
      end
    end
    for (int m = 0; m < 32; m++) begin
      rom_index = 5'(m);
      #1;
      if (rom_wc != twiddle_re[m] || rom_ws != twiddle_im[m]) begin
        fail($sformatf("twiddle ROM entry %0d is (%0d, %0d), expected (%0d, %0d)",
                       m, rom_wc, rom_ws, twiddle_re[m], twiddle_im[m]));
      end
    end
  endtask

  // ==========================================================================
  // Ring model
  // ==========================================================================

  // Every input changes on the falling edge, away from the gated clock's
  // rising edge inside the unit.

  logic [47:0] ring_mem [RINGS][WORDS];
  int          refuse_percent = 10;

  typedef struct {
    logic       valid;
    logic [1:0] ring;
    logic [8:0] addr;
  } ring_read_t;

  ring_read_t granted_now;
  ring_read_t granted_last;

  task automatic ring_reset();
    granted_now.valid  = 1'b0;
    granted_last.valid = 1'b0;
    rd_gnt             = 1'b0;
    rd_valid           = 1'b0;
  endtask

  always @(negedge clk) begin
    for (int r = 0; r < RINGS; r++) begin
      ring_rdata[r] = 48'({$urandom(), $urandom()});
    end
    rd_valid = granted_last.valid;
    if (granted_last.valid) begin
      ring_rdata[granted_last.ring] = ring_mem[granted_last.ring][granted_last.addr];
    end
    granted_last = granted_now;

    rd_gnt = rd_req && ($urandom_range(99) >= refuse_percent);
    if (rd_req && !rd_gnt) refusals++;
    if (rd_req && !busy) fail("ring request outside a window");
    granted_now.valid = rd_gnt;
    granted_now.ring  = rd_ring;
    granted_now.addr  = rd_addr;
  end

  task automatic put_sample(int chan, int index, int xi, int xq);
    int ring = chan % 4;
    int word = (chan / 4) * 64 + ((index >> 1) & 63);
    if (index & 1) ring_mem[ring][word][47:24] = {12'(xq), 12'(xi)};
    else           ring_mem[ring][word][23:0]  = {12'(xq), 12'(xi)};
  endtask

  // ==========================================================================
  // Windows
  // ==========================================================================

  typedef enum int { PATTERN_CHIRP, PATTERN_RANDOM, PATTERN_EXTREME } pattern_t;

  win_desc_t expect_desc;
  int        expect_re [64];
  int        expect_im [64];
  int        expect_peak;
  int        start_cycle;
  int        start_refusals;
  logic      window_open = 1'b0;

  // Fills the channel's ring slot for the window, computes the expected
  // spectrum and pulses start on the next falling edge, or on this one
  // when at_once is set.
  task automatic start_window(int chan, int first, pattern_t pattern, int symbol, int offset,
                              bit at_once = 1'b0);
    int xi [64];
    int xq [64];
    real pi = 3.14159265358979323846;

    for (int t = 0; t < 64; t++) begin
      case (pattern)
        PATTERN_CHIRP: begin
          int  chip  = (t + offset) % 64;
          real phase = 2.0 * pi * ((chip * chip) / 128.0 + (symbol / 64.0 - 0.5) * chip);
          xi[t] = round_half_away(CHIRP_AMPLITUDE * $cos(phase));
          xq[t] = round_half_away(CHIRP_AMPLITUDE * $sin(phase));
        end
        PATTERN_RANDOM: begin
          xi[t] = $urandom_range(4095) - 2048;
          xq[t] = $urandom_range(4095) - 2048;
        end
        default: begin
          xi[t] = $urandom_range(1) ? 2047 : -2048;
          xq[t] = $urandom_range(1) ? 2047 : -2048;
        end
      endcase
      put_sample(chan, (first + t) & 16'hffff, xi[t], xq[t]);
    end

    reference_spectrum(xi, xq, expect_re, expect_im);
    expect_peak = (pattern == PATTERN_CHIRP) ? (symbol + offset) % 64 : -1;

    expect_desc.kind  = 2'($urandom_range(2));
    expect_desc.ctx   = 6'($urandom);
    expect_desc.chan  = 5'(chan);
    expect_desc.start = 16'(first);
    expect_desc.slot  = 3'($urandom);
    expect_desc.pos   = 8'($urandom);
    expect_desc.copy  = 1'($urandom);

    if (!at_once) @(negedge clk);
    if (busy) fail("start while busy");
    start       = 1'b1;
    desc_in     = expect_desc;
    start_cycle = cycle;
    start_refusals = refusals;
    window_open = 1'b1;
    @(negedge clk);
    start   = 1'b0;
    desc_in = win_desc_t'(41'({$urandom(), $urandom()}));
  endtask

  // ---------------------------------------------------------------- spectrum check
  int        beats     = 0;
  logic [63:0] bins_seen = '0;
  int        got_re [64];
  int        got_im [64];
  int        busy_low_due = 0;

  function automatic int magnitude(int re, int im);
    int a = (re < 0) ? -re : re;
    int b = (im < 0) ? -im : im;
    return (a > b) ? a + (b >> 1) : b + (a >> 1);
  endfunction

  task automatic take_bin(logic [5:0] bin, logic [31:0] word);
    if (bins_seen[bin]) fail($sformatf("bin %0d sent twice", bin));
    bins_seen[bin] = 1'b1;
    got_re[bin]    = int'($signed(word[15:0]));
    got_im[bin]    = int'($signed(word[31:16]));
  endtask

  task automatic close_window();
    int length = cycle - start_cycle;
    int peak   = 0;

    if (bins_seen != '1) fail("not every bin was sent");
    for (int b = 0; b < 64; b++) begin
      if (got_re[b] != expect_re[b] || got_im[b] != expect_im[b]) begin
        fail($sformatf("window %0d bin %0d: (%0d, %0d), expected (%0d, %0d)",
                       windows_done, b, got_re[b], got_im[b], expect_re[b], expect_im[b]));
      end
      if (magnitude(got_re[b], got_im[b]) > magnitude(got_re[peak], got_im[peak])) peak = b;
    end
    if (expect_peak >= 0 && peak != expect_peak) begin
      fail($sformatf("chirp peak at bin %0d, expected %0d", peak, expect_peak));
    end
    // Each refused ring request delays the window by one cycle
    if (length - (refusals - start_refusals) > WINDOW_CYCLES)
      fail($sformatf("window took %0d cycles with %0d refusals", length, refusals - start_refusals));
    if (length < window_min) window_min = length;
    if (length > window_max) window_max = length;

    windows_done++;
    window_open  = 1'b0;
    beats        = 0;
    bins_seen    = '0;
    busy_low_due = 1;
  endtask

  always @(negedge clk) begin
    if (busy_low_due != 0) begin
      if (busy) fail("busy still set after the last beat");
      busy_low_due = 0;
    end
    if (window_open && cycle == start_cycle + 1 && !busy) fail("busy not set after start");
    if (done != (spec_valid && spec_last)) fail("done differs from the last beat");

    if (spec_valid) begin
      if (!window_open) fail("spectrum beat outside a window");
      if (spec_desc != expect_desc) fail("spectrum descriptor differs from the start descriptor");
      if (!busy) fail("spectrum beat while not busy");
      take_bin(spec_bin0, spec_val0);
      take_bin(spec_bin1, spec_val1);
      beats++;
      if (spec_last != (beats == 32)) fail($sformatf("spec_last on beat %0d", beats));
      if (spec_last) close_window();
    end

    if (window_open && cycle - start_cycle > TIMEOUT) begin
      fail("window did not finish");
      window_open = 1'b0;
      beats       = 0;
      bins_seen   = '0;
    end
  end

  // ---------------------------------------------------------------- load flag
  // Set by a start and cleared by the take of window position 63, so the
  // scheduler sees the load from the cycle after the start to the cycle after
  // that take
  logic loading_expect = 1'b0;
  int   loading_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      loading_expect <= 1'b0;
    end else if (start) begin
      loading_expect <= 1'b1;
    end else if (dut.take && dut.take_position == 6'd63) begin
      loading_expect <= 1'b0;
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (loading !== loading_expect) fail($sformatf("loading %b, expected %b", loading, loading_expect));
      if (loading && !busy) fail("loading while idle");
      if (loading) loading_cycles++;
    end else if (loading !== 1'b0) begin
      fail("loading in reset");
    end
  end

  task automatic wait_idle();
    while (window_open || busy) @(negedge clk);
  endtask

  task automatic run_window(int chan, int first, pattern_t pattern, int symbol, int offset);
    start_window(chan, first, pattern, symbol, offset);
    wait_idle();
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  initial begin
    int slot_start;

    ring_reset();
    for (int r = 0; r < RINGS; r++) begin
      for (int w = 0; w < WORDS; w++) begin
        ring_mem[r][w] = 48'({$urandom(), $urandom()});
      end
    end
    build_tables();
    check_tables();

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // ---------------------------------------------------------------- chirps
    for (int v = 0; v < 64; v += 9) begin
      for (int d = 0; d < 64; d += 13) begin
        run_window((v + d) % 28, 64 * v + d, PATTERN_CHIRP, v, d);
      end
    end
    run_window(27, 16'hffc1, PATTERN_CHIRP, 5, 1);
    run_window(0, 16'h007f, PATTERN_CHIRP, 63, 63);

    // ---------------------------------------------------------------- random and full-scale samples
    for (int n = 0; n < 12; n++) begin
      run_window($urandom_range(27), $urandom_range(65535), PATTERN_RANDOM, 0, 0);
    end
    for (int n = 0; n < 6; n++) begin
      run_window($urandom_range(27), $urandom_range(65535), PATTERN_EXTREME, 0, 0);
    end

    // ---------------------------------------------------------------- back to back, slot period
    for (int n = 0; n < 16; n++) begin
      slot_start = cycle;
      start_window($urandom_range(27), $urandom_range(65535), pattern_t'(n % 3), n, 2 * n + 1);
      while (cycle < slot_start + SLOT_PERIOD - 1) @(negedge clk);
    end
    wait_idle();

    // ---------------------------------------------------------------- next start right after done
    for (int n = 0; n < 4; n++) begin
      run_window(n * 7, 2 * n + 1, PATTERN_RANDOM, 0, 0);
    end

    // ---------------------------------------------------------------- heavy ring refusals
    refuse_percent = 25;
    for (int n = 0; n < 8; n++) begin
      run_window($urandom_range(27), $urandom_range(65535), PATTERN_RANDOM, 0, 0);
    end
    refuse_percent = 10;

    // ---------------------------------------------------------------- reset mid-window
    start_window(3, 1001, PATTERN_RANDOM, 0, 0);
    repeat (120) @(negedge clk);
    rst_n = 1'b0;
    ring_reset();
    #1;
    window_open = 1'b0;
    beats       = 0;
    bins_seen   = '0;
    if (busy || spec_valid || rd_req) fail("unit not idle in reset");
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    start_window(3, 1002, PATTERN_CHIRP, 17, 40, 1'b1);
    wait_idle();

    repeat (4) @(negedge clk);
    $display("fft_engine_tb: %0d windows, %0d to %0d cycles start to done, %0d ring refusals, %0d cycles loading, %0d errors",
             windows_done, window_min, window_max, refusals, loading_cycles, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
