// ===========================================================================
// fft_engine.sv : dechirp and 64-point FFT engine
// ===========================================================================

module fft_engine
  import demod_pkg::*;
(
  input  logic             clk,
  // The assertions' disable iff is read by lint as a synchronous use of rst_n.
  /* verilator lint_off SYNCASYNCNET */
  input  logic             rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic             scan_en,

  input  logic             start,
  input  win_desc_t        desc_in,
  output logic             busy,
  output logic             loading,
  output logic             done,

  output logic             rd_req,
  output logic [1:0]       rd_ring,
  output logic [8:0]       rd_addr,
  input  logic             rd_gnt,
  input  logic             rd_valid,
  input  logic [3:0][47:0] ring_rdata,

  output logic             spec_valid,
  output logic             spec_last,
  output logic [5:0]       spec_bin0,
  output logic [31:0]      spec_val0,
  output logic [5:0]       spec_bin1,
  output logic [31:0]      spec_val1,
  output win_desc_t        spec_desc
);

  localparam int WRITE_LATENCY = 5;
  localparam int WINDOW_CYCLES = 203;
  localparam int RAW_SPACING   = 8;
  localparam int HISTORY       = RAW_SPACING - 1;

  // ==========================================================================
  // Clock gate and window state
  // ==========================================================================

  logic clk_engine;
  logic gate_enable;

  assign gate_enable = busy | start | ~rst_n;

  clk_gate u_clk_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (scan_en),
    .gclk    (clk_engine)
  );

  // ---------------------------------------------------------------- window state
  logic region;

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      region    <= 1'b0;
      spec_desc <= '0;
    end else if (start) begin
      busy      <= 1'b1;
      region    <= ~region;
      spec_desc <= desc_in;
    end else if (spec_valid && spec_last) begin
      busy      <= 1'b0;
    end
  end

  // ==========================================================================
  // Load and dechirp
  // ==========================================================================

  logic        take;
  logic [5:0]  take_position;
  logic        value_valid;
  logic [5:0]  value_position;
  logic [31:0] value;

  fft_load u_load (
    .clk            (clk_engine),
    .rst_n          (rst_n),
    .start          (start),
    .chan           (desc_in.chan),
    .first_sample   (desc_in.start[6:0]),
    .rd_req         (rd_req),
    .rd_ring        (rd_ring),
    .rd_addr        (rd_addr),
    .rd_gnt         (rd_gnt),
    .rd_valid       (rd_valid),
    .ring_rdata     (ring_rdata),
    .take           (take),
    .take_position  (take_position),
    .value_valid    (value_valid),
    .value_position (value_position),
    .value          (value)
  );

  // ==========================================================================
  // Butterfly issue
  // ==========================================================================

  // Pass 1 runs with the second half of the load: each sample from position 32
  // on is dechirped straight into the butterfly whose top value sits in a bank.
  // Passes 2 to 4 follow from a counter, and pass 5 reads without writing back
  // because pass 6 is done on its outputs before they reach the peak unit.

  logic       pass_run;
  logic [6:0] pass_count;

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      pass_run   <= 1'b0;
      pass_count <= 7'd0;
    end else if (start) begin
      pass_run   <= 1'b0;
      pass_count <= 7'd0;
    end else if (take && take_position == 6'd63) begin
      pass_run   <= 1'b1;
    end else if (pass_run) begin
      pass_count <= pass_count + 7'd1;
      if (pass_count == 7'd127) begin
        pass_run <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- load state
  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
    end else if (start) begin
      loading <= 1'b1;
    end else if (take && take_position == 6'd63) begin
      loading <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- positions
  logic       load_issue;
  logic       issue_valid;
  logic [2:0] issue_pass;
  logic [4:0] index;
  logic [5:0] top;
  logic [4:0] bottom_word;
  logic [4:0] twiddle_index;

  assign load_issue  = take & take_position[5];
  assign issue_valid = load_issue | pass_run;
  assign issue_pass  = pass_run ? 3'd2 + {1'b0, pass_count[6:5]} : 3'd1;
  assign index       = pass_run ? pass_count[4:0] : take_position[4:0];

  always_comb begin
    case (issue_pass)
      3'd1: begin
        top           = {1'b0, index};
        bottom_word   = {1'b1, index[4:1]};
        twiddle_index = index;
      end
      3'd2: begin
        top           = {index[4], 1'b0, index[3:0]};
        bottom_word   = {index[4], 1'b1, index[3:1]};
        twiddle_index = {index[3:0], 1'b0};
      end
      3'd3: begin
        top           = {index[4:3], 1'b0, index[2:0]};
        bottom_word   = {index[4:3], 1'b1, index[2:1]};
        twiddle_index = {index[2:0], 2'b0};
      end
      3'd4: begin
        top           = {index[4:2], 1'b0, index[1:0]};
        bottom_word   = {index[4:2], 1'b1, index[1]};
        twiddle_index = {index[1:0], 3'b0};
      end
      default: begin
        top           = {index[4:1], 1'b0, index[0]};
        bottom_word   = {index[4:1], 1'b1};
        twiddle_index = {index[0], 4'b0};
      end
    endcase
  end

  // ---------------------------------------------------------------- issue tags
  typedef struct packed {
    logic       valid;
    logic       fused;
    logic       write_back;
    logic       last_pass;
    logic       second;
    logic       swap;
    logic [4:0] addr_a;
    logic [4:0] addr_b;
    logic [4:0] twiddle;
  } issue_tag_t;

  issue_tag_t issue_tag;
  issue_tag_t tag [5];
  logic       read_en_a;
  logic       read_en_b;
  logic       swap;

  assign swap = ^top;

  always_comb begin
    issue_tag.valid      = issue_valid;
    issue_tag.fused      = ~pass_run;
    issue_tag.write_back = ~pass_run | (pass_count[6:5] != 2'd3);
    issue_tag.last_pass  = pass_run & (pass_count[6:5] == 2'd3);
    issue_tag.second     = index[0];
    issue_tag.swap       = swap;
    issue_tag.addr_a     = swap ? bottom_word : top[5:1];
    issue_tag.addr_b     = swap ? top[5:1] : bottom_word;
    issue_tag.twiddle    = twiddle_index;
  end

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      read_en_a <= 1'b0;
      read_en_b <= 1'b0;
      for (int k = 0; k < 5; k++) begin
        tag[k] <= '0;
      end
    end else begin
      read_en_a <= issue_valid & (pass_run | ~swap);
      read_en_b <= issue_valid & (pass_run | swap);
      tag[0]    <= issue_tag;
      for (int k = 1; k < 5; k++) begin
        tag[k] <= tag[k-1];
      end
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic        write_en_a;
  logic        write_en_b;
  logic [4:0]  write_addr_a;
  logic [4:0]  write_addr_b;
  logic [31:0] write_data_a;
  logic [31:0] write_data_b;
  logic [31:0] read_data_a;
  logic [31:0] read_data_b;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] port_b_rdata_a;
  logic [31:0] port_b_rdata_b;
  /* verilator lint_on UNUSEDSIGNAL */

  sram_tp #(.WORDS(256), .BITS(32)) u_bank_a (
    .a_clk   (clk_engine),
    .a_cs    (read_en_a),
    .a_we    (1'b0),
    .a_addr  ({2'b00, region, tag[0].addr_a}),
    .a_wdata (32'd0),
    .a_wmask (32'd0),
    .a_rdata (read_data_a),
    .b_clk   (clk_engine),
    .b_cs    (write_en_a),
    .b_we    (1'b1),
    .b_addr  ({2'b00, region, write_addr_a}),
    .b_wdata (write_data_a),
    .b_wmask ({32{1'b1}}),
    .b_rdata (port_b_rdata_a)
  );

  sram_tp #(.WORDS(256), .BITS(32)) u_bank_b (
    .a_clk   (clk_engine),
    .a_cs    (read_en_b),
    .a_we    (1'b0),
    .a_addr  ({2'b00, region, tag[0].addr_b}),
    .a_wdata (32'd0),
    .a_wmask (32'd0),
    .a_rdata (read_data_b),
    .b_clk   (clk_engine),
    .b_cs    (write_en_b),
    .b_we    (1'b1),
    .b_addr  ({2'b00, region, write_addr_b}),
    .b_wdata (write_data_b),
    .b_wmask ({32{1'b1}}),
    .b_rdata (port_b_rdata_b)
  );

  // ---------------------------------------------------------------- read capture
  logic [31:0] bank_a;
  logic [31:0] bank_b;

  always_ff @(posedge clk_engine) begin
    bank_a <= read_data_a;
    bank_b <= read_data_b;
  end

  // ==========================================================================
  // Butterfly
  // ==========================================================================

  // ---------------------------------------------------------------- twiddle lookup
  logic signed [15:0] wc;
  logic signed [15:0] ws;
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;

  twiddle_rom u_twiddle_rom (
    .index (tag[1].twiddle),
    .wc    (wc),
    .ws    (ws)
  );

  always_ff @(posedge clk_engine) begin
    twiddle_re <= wc;
    twiddle_im <= ws;
  end

  // ---------------------------------------------------------------- operands
  logic [31:0] operand_top;
  logic [31:0] operand_bottom;
  logic [31:0] result_top;
  logic [31:0] result_bottom;

  always_comb begin
    operand_top = tag[2].swap ? bank_b : bank_a;
    if (tag[2].fused) begin
      operand_bottom = value;
    end else begin
      operand_bottom = tag[2].swap ? bank_a : bank_b;
    end
  end

  fft_butterfly u_butterfly (
    .clk   (clk_engine),
    .a     (operand_top),
    .b     (operand_bottom),
    .wc    (twiddle_re),
    .ws    (twiddle_im),
    .a_out (result_top),
    .b_out (result_bottom)
  );

  // ---------------------------------------------------------------- bank writes
  // Load writes (positions 0 to 31) never meet butterfly writes, because the
  // first pass-1 write comes WRITE_LATENCY cycles after sample 32 is taken.
  logic load_write;
  logic load_bank;
  logic result_write;
  logic result_swap;

  assign load_write   = value_valid & ~value_position[5];
  assign load_bank    = ^value_position;
  assign result_write = tag[4].valid & tag[4].write_back;
  assign result_swap  = tag[4].swap & tag[4].write_back;

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      write_en_a <= 1'b0;
      write_en_b <= 1'b0;
    end else begin
      write_en_a <= result_write | (load_write & ~load_bank);
      write_en_b <= result_write | (load_write & load_bank);
    end
  end

  // Last-pass results stay unswapped in the write registers, top in A.
  always_ff @(posedge clk_engine) begin
    if (load_write) begin
      write_addr_a <= value_position[5:1];
      write_addr_b <= value_position[5:1];
      write_data_a <= value;
      write_data_b <= value;
    end else begin
      write_addr_a <= tag[4].addr_a;
      write_addr_b <= tag[4].addr_b;
      write_data_a <= result_swap ? result_bottom : result_top;
      write_data_b <= result_swap ? result_top : result_bottom;
    end
  end

  // ==========================================================================
  // Last pass and spectrum output
  // ==========================================================================

  // Pass-5 butterflies 2g and 2g+1 give positions 4g to 4g+3. Beat A pairs the
  // two top results (4g, 4g+1), beat B the two bottom results (4g+2, 4g+3).
  logic        final_valid;
  logic        final_second;
  logic        beat_a;
  logic        beat_b;
  logic [4:0]  beat;
  logic [31:0] hold_first;
  logic [31:0] hold_second;

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      final_valid  <= 1'b0;
      final_second <= 1'b0;
      beat_b       <= 1'b0;
    end else begin
      final_valid  <= tag[4].valid & tag[4].last_pass;
      final_second <= tag[4].second;
      beat_b       <= beat_a;
    end
  end

  assign beat_a = final_valid & final_second;

  always_ff @(posedge clk_engine) begin
    if (final_valid && !final_second) begin
      hold_first  <= write_data_a;
      hold_second <= write_data_b;
    end else if (beat_a) begin
      hold_first  <= write_data_b;
    end
  end

  logic [31:0] final_x;
  logic [31:0] final_y;
  logic [31:0] final_sum;
  logic [31:0] final_diff;

  assign final_x = beat_b ? hold_second : hold_first;
  assign final_y = beat_b ? hold_first : write_data_a;

  fft_final_butterfly u_final (
    .x    (final_x),
    .y    (final_y),
    .sum  (final_sum),
    .diff (final_diff)
  );

  // ---------------------------------------------------------------- beats
  // Beat n carries positions 2n and 2n+1, that is bins bitrev6(2n) and bitrev6(2n)+32.
  logic [4:0] beat_reversed;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      beat_reversed[k] = beat[4-k];
    end
  end

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      beat       <= 5'd0;
      spec_valid <= 1'b0;
      spec_last  <= 1'b0;
      done       <= 1'b0;
      spec_bin0  <= 6'd0;
      spec_bin1  <= 6'd0;
      spec_val0  <= 32'd0;
      spec_val1  <= 32'd0;
    end else begin
      spec_valid <= beat_a | beat_b;
      spec_last  <= (beat_a | beat_b) & (beat == 5'd31);
      done       <= (beat_a | beat_b) & (beat == 5'd31);
      if (start) begin
        beat <= 5'd0;
      end else if (beat_a || beat_b) begin
        beat      <= beat + 5'd1;
        spec_bin0 <= {1'b0, beat_reversed};
        spec_bin1 <= {1'b1, beat_reversed};
        spec_val0 <= final_sum;
        spec_val1 <= final_diff;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // ---------------------------------------------------------------- window
  // Every refused ring request delays the window by one cycle, and a ring
  // written on every cycle of a sample burst refuses without limit, so only
  // the cycles without a refusal are bounded. A slot waits for a longer window.
  logic [7:0] window_cycles;

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      window_cycles <= 8'd0;
    end else if (start) begin
      window_cycles <= 8'd1;
    end else if (busy && !(rd_req && !rd_gnt) && window_cycles != 8'hff) begin
      window_cycles <= window_cycles + 8'd1;
    end
  end

  window_length : assert property (@(posedge clk_engine) disable iff (!rst_n)
    !busy || window_cycles <= 8'(WINDOW_CYCLES));

  start_when_idle : assert property (@(posedge clk_engine) disable iff (!rst_n)
    !start || !busy);

  fused_operand : assert property (@(posedge clk_engine) disable iff (!rst_n)
    !(tag[2].valid && tag[2].fused) || (value_valid && value_position[5]));

  write_ports_free : assert property (@(posedge clk_engine) disable iff (!rst_n)
    !(load_write && result_write));

  // ---------------------------------------------------------------- write latency
  logic [WRITE_LATENCY-1:0]      issued_write;
  logic [WRITE_LATENCY-1:0][4:0] issued_addr_a;
  logic [WRITE_LATENCY-1:0][4:0] issued_addr_b;

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      issued_write  <= '0;
      issued_addr_a <= '0;
      issued_addr_b <= '0;
    end else begin
      issued_write  <= {issued_write[WRITE_LATENCY-2:0], tag[0].valid & tag[0].write_back};
      issued_addr_a <= {issued_addr_a[WRITE_LATENCY-2:0], tag[0].addr_a};
      issued_addr_b <= {issued_addr_b[WRITE_LATENCY-2:0], tag[0].addr_b};
    end
  end

  write_latency : assert property (@(posedge clk_engine) disable iff (!rst_n)
    !issued_write[WRITE_LATENCY-1]
      || (write_en_a && write_en_b
          && write_addr_a == issued_addr_a[WRITE_LATENCY-1]
          && write_addr_b == issued_addr_b[WRITE_LATENCY-1]));

  // ---------------------------------------------------------------- read after write
  // Every read must find its address written in this window, no write-back of
  // it still in flight, and no write to it in the last RAW_SPACING - 1 cycles.
  logic [31:0] written_a;
  logic [31:0] written_b;
  logic [31:0] in_flight_a;
  logic [31:0] in_flight_b;
  logic [HISTORY-1:0]      recent_valid_a;
  logic [HISTORY-1:0]      recent_valid_b;
  logic [HISTORY-1:0][4:0] recent_addr_a;
  logic [HISTORY-1:0][4:0] recent_addr_b;

  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      written_a      <= '0;
      written_b      <= '0;
      in_flight_a    <= '0;
      in_flight_b    <= '0;
      recent_valid_a <= '0;
      recent_valid_b <= '0;
      recent_addr_a  <= '0;
      recent_addr_b  <= '0;
    end else if (start) begin
      written_a      <= '0;
      written_b      <= '0;
      in_flight_a    <= '0;
      in_flight_b    <= '0;
      recent_valid_a <= '0;
      recent_valid_b <= '0;
    end else begin
      if (write_en_a) begin
        written_a[write_addr_a]   <= 1'b1;
        in_flight_a[write_addr_a] <= 1'b0;
      end
      if (write_en_b) begin
        written_b[write_addr_b]   <= 1'b1;
        in_flight_b[write_addr_b] <= 1'b0;
      end
      if (tag[0].valid && tag[0].write_back) begin
        in_flight_a[tag[0].addr_a] <= 1'b1;
        in_flight_b[tag[0].addr_b] <= 1'b1;
      end
      recent_valid_a <= {recent_valid_a[HISTORY-2:0], write_en_a};
      recent_valid_b <= {recent_valid_b[HISTORY-2:0], write_en_b};
      recent_addr_a  <= {recent_addr_a[HISTORY-2:0], write_addr_a};
      recent_addr_b  <= {recent_addr_b[HISTORY-2:0], write_addr_b};
    end
  end

  logic close_write_a;
  logic close_write_b;

  always_comb begin
    close_write_a = write_en_a && write_addr_a == tag[0].addr_a;
    close_write_b = write_en_b && write_addr_b == tag[0].addr_b;
    for (int k = 0; k < HISTORY; k++) begin
      close_write_a = close_write_a || (recent_valid_a[k] && recent_addr_a[k] == tag[0].addr_a);
      close_write_b = close_write_b || (recent_valid_b[k] && recent_addr_b[k] == tag[0].addr_b);
    end
  end

  read_after_write_a : assert property (@(posedge clk_engine) disable iff (!rst_n)
    !read_en_a || (written_a[tag[0].addr_a] && !in_flight_a[tag[0].addr_a] && !close_write_a));

  read_after_write_b : assert property (@(posedge clk_engine) disable iff (!rst_n)
    !read_en_b || (written_b[tag[0].addr_b] && !in_flight_b[tag[0].addr_b] && !close_write_b));

endmodule
