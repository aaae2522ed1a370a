// ===========================================================================
// peak_unit.sv : spectrum peaks, sync search and soft bits
// ===========================================================================

module peak_unit
  import demod_pkg::*;
(
  input  logic                         clk,
  // The assertions' disable iff is read by lint as a synchronous use of rst_n.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                         rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [16:0]                  detect_thr,
  input  logic [3:0]                   soft_shift,

  input  logic [NUM_ENGINES-1:0]       spec_valid,
  input  logic [NUM_ENGINES-1:0]       spec_last,
  input  logic [NUM_ENGINES-1:0][5:0]  spec_bin0,
  input  logic [NUM_ENGINES-1:0][31:0] spec_val0,
  input  logic [NUM_ENGINES-1:0][5:0]  spec_bin1,
  input  logic [NUM_ENGINES-1:0][31:0] spec_val1,
  input  win_desc_t [NUM_ENGINES-1:0]  spec_desc,

  input  logic                         drop_valid,
  input  win_desc_t                    drop_desc,
  output logic                         drop_ready,

  output logic                         res_valid,
  input  logic                         res_ready_match,
  input  logic                         res_ready_comb,
  output win_desc_t                    res_desc,
  output logic                         res_erased,
  output logic [5:0]                   res_value,
  output logic [47:0]                  res_soft,
  output logic [15:0]                  res_s0,
  output logic [7:0]                   res_foff,

  output logic [15:0]                  cnt_sync,
  output logic [31:0]                  spec_sig
);

  localparam int LANES = 6;

  // ==========================================================================
  // Engine select
  // ==========================================================================

  logic        in_valid;
  logic        in_last;
  logic [5:0]  in_bin0;
  logic [5:0]  in_bin1;
  logic [31:0] in_val0;
  logic [31:0] in_val1;
  win_desc_t   in_desc;

  // No window starts while another engine loads, which keeps the engines'
  // beats at least 38 cycles apart, so the OR of the valid engines is a select
  always_comb begin
    in_valid = 1'b0;
    in_last  = 1'b0;
    in_bin0  = '0;
    in_bin1  = '0;
    in_val0  = '0;
    in_val1  = '0;
    in_desc  = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (spec_valid[e]) begin
        in_valid = 1'b1;
        in_last  = in_last | spec_last[e];
        in_bin0  = in_bin0 | spec_bin0[e];
        in_bin1  = in_bin1 | spec_bin1[e];
        in_val0  = in_val0 | spec_val0[e];
        in_val1  = in_val1 | spec_val1[e];
        in_desc  = in_desc | spec_desc[e];
      end
    end
  end

  // ---------------------------------------------------------------- beat capture
  logic        beat_valid;
  logic        beat_last;
  logic        beat_first;
  logic        expect_first;
  logic [5:0]  beat_bin0;
  logic [5:0]  beat_bin1;
  logic [31:0] beat_val0;
  logic [31:0] beat_val1;
  win_desc_t   window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid   <= 1'b0;
      beat_last    <= 1'b0;
      beat_first   <= 1'b0;
      expect_first <= 1'b1;
      window       <= '0;
    end else begin
      beat_valid <= in_valid;
      beat_last  <= in_valid & in_last;
      beat_first <= in_valid & expect_first;
      if (in_valid) begin
        expect_first <= in_last;
      end
      if (in_valid & expect_first) begin
        window <= in_desc;
      end
    end
  end

  // The select gives zeros between spectra, so the data stages run ungated
  always_ff @(posedge clk) begin
    beat_bin0 <= in_bin0;
    beat_bin1 <= in_bin1;
    beat_val0 <= in_val0;
    beat_val1 <= in_val1;
  end

  // ==========================================================================
  // Magnitudes and spectrum signature
  // ==========================================================================

  logic [15:0] mag0;
  logic [15:0] mag1;

  peak_mag u_mag0 (
    .clk   (clk),
    .value (beat_val0),
    .mag   (mag0)
  );

  peak_mag u_mag1 (
    .clk   (clk),
    .value (beat_val1),
    .mag   (mag1)
  );

  // ---------------------------------------------------------------- control pipeline
  logic       abs_valid;
  logic       abs_last;
  logic       abs_first;
  logic [5:0] abs_bin0;
  logic [5:0] abs_bin1;
  logic       mag_valid;
  logic       mag_last;
  logic       mag_first;
  logic [5:0] mag_bin0;
  logic [5:0] mag_bin1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_valid <= 1'b0;
      abs_last  <= 1'b0;
      abs_first <= 1'b0;
      mag_valid <= 1'b0;
      mag_last  <= 1'b0;
      mag_first <= 1'b0;
    end else begin
      abs_valid <= beat_valid;
      abs_last  <= beat_last;
      abs_first <= beat_first;
      mag_valid <= abs_valid;
      mag_last  <= abs_last;
      mag_first <= abs_first;
    end
  end

  always_ff @(posedge clk) begin
    abs_bin0 <= beat_bin0;
    abs_bin1 <= beat_bin1;
    mag_bin0 <= abs_bin0;
    mag_bin1 <= abs_bin1;
  end

  // ---------------------------------------------------------------- SPECSIG
  logic [31:0] signature_pair;

  function automatic logic [31:0] rotate_left(input logic [31:0] value, input logic [4:0] amount);
    return 32'(({value, value} << amount) >> 32);
  endfunction

  always_ff @(posedge clk) begin
    signature_pair <= rotate_left(beat_val0, beat_bin0[4:0]) + rotate_left(beat_val1, beat_bin1[4:0]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_sig <= '0;
    end else if (abs_valid) begin
      spec_sig <= spec_sig + signature_pair;
    end
  end

  // ==========================================================================
  // Pair compare
  // ==========================================================================

  logic        pair_valid;
  logic        pair_last;
  logic        pair_first;
  logic [5:0]  pair_bin0;
  logic [5:0]  pair_bin1;
  logic [15:0] pair_mag0;
  logic [15:0] pair_mag1;
  logic [15:0] pair_best_mag;
  logic [5:0]  pair_best_bin;
  logic        second_wins;

  // Ties go to the lower bin, so the inverted bin joins the key
  assign second_wins = {mag1, ~mag_bin1} > {mag0, ~mag_bin0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_last  <= 1'b0;
      pair_first <= 1'b0;
    end else begin
      pair_valid <= mag_valid;
      pair_last  <= mag_last;
      pair_first <= mag_first;
    end
  end

  always_ff @(posedge clk) begin
    pair_bin0     <= mag_bin0;
    pair_bin1     <= mag_bin1;
    pair_mag0     <= mag0;
    pair_mag1     <= mag1;
    pair_best_mag <= second_wins ? mag1 : mag0;
    pair_best_bin <= second_wins ? mag_bin1 : mag_bin0;
  end

  // ==========================================================================
  // Window state and bins of interest
  // ==========================================================================

  logic [1:0] state_count;
  logic [5:0] state_phase;
  logic [3:0] state_age;
  logic [1:0] window_count;
  logic [5:0] window_phase;
  logic [3:0] window_age;
  logic [5:0] expected_bin;
  logic [5:0] bin_pre;
  logic [5:0] bin_sfd;
  logic [5:0] bin_above;
  logic [5:0] bin_below;

  logic       state_wr_en;
  logic [1:0] next_count;
  logic [5:0] next_phase;
  logic [3:0] next_age;

  peak_chan_state u_chan_state (
    .clk      (clk),
    .rst_n    (rst_n),
    .rd_chan  (window.chan),
    .rd_count (state_count),
    .rd_phase (state_phase),
    .rd_age   (state_age),
    .wr_en    (state_wr_en),
    .wr_chan  (window.chan),
    .wr_count (next_count),
    .wr_phase (next_phase),
    .wr_age   (next_age)
  );

  assign expected_bin = window.start[5:0] - state_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
      window_phase <= '0;
      window_age   <= '0;
      bin_pre      <= '0;
      bin_sfd      <= '0;
      bin_above    <= '0;
      bin_below    <= '0;
    end else if (beat_first) begin
      window_count <= state_count;
      window_phase <= state_phase;
      window_age   <= state_age;
      bin_pre      <= expected_bin;
      bin_sfd      <= expected_bin + 6'd32;
      bin_above    <= expected_bin + 6'd33;
      bin_below    <= expected_bin + 6'd31;
    end
  end

  // ==========================================================================
  // Spectrum accumulation
  // ==========================================================================

  logic [15:0]            peak_level;
  logic [5:0]             peak_bin;
  logic [LANES-1:0][15:0] zero_max;
  logic [LANES-1:0][15:0] one_max;
  logic [LANES-1:0][15:0] zero_candidate;
  logic [LANES-1:0][15:0] one_candidate;
  logic [15:0]            mag_pre;
  logic [15:0]            mag_sfd;
  logic [15:0]            mag_above;
  logic [15:0]            mag_below;
  logic [5:0]             label0;
  logic [5:0]             label1;
  logic                   peak_take;
  logic                   spectrum_done;

  assign peak_take = pair_first | ({pair_best_mag, ~pair_best_bin} > {peak_level, ~peak_bin});

  // ---------------------------------------------------------------- Gray label classes
  assign label0 = pair_bin0 ^ (pair_bin0 >> 1);
  assign label1 = pair_bin1 ^ (pair_bin1 >> 1);

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (label0[k] == label1[k]) begin
        zero_candidate[k] = label0[k] ? 16'd0 : pair_best_mag;
        one_candidate[k]  = label0[k] ? pair_best_mag : 16'd0;
      end else begin
        zero_candidate[k] = label0[k] ? pair_mag1 : pair_mag0;
        one_candidate[k]  = label0[k] ? pair_mag0 : pair_mag1;
      end
    end
  end

  // ---------------------------------------------------------------- running maxima
  always_ff @(posedge clk) begin
    if (pair_valid) begin
      if (peak_take) begin
        peak_level <= pair_best_mag;
        peak_bin   <= pair_best_bin;
      end

      for (int k = 0; k < LANES; k++) begin
        if (pair_first || zero_candidate[k] > zero_max[k]) begin
          zero_max[k] <= zero_candidate[k];
        end
        if (pair_first || one_candidate[k] > one_max[k]) begin
          one_max[k] <= one_candidate[k];
        end
      end
    end
  end

  // ---------------------------------------------------------------- bins of interest
  always_ff @(posedge clk) begin
    if (pair_valid) begin
      if (pair_bin0 == bin_pre) begin
        mag_pre <= pair_mag0;
      end else if (pair_bin1 == bin_pre) begin
        mag_pre <= pair_mag1;
      end else if (pair_first) begin
        mag_pre <= '0;
      end

      if (pair_bin0 == bin_sfd) begin
        mag_sfd <= pair_mag0;
      end else if (pair_bin1 == bin_sfd) begin
        mag_sfd <= pair_mag1;
      end else if (pair_first) begin
        mag_sfd <= '0;
      end

      if (pair_bin0 == bin_above) begin
        mag_above <= pair_mag0;
      end else if (pair_bin1 == bin_above) begin
        mag_above <= pair_mag1;
      end else if (pair_first) begin
        mag_above <= '0;
      end

      if (pair_bin0 == bin_below) begin
        mag_below <= pair_mag0;
      end else if (pair_bin1 == bin_below) begin
        mag_below <= pair_mag1;
      end else if (pair_first) begin
        mag_below <= '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_done <= 1'b0;
    end else begin
      spectrum_done <= pair_valid & pair_last;
    end
  end

  // ==========================================================================
  // Finish: compares and sync rules
  // ==========================================================================

  logic        is_search;
  logic        finish_valid;
  logic        detect;
  logic        sfd_seen;
  logic        pre_low;
  logic [5:0]  peak_phase;
  logic [15:0] sync_s0;
  logic [5:0]  sfd_offset;
  logic        sync_found;

  logic        boundary_here;

  assign is_search  = window.kind == KIND_SEARCH;
  assign sfd_offset = window_phase - window.start[5:0];

  // The magnitude estimate can be 12% off, so near an offset of 32 the share
  // of preamble left in the window decides where the boundary lies.
  assign boundary_here = (sfd_offset < 6'd16) || ((sfd_offset < 6'd48) && ({mag_pre, 2'b00} >= {2'b00, mag_sfd}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_valid <= 1'b0;
    end else begin
      finish_valid <= spectrum_done;
    end
  end

  always_ff @(posedge clk) begin
    if (spectrum_done) begin
      detect     <= {1'b0, peak_level} >= detect_thr;
      sfd_seen   <= mag_sfd > mag_pre;
      pre_low    <= {1'b0, mag_pre} < detect_thr;
      peak_phase <= window.start[5:0] - peak_bin;
      sync_s0    <= window.start + {10'd0, sfd_offset} - (boundary_here ? 16'd0 : 16'd64);
    end
  end

  // ---------------------------------------------------------------- search state update
  always_comb begin
    sync_found = 1'b0;
    next_count = 2'd0;
    next_phase = window_phase;
    next_age   = window_age;
    if (window_count == 2'd3) begin
      if (sfd_seen) begin
        sync_found = 1'b1;
      end else if (!pre_low && window_age != 4'd8) begin
        next_count = 2'd3;
        next_age   = window_age + 4'd1;
      end
    end else if (detect && window_count != 2'd0 && peak_phase == window_phase) begin
      next_count = window_count + 2'd1;
      next_age   = 4'd0;
    end else if (detect) begin
      next_count = 2'd1;
      next_phase = peak_phase;
    end
  end

  assign state_wr_en = finish_valid & is_search;

  // ==========================================================================
  // Finish: soft values, one lane a cycle
  // ==========================================================================

  logic        lane_active;
  logic [2:0]  lane_index;
  logic        lane_issue;
  logic [2:0]  lane_select;
  logic [15:0] lane_plus;
  logic [15:0] lane_minus;
  logic [16:0] lane_diff;
  logic        diff_valid;
  logic        diff_last;
  logic [7:0]  lane_soft;
  logic [47:0] soft_word;
  logic        soft_done;
  logic        hold_load;

  assign lane_issue  = spectrum_done | lane_active;
  assign lane_select = lane_active ? lane_index : 3'd0;

  // Lane 0 of a search window carries the frequency offset instead
  always_comb begin
    lane_plus  = zero_max[0];
    lane_minus = one_max[0];
    for (int k = 1; k < LANES; k++) begin
      if (lane_select == 3'(k)) begin
        lane_plus  = zero_max[k];
        lane_minus = one_max[k];
      end
    end
    if (lane_select == 3'd0 && is_search) begin
      lane_plus  = mag_above;
      lane_minus = mag_below;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_active <= 1'b0;
      lane_index  <= '0;
      diff_valid  <= 1'b0;
      diff_last   <= 1'b0;
      soft_done   <= 1'b0;
    end else begin
      if (spectrum_done) begin
        lane_active <= 1'b1;
        lane_index  <= 3'd1;
      end else if (lane_active) begin
        lane_active <= lane_index != 3'(LANES - 1);
        lane_index  <= lane_index + 3'd1;
      end
      diff_valid <= lane_issue;
      diff_last  <= lane_issue & (lane_select == 3'(LANES - 1));
      soft_done  <= diff_valid & diff_last;
    end
  end

  always_ff @(posedge clk) begin
    lane_diff <= {1'b0, lane_plus} - {1'b0, lane_minus};
    if (diff_valid) begin
      soft_word <= {lane_soft, soft_word[47:8]};
    end
  end

  peak_lane u_lane (
    .diff       (lane_diff),
    .shift      (soft_shift),
    .soft_value (lane_soft)
  );

  always_comb begin
    hold_load = 1'b0;
    if (soft_done) begin
      if (is_search) begin
        hold_load = sync_found;
      end else if (window.kind == KIND_HEADER || window.kind == KIND_PAYLOAD) begin
        hold_load = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Result registers
  // ==========================================================================

  logic        hold_valid;
  win_desc_t   hold_desc;
  logic [5:0]  hold_value;
  logic [47:0] hold_soft;
  logic [15:0] hold_s0;
  logic        res_free;
  logic        take_hold;
  logic        take_drop;

  logic res_ready;

  assign res_ready  = res_ready_match & res_ready_comb;
  assign res_free   = ~res_valid | res_ready;
  assign take_hold  = res_free & hold_valid;
  assign take_drop  = res_free & ~hold_valid & drop_valid;
  assign drop_ready = take_drop;

  // ---------------------------------------------------------------- holding register
  // A spectrum result waits here while the result register is full. A third
  // result finishing while both are still full overwrites this one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_desc  <= '0;
      hold_value <= '0;
      hold_soft  <= '0;
      hold_s0    <= '0;
    end else begin
      if (hold_load) begin
        hold_valid <= 1'b1;
        hold_desc  <= window;
        hold_value <= peak_bin;
        hold_soft  <= soft_word;
        hold_s0    <= sync_s0;
      end else if (take_hold) begin
        hold_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- result to matcher and combiner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid  <= 1'b0;
      res_desc   <= '0;
      res_erased <= 1'b0;
      res_value  <= '0;
      res_soft   <= '0;
      res_s0     <= '0;
    end else begin
      if (take_hold) begin
        res_valid  <= 1'b1;
        res_desc   <= hold_desc;
        res_erased <= 1'b0;
        res_value  <= hold_value;
        res_soft   <= hold_soft;
        res_s0     <= hold_s0;
      end else if (take_drop) begin
        res_valid  <= 1'b1;
        res_desc   <= drop_desc;
        res_erased <= 1'b1;
        res_value  <= '0;
        res_soft   <= '0;
        res_s0     <= '0;
      end else if (res_ready) begin
        res_valid  <= 1'b0;
      end
    end
  end

  // Lane 0 of a search result holds the frequency offset
  assign res_foff = res_soft[7:0];

  // ---------------------------------------------------------------- SYNC counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_sync <= '0;
    end else if (res_valid && res_ready && res_desc.kind == KIND_SEARCH && !res_erased) begin
      cnt_sync <= cnt_sync + 16'd1;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // ---------------------------------------------------------------- engine beats
  logic [NUM_ENGINES-1:0] beat_source;
  logic [3:0]             beat_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_source <= '0;
      beat_idle   <= 4'hf;
    end else if (|spec_valid) begin
      beat_source <= spec_valid;
      beat_idle   <= 4'd0;
    end else if (beat_idle != 4'hf) begin
      beat_idle   <= beat_idle + 4'd1;
    end
  end

  engine_beats_apart : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(spec_valid)
    && (spec_valid == '0 || spec_valid == beat_source || beat_idle >= 4'd11));

endmodule
