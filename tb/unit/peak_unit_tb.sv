// ===========================================================================
// peak_unit_tb.sv : unit testbench of the peak unit
// ===========================================================================

`timescale 1ns / 1ps

module peak_unit_tb;

  import demod_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real PERIOD      = 8.695;
  localparam int  SPACING     = 118;
  localparam int  AMPLITUDE   = 12000;
  localparam int  THRESHOLD   = 2000;
  localparam int  NOISE       = 150;

  // ==========================================================================
  // Clock, reset and the unit
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2.0) clk = ~clk;

  logic [16:0]                  detect_thr = 17'(THRESHOLD);
  logic [3:0]                   soft_shift = 4'd4;
  logic [NUM_ENGINES-1:0]       spec_valid = '0;
  logic [NUM_ENGINES-1:0]       spec_last = '0;
  logic [NUM_ENGINES-1:0][5:0]  spec_bin0 = '0;
  logic [NUM_ENGINES-1:0][31:0] spec_val0 = '0;
  logic [NUM_ENGINES-1:0][5:0]  spec_bin1 = '0;
  logic [NUM_ENGINES-1:0][31:0] spec_val1 = '0;
  win_desc_t [NUM_ENGINES-1:0]  spec_desc = '0;
  logic                         drop_valid = 1'b0;
  win_desc_t                    drop_desc = '0;
  logic                         drop_ready;
  logic                         res_valid;
  logic                         res_ready = 1'b0;
  win_desc_t                    res_desc;
  logic                         res_erased;
  logic [5:0]                   res_value;
  logic [47:0]                  res_soft;
  logic [15:0]                  res_s0;
  logic [7:0]                   res_foff;
  logic [15:0]                  cnt_sync;
  logic [31:0]                  spec_sig;

  peak_unit dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .detect_thr (detect_thr),
    .soft_shift (soft_shift),
    .spec_valid (spec_valid),
    .spec_last  (spec_last),
    .spec_bin0  (spec_bin0),
    .spec_val0  (spec_val0),
    .spec_bin1  (spec_bin1),
    .spec_val1  (spec_val1),
    .spec_desc  (spec_desc),
    .drop_valid (drop_valid),
    .drop_desc  (drop_desc),
    .drop_ready (drop_ready),
    .res_valid  (res_valid),
    .res_ready_match (res_ready),
    .res_ready_comb  (1'b1),
    .res_desc   (res_desc),
    .res_erased (res_erased),
    .res_value  (res_value),
    .res_soft   (res_soft),
    .res_s0     (res_s0),
    .res_foff   (res_foff),
    .cnt_sync   (cnt_sync),
    .spec_sig   (spec_sig)
  );

  // ==========================================================================
  // Reference model
  // ==========================================================================

  typedef struct {
    win_desc_t   desc;
    bit          erased;
    logic [5:0]  value;
    logic [47:0] soft_bits;
    logic [15:0] s0;
    logic [7:0]  foff;
  } expect_t;

  expect_t     expected[$];
  int          model_count [NUM_CHANNELS];
  int          model_phase [NUM_CHANNELS];
  int          model_age [NUM_CHANNELS];
  logic [31:0] model_sig = '0;
  int          model_syncs = 0;
  int          errors = 0;
  int          results = 0;

  function automatic int magnitude(logic [31:0] value);
    int i;
    int q;
    int larger;
    int smaller;
    i = int'($signed(value[15:0]));
    q = int'($signed(value[31:16]));
    if (i < 0) i = -i;
    if (q < 0) q = -q;
    larger  = (i > q) ? i : q;
    smaller = (i > q) ? q : i;
    return larger + (smaller >> 1);
  endfunction

  function automatic logic [7:0] saturate(int diff, int shift);
    int scaled;
    scaled = diff >>> shift;
    if (scaled > 127) scaled = 127;
    if (scaled < -127) scaled = -127;
    return 8'(scaled);
  endfunction

  function automatic logic [31:0] rotate(logic [31:0] value, int amount);
    logic [63:0] doubled;
    doubled = {value, value} << (amount % 32);
    return doubled[63:32];
  endfunction

  // Applies the rules of the peak unit to one spectrum
  task automatic model_spectrum(input win_desc_t desc, input logic [31:0] spectrum [64]);
    int      mags [64];
    int      peak;
    int      expected_bin;
    int      phase;
    int      offset;
    int      zero_max;
    int      one_max;
    logic [5:0] label;
    expect_t entry;
    int      c;

    peak = 0;
    for (int b = 0; b < 64; b++) begin
      mags[b]   = magnitude(spectrum[b]);
      model_sig = model_sig + rotate(spectrum[b], b);
      if (mags[b] > mags[peak]) peak = b;
    end

    entry.desc   = desc;
    entry.erased = 1'b0;
    entry.value  = 6'(peak);
    entry.soft_bits   = '0;
    entry.s0     = '0;
    entry.foff   = '0;

    case (desc.kind)
      KIND_SEARCH: begin
        c     = int'(desc.chan);
        phase = (int'(desc.start) - peak) & 63;
        if (model_count[c] == 3) begin
          expected_bin = (int'(desc.start) - model_phase[c]) & 63;
          if (mags[(expected_bin + 32) & 63] > mags[expected_bin]) begin
            offset = (model_phase[c] - int'(desc.start)) & 63;
            if (!(offset < 16 || (offset < 48 && 4 * mags[expected_bin] >= mags[(expected_bin + 32) & 63]))) offset = offset - 64;
            entry.s0   = 16'(int'(desc.start) + offset);
            entry.foff = saturate(mags[(expected_bin + 33) & 63] - mags[(expected_bin + 31) & 63],
                                  int'(soft_shift));
            expected.push_back(entry);
            model_syncs++;
            model_count[c] = 0;
          end else if (mags[expected_bin] < int'(detect_thr) || model_age[c] == 8) begin
            model_count[c] = 0;
          end else begin
            model_age[c] = model_age[c] + 1;
          end
        end else if (mags[peak] >= int'(detect_thr) && model_count[c] >= 1 && phase == model_phase[c]) begin
          model_count[c] = model_count[c] + 1;
          model_age[c]   = 0;
        end else if (mags[peak] >= int'(detect_thr)) begin
          model_count[c] = 1;
          model_phase[c] = phase;
        end else begin
          model_count[c] = 0;
        end
      end
      KIND_HEADER: begin
        expected.push_back(entry);
      end
      KIND_PAYLOAD: begin
        for (int k = 0; k < 6; k++) begin
          zero_max = 0;
          one_max  = 0;
          for (int b = 0; b < 64; b++) begin
            label = 6'(b ^ (b >> 1));
            if (label[k] == 1'b0 && mags[b] > zero_max) zero_max = mags[b];
            if (label[k] == 1'b1 && mags[b] > one_max) one_max = mags[b];
          end
          entry.soft_bits[8 * k +: 8] = saturate(zero_max - one_max, int'(soft_shift));
        end
        expected.push_back(entry);
      end
      default: begin
      end
    endcase
  endtask

  // ==========================================================================
  // Drivers
  // ==========================================================================

  logic [31:0] spectrum [64];
  int          ready_mode = 0;

  function automatic logic [31:0] tone(int amplitude, int turn);
    int i;
    int q;
    case (turn % 4)
      0: begin i = amplitude; q = amplitude / 3; end
      1: begin i = -amplitude / 2; q = amplitude; end
      2: begin i = -amplitude; q = -amplitude / 4; end
      default: begin i = amplitude / 5; q = -amplitude; end
    endcase
    return {16'(q), 16'(i)};
  endfunction

  function automatic logic [31:0] add_values(logic [31:0] a, logic [31:0] b);
    int i;
    int q;
    i = int'($signed(a[15:0])) + int'($signed(b[15:0]));
    q = int'($signed(a[31:16])) + int'($signed(b[31:16]));
    if (i > 32767) i = 32767;
    if (i < -32768) i = -32768;
    if (q > 32767) q = 32767;
    if (q < -32768) q = -32768;
    return {16'(q), 16'(i)};
  endfunction

  task automatic fill_noise(int level);
    for (int b = 0; b < 64; b++) begin
      spectrum[b] = {16'($urandom_range(2 * level) - level), 16'($urandom_range(2 * level) - level)};
    end
  endtask

  // Sends the spectrum in a scrambled bin order, then waits out the slot
  task automatic send_spectrum(input int engine, input win_desc_t desc, input int order);
    int order_step;
    order_step = 2 * (order % 16) + 1;
    model_spectrum(desc, spectrum);
    for (int beat = 0; beat < 32; beat++) begin
      @(negedge clk);
      spec_valid             = '0;
      spec_valid[engine]     = 1'b1;
      spec_last[engine]      = (beat == 31);
      spec_desc[engine]      = desc;
      spec_bin0[engine]      = 6'((2 * beat * order_step + order) & 63);
      spec_bin1[engine]      = 6'(((2 * beat + 1) * order_step + order) & 63);
      spec_val0[engine]      = spectrum[spec_bin0[engine]];
      spec_val1[engine]      = spectrum[spec_bin1[engine]];
    end
    @(negedge clk);
    spec_valid = '0;
    spec_last  = '0;
    spec_bin0  = '0;
    spec_bin1  = '0;
    spec_val0  = '0;
    spec_val1  = '0;
    repeat (SPACING - 33) @(negedge clk);
  endtask

  // An erased window is expected once the unit takes it
  task automatic offer_drop(input win_desc_t desc);
    @(negedge clk);
    drop_valid = 1'b1;
    drop_desc  = desc;
  endtask

  task automatic send_drop(input win_desc_t desc);
    offer_drop(desc);
    wait (!drop_valid);
  endtask

  always @(posedge clk) begin
    if (rst_n && drop_valid && drop_ready) begin
      expect_t entry;
      entry.desc      = drop_desc;
      entry.erased    = 1'b1;
      entry.value     = '0;
      entry.soft_bits = '0;
      entry.s0        = '0;
      entry.foff      = '0;
      expected.push_back(entry);
      drop_valid <= 1'b0;
    end
  end

  function automatic win_desc_t make_desc(logic [1:0] kind, int chan, int start, int pos);
    win_desc_t desc;
    desc       = '0;
    desc.kind  = kind;
    desc.ctx   = 6'(chan + 7);
    desc.chan  = 5'(chan);
    desc.start = 16'(start);
    desc.slot  = 3'(chan % 8);
    desc.pos   = 8'(pos);
    desc.copy  = 1'(pos % 2);
    return desc;
  endfunction

  // ---------------------------------------------------------------- ready pattern
  always @(negedge clk) begin
    case (ready_mode)
      0: res_ready <= 1'b1;
      1: res_ready <= 1'($urandom_range(1));
      default: res_ready <= 1'b0;
    endcase
  end

  // ==========================================================================
  // Result monitor
  // ==========================================================================

  int seen_sync_chan [$];
  int seen_sync_s0 [$];

  always @(posedge clk) begin
    if (rst_n && res_valid && res_ready) begin
      expect_t entry;
      results++;
      if (expected.size() == 0) begin
        $display("ERROR: unexpected result kind %0d chan %0d", res_desc.kind, res_desc.chan);
        errors++;
      end else begin
        entry = expected.pop_front();
        if (res_desc != entry.desc || res_erased != entry.erased) begin
          $display("ERROR: result descriptor %h erased %0d, expected %h erased %0d",
                   res_desc, res_erased, entry.desc, entry.erased);
          errors++;
        end else if (!entry.erased && entry.desc.kind == KIND_SEARCH
                     && (res_s0 != entry.s0 || res_foff != entry.foff)) begin
          $display("ERROR: sync chan %0d s0 %0d foff %0d, expected s0 %0d foff %0d",
                   res_desc.chan, res_s0, $signed(res_foff), entry.s0, $signed(entry.foff));
          errors++;
        end else if (!entry.erased && entry.desc.kind == KIND_HEADER && res_value != entry.value) begin
          $display("ERROR: header value %0d, expected %0d", res_value, entry.value);
          errors++;
        end else if (!entry.erased && entry.desc.kind == KIND_PAYLOAD && res_soft != entry.soft_bits) begin
          $display("ERROR: soft %h, expected %h", res_soft, entry.soft_bits);
          errors++;
        end
        if (!res_erased && res_desc.kind == KIND_SEARCH) begin
          seen_sync_chan.push_back(int'(res_desc.chan));
          seen_sync_s0.push_back(int'(res_s0));
        end
      end
    end
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR: %s", message);
      errors++;
    end
  endtask

  task automatic drain();
    ready_mode = 0;
    repeat (40) @(negedge clk);
    check(expected.size() == 0, $sformatf("%0d results missing", expected.size()));
  endtask

  // ==========================================================================
  // Frame sequences on the search grid
  // ==========================================================================

  int frame_chan [3] = '{3, 17, 27};
  int frame_s0 [3] = '{64 * 20 + 10, 64 * 40 + 45, 65536 - 64 * 6 + 50};

  // Symbol v seen d chips late lands in bin (v + d) mod 64, scaled by its overlap
  task automatic frame_window(input int s0, input int start);
    int preamble;
    int sfd;
    int header [4];
    int rel;
    int bin;
    int value;
    rel = (start - s0) & 16'hffff;
    if (rel >= 32768) rel = rel - 65536;
    bin = rel & 63;
    preamble = 0;
    sfd      = 0;
    header   = '{0, 0, 0, 0};
    for (int n = rel; n < rel + 64; n++) begin
      if (n >= -512 && n < 0) preamble++;
      if (n >= 0 && n < 128) sfd++;
      if (n >= 128 && n < 384) header[(n - 128) / 64]++;
    end
    fill_noise(NOISE);
    spectrum[bin] = add_values(spectrum[bin], tone(AMPLITUDE * preamble / 64, start / 64));
    spectrum[(bin + 32) & 63] = add_values(spectrum[(bin + 32) & 63], tone(AMPLITUDE * sfd / 64, start / 64 + 1));
    spectrum[(bin + 33) & 63] = add_values(spectrum[(bin + 33) & 63], tone(AMPLITUDE * sfd / 1024, 2));
    spectrum[(bin + 31) & 63] = add_values(spectrum[(bin + 31) & 63], tone(AMPLITUDE * sfd / 2560, 3));
    for (int h = 0; h < 4; h++) begin
      value = (bin + 9 + 19 * h) & 63;
      spectrum[value] = add_values(spectrum[value], tone(AMPLITUDE * header[h] / 64, h));
    end
  endtask

  // ==========================================================================
  // Preamble locked two windows early
  // ==========================================================================

  localparam int EARLY_CHAN = 18;
  localparam int EARLY_S0   = 1503;

  // Value 0 runs from s0 - 640, two symbols ahead of the preamble, after a
  // symbol of value 53, and the SFD starts at s0.
  task automatic early_lock_window(input int start);
    int rel;
    int bin;
    int zero;
    int other;
    int sfd;
    rel   = start - EARLY_S0;
    bin   = rel & 63;
    zero  = 0;
    other = 0;
    sfd   = 0;
    for (int n = rel; n < rel + 64; n++) begin
      if (n >= -704 && n < -640) other++;
      if (n >= -640 && n < 0) zero++;
      if (n >= 0 && n < 128) sfd++;
    end

    // Where the preamble ends the SFD part of a window leaks into the
    // neighbouring bins, so its own bin stays below the preamble bin.
    if (zero > 0) sfd = sfd / 2;

    fill_noise(NOISE);
    spectrum[bin] = add_values(spectrum[bin], tone(AMPLITUDE * zero / 64, 0));
    spectrum[(bin + 53) & 63] = add_values(spectrum[(bin + 53) & 63], tone(AMPLITUDE * other / 64, 0));
    spectrum[(bin + 32) & 63] = add_values(spectrum[(bin + 32) & 63], tone(AMPLITUDE * sfd / 64, 1));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    win_desc_t desc;
    int        start;
    int        strong_bin;

    for (int c = 0; c < NUM_CHANNELS; c++) begin
      model_count[c] = 0;
      model_phase[c] = 0;
      model_age[c]   = 0;
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // ---------------------------------------------------------------- single strong_bin bin
    for (int t = 0; t < 8; t++) begin
      strong_bin = (t * 23 + 5) & 63;
      fill_noise(NOISE);
      spectrum[strong_bin] = tone(AMPLITUDE, t);
      send_spectrum(t % NUM_ENGINES, make_desc(KIND_HEADER, t, 1000 + t, t % 4), t);
    end
    drain();

    // ---------------------------------------------------------------- ties go to the lower bin
    fill_noise(NOISE);
    spectrum[40] = {16'd0, 16'd9000};
    spectrum[12] = {16'd9000, 16'd0};
    spectrum[13] = {-16'sd9000, 16'd0};
    send_spectrum(1, make_desc(KIND_HEADER, 2, 77, 1), 5);
    drain();
    check(expected.size() == 0 && errors == 0, "tie rule");

    // ---------------------------------------------------------------- payload soft bits
    for (int t = 0; t < 12; t++) begin
      soft_shift = 4'(t % 9);
      fill_noise(3000);
      spectrum[(t * 11) & 63] = tone(AMPLITUDE, t);
      send_spectrum(t % NUM_ENGINES, make_desc(KIND_PAYLOAD, t, 2000 + 64 * t, t), t + 3);
      drain();
    end
    soft_shift = 4'd4;

    // ---------------------------------------------------------------- saturation at full scale
    for (int b = 0; b < 64; b++) begin
      spectrum[b] = (b == 21) ? {16'h8000, 16'h8000} : 32'd0;
    end
    soft_shift = 4'd0;
    send_spectrum(0, make_desc(KIND_PAYLOAD, 1, 5000, 3), 0);
    drain();
    soft_shift = 4'd4;

    // ---------------------------------------------------------------- preamble then SFD on the grid
    ready_mode = 1;
    for (int k = -12; k <= 8; k++) begin
      for (int f = 0; f < 3; f++) begin
        start = ((frame_s0[f] & ~63) + 64 * k) & 16'hffff;
        frame_window(frame_s0[f], start);
        send_spectrum((k + f) & 1, make_desc(KIND_SEARCH, frame_chan[f], start, 0), k + f + 20);
      end
    end
    drain();
    check(seen_sync_chan.size() == 3, $sformatf("%0d sync events, expected 3", seen_sync_chan.size()));
    for (int e = 0; e < seen_sync_chan.size(); e++) begin
      for (int f = 0; f < 3; f++) begin
        if (seen_sync_chan[e] == frame_chan[f]) begin
          check(seen_sync_s0[e] == (frame_s0[f] & 16'hffff),
                $sformatf("chan %0d s0 %0d, true s0 %0d", frame_chan[f], seen_sync_s0[e], frame_s0[f]));
        end
      end
    end

    // ---------------------------------------------------------------- lock two windows early
    // Windows 832 and 896 peak at the preamble's phase, so the lock comes at
    // 960 and the SFD is found at 1536, the ninth window after the lock.
    seen_sync_chan.delete();
    seen_sync_s0.delete();
    for (int k = 0; k < 12; k++) begin
      start = 832 + 64 * k;
      early_lock_window(start);
      send_spectrum(k & 1, make_desc(KIND_SEARCH, EARLY_CHAN, start, 0), k + 7);
    end
    drain();
    check(seen_sync_chan.size() == 1 && seen_sync_chan[0] == EARLY_CHAN && seen_sync_s0[0] == EARLY_S0,
          $sformatf("%0d sync events for the early lock, expected one on chan %0d with s0 %0d",
                    seen_sync_chan.size(), EARLY_CHAN, EARLY_S0));

    // ---------------------------------------------------------------- two results held back
    ready_mode = 2;
    fill_noise(NOISE);
    spectrum[7] = tone(AMPLITUDE, 0);
    send_spectrum(0, make_desc(KIND_HEADER, 4, 300, 0), 1);
    offer_drop(make_desc(KIND_PAYLOAD, 9, 9999, 2));
    fill_noise(NOISE);
    spectrum[50] = tone(AMPLITUDE, 1);
    send_spectrum(1, make_desc(KIND_HEADER, 5, 400, 1), 2);
    repeat (20) @(negedge clk);
    check(res_valid && res_desc.chan == 5'd4 && drop_valid, "first result and erasure held");
    ready_mode = 0;
    wait (!drop_valid);
    drain();

    // ---------------------------------------------------------------- erasures alone
    ready_mode = 1;
    for (int t = 0; t < 6; t++) begin
      send_drop(make_desc(t % 2 ? KIND_HEADER : KIND_PAYLOAD, t, 100 * t, t));
    end
    drain();

    // ---------------------------------------------------------------- counters
    repeat (10) @(negedge clk);
    check(cnt_sync == 16'(model_syncs), $sformatf("SYNC %0d, expected %0d", cnt_sync, model_syncs));
    check(spec_sig == model_sig, $sformatf("SPECSIG %h, expected %h", spec_sig, model_sig));

    if (errors == 0) begin
      $display("PASS peak_unit_tb: %0d results, %0d syncs", results, model_syncs);
    end else begin
      $display("FAIL peak_unit_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 200000);
    $display("FAIL peak_unit_tb: time-out");
    $finish;
  end

endmodule
