// ===========================================================================
// fft_load.sv : ring reads and dechirp, one sample a cycle
// ===========================================================================

module fft_load (
  input  logic             clk,
  // The assertions' disable iff is read by lint as a synchronous use of rst_n.
  /* verilator lint_off SYNCASYNCNET */
  input  logic             rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic             start,
  input  logic [4:0]       chan,
  input  logic [6:0]       first_sample,

  output logic             rd_req,
  output logic [1:0]       rd_ring,
  output logic [8:0]       rd_addr,
  input  logic             rd_gnt,
  input  logic             rd_valid,
  input  logic [3:0][47:0] ring_rdata,

  output logic             take,
  output logic [5:0]       take_position,
  output logic             value_valid,
  output logic [5:0]       value_position,
  output logic [31:0]      value
);

  // ==========================================================================
  // Ring requests
  // ==========================================================================

  // A window starting on an odd sample spans 33 words, of which the first and
  // the last carry one sample each. The next request waits one cycle after a
  // two-sample word, so a word always lands just as the previous one is used up.

  logic       odd_start;
  logic [5:0] words_granted;
  logic       request_gap;
  logic       granted;
  logic       grant_single;
  logic       grant_last;

  assign granted      = rd_req & rd_gnt;
  assign grant_single = odd_start & ((words_granted == 6'd0) | (words_granted == 6'd32));
  assign grant_last   = odd_start ? (words_granted == 6'd32) : (words_granted == 6'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req        <= 1'b0;
      rd_ring       <= 2'd0;
      rd_addr       <= 9'd0;
      odd_start     <= 1'b0;
      words_granted <= 6'd0;
      request_gap   <= 1'b0;
    end else if (start) begin
      rd_req        <= 1'b1;
      rd_ring       <= chan[1:0];
      rd_addr       <= {chan[4:2], first_sample[6:1]};
      odd_start     <= first_sample[0];
      words_granted <= 6'd0;
      request_gap   <= 1'b0;
    end else if (granted) begin
      rd_addr[5:0]  <= rd_addr[5:0] + 6'd1;
      words_granted <= words_granted + 6'd1;
      rd_req        <= ~grant_last & grant_single;
      request_gap   <= ~grant_last & ~grant_single;
    end else if (request_gap) begin
      rd_req        <= 1'b1;
      request_gap   <= 1'b0;
    end
  end

  // ==========================================================================
  // Word capture and sample selection
  // ==========================================================================

  logic [47:0] ring_word;
  logic [5:0]  words_received;
  logic [1:0]  samples_left;
  logic        upper_half;
  logic        receive_single;
  logic        receive_first;
  logic [5:0]  position;

  assign receive_first  = odd_start & (words_received == 6'd0);
  assign receive_single = odd_start & ((words_received == 6'd0) | (words_received == 6'd32));
  assign take           = samples_left != 2'd0;
  assign take_position  = position;

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      ring_word <= ring_rdata[rd_ring];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_received <= 6'd0;
      samples_left   <= 2'd0;
      upper_half     <= 1'b0;
      position       <= 6'd0;
    end else if (start) begin
      words_received <= 6'd0;
      samples_left   <= 2'd0;
      upper_half     <= 1'b0;
      position       <= 6'd0;
    end else begin
      if (rd_valid) begin
        words_received <= words_received + 6'd1;
        samples_left   <= receive_single ? 2'd1 : 2'd2;
        upper_half     <= receive_first;
      end else if (take) begin
        samples_left   <= samples_left - 2'd1;
        upper_half     <= 1'b1;
      end

      if (take) begin
        position <= position + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Dechirp
  // ==========================================================================

  logic signed [11:0] chirp_re;
  logic signed [11:0] chirp_im;

  chirp_rom u_chirp_rom (
    .position (position),
    .re       (chirp_re),
    .im       (chirp_im)
  );

  logic [23:0] sample;
  logic        sample_valid;
  logic [5:0]  sample_position;

  // The multiplier registers the sample and the chirp with its pre-adds
  assign sample = upper_half ? ring_word[47:24] : ring_word[23:0];

  always_ff @(posedge clk) begin
    sample_position <= position;
  end

  logic signed [15:0] product_re;
  logic signed [15:0] product_im;

  fft_cmul #(
    .DATA_BITS (12),
    .COEF_BITS (12),
    .SHIFT     (8)
  ) u_cmul (
    .clk  (clk),
    .x_re (sample[11:0]),
    .x_im (sample[23:12]),
    .w_re (chirp_re),
    .w_im (chirp_im),
    .y_re (product_re),
    .y_im (product_im)
  );

  // ---------------------------------------------------------------- result
  logic       product_valid;
  logic [5:0] product_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid  <= 1'b0;
      product_valid <= 1'b0;
      value_valid   <= 1'b0;
    end else begin
      sample_valid  <= take;
      product_valid <= sample_valid;
      value_valid   <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_position <= sample_position;
    value_position   <= product_position;
    value            <= {product_im, product_re};
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  word_overrun : assert property (@(posedge clk) disable iff (!rst_n)
    !rd_valid || samples_left <= 2'd1);

endmodule
