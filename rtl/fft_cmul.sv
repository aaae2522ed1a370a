// ===========================================================================
// fft_cmul.sv : pipelined complex multiplier with rounding and saturation
// ===========================================================================

module fft_cmul #(
  parameter int DATA_BITS = 12,
  parameter int COEF_BITS = 12,
  parameter int SHIFT     = 8
) (
  input  logic                        clk,
  input  logic signed [DATA_BITS-1:0] x_re,
  input  logic signed [DATA_BITS-1:0] x_im,
  input  logic signed [COEF_BITS-1:0] w_re,
  input  logic signed [COEF_BITS-1:0] w_im,
  output logic signed [15:0]          y_re,
  output logic signed [15:0]          y_im
);

  // ==========================================================================
  // Widths
  // ==========================================================================

  localparam int SUM_BITS  = DATA_BITS + 1;
  localparam int OP_BITS   = COEF_BITS + 1;
  localparam int LOW_BITS  = OP_BITS / 2;
  localparam int HIGH_BITS = OP_BITS - LOW_BITS;
  localparam int PLO_BITS  = SUM_BITS + LOW_BITS + 1;
  localparam int PHI_BITS  = SUM_BITS + HIGH_BITS;
  localparam int FULL_BITS = DATA_BITS + COEF_BITS + 3;

  localparam logic signed [FULL_BITS-1:0] HALF_LSB = FULL_BITS'(1) <<< (SHIFT - 1);
  localparam logic signed [FULL_BITS-1:0] MAX_OUT  = FULL_BITS'(32767);
  localparam logic signed [FULL_BITS-1:0] MIN_OUT  = -FULL_BITS'(32768);

  // ==========================================================================
  // Operand stage: pre-adds
  // ==========================================================================

  // Three real products instead of four:
  //   k1 = w_re * (x_re + x_im), k2 = x_re * (w_im - w_re), k3 = x_im * (w_re + w_im)
  //   y_re = k1 - k3, y_im = k1 + k2
  // The pre-adds are registered with the operands, so that the multiply
  // stage starts from registers and holds only the partial products.

  logic signed [SUM_BITS-1:0] x_sum;
  logic signed [SUM_BITS-1:0] x_re_wide;
  logic signed [SUM_BITS-1:0] x_im_wide;
  logic signed [OP_BITS-1:0]  coef_re;
  logic signed [OP_BITS-1:0]  coef_diff;
  logic signed [OP_BITS-1:0]  coef_sum;

  always_ff @(posedge clk) begin
    x_re_wide <= SUM_BITS'(x_re);
    x_im_wide <= SUM_BITS'(x_im);
    x_sum     <= SUM_BITS'(x_re) + SUM_BITS'(x_im);
    coef_re   <= OP_BITS'(w_re);
    coef_diff <= OP_BITS'(w_im) - OP_BITS'(w_re);
    coef_sum  <= OP_BITS'(w_re) + OP_BITS'(w_im);
  end

  // ==========================================================================
  // Multiply stage: split partial products
  // ==========================================================================

  // Each coefficient operand is cut into an unsigned low half and a signed high half
  // so that one multiplier spans the multiply and output stages.

  logic signed [LOW_BITS:0]    re_low;
  logic signed [HIGH_BITS-1:0] re_high;
  logic signed [LOW_BITS:0]    diff_low;
  logic signed [HIGH_BITS-1:0] diff_high;
  logic signed [LOW_BITS:0]    sum_low;
  logic signed [HIGH_BITS-1:0] sum_high;

  assign re_low    = {1'b0, coef_re[LOW_BITS-1:0]};
  assign re_high   = coef_re[OP_BITS-1:LOW_BITS];
  assign diff_low  = {1'b0, coef_diff[LOW_BITS-1:0]};
  assign diff_high = coef_diff[OP_BITS-1:LOW_BITS];
  assign sum_low   = {1'b0, coef_sum[LOW_BITS-1:0]};
  assign sum_high  = coef_sum[OP_BITS-1:LOW_BITS];

  logic signed [PLO_BITS-1:0] k1_low;
  logic signed [PHI_BITS-1:0] k1_high;
  logic signed [PLO_BITS-1:0] k2_low;
  logic signed [PHI_BITS-1:0] k2_high;
  logic signed [PLO_BITS-1:0] k3_low;
  logic signed [PHI_BITS-1:0] k3_high;

  always_ff @(posedge clk) begin
    k1_low  <= PLO_BITS'(x_sum) * PLO_BITS'(re_low);
    k1_high <= PHI_BITS'(x_sum) * PHI_BITS'(re_high);
    k2_low  <= PLO_BITS'(x_re_wide) * PLO_BITS'(diff_low);
    k2_high <= PHI_BITS'(x_re_wide) * PHI_BITS'(diff_high);
    k3_low  <= PLO_BITS'(x_im_wide) * PLO_BITS'(sum_low);
    k3_high <= PHI_BITS'(x_im_wide) * PHI_BITS'(sum_high);
  end

  // ==========================================================================
  // Output stage: combine, round, saturate
  // ==========================================================================

  logic signed [FULL_BITS-1:0] k1;
  logic signed [FULL_BITS-1:0] k2;
  logic signed [FULL_BITS-1:0] k3;
  logic signed [FULL_BITS-1:0] sum_re;
  logic signed [FULL_BITS-1:0] sum_im;
  logic signed [FULL_BITS-1:0] shifted_re;
  logic signed [FULL_BITS-1:0] shifted_im;

  assign k1 = FULL_BITS'(k1_low) + (FULL_BITS'(k1_high) <<< LOW_BITS);
  assign k2 = FULL_BITS'(k2_low) + (FULL_BITS'(k2_high) <<< LOW_BITS);
  assign k3 = FULL_BITS'(k3_low) + (FULL_BITS'(k3_high) <<< LOW_BITS);

  assign sum_re = k1 - k3 + HALF_LSB;
  assign sum_im = k1 + k2 + HALF_LSB;

  assign shifted_re = sum_re >>> SHIFT;
  assign shifted_im = sum_im >>> SHIFT;

  always_comb begin
    if (shifted_re > MAX_OUT) begin
      y_re = 16'sh7fff;
    end else if (shifted_re < MIN_OUT) begin
      y_re = 16'sh8000;
    end else begin
      y_re = shifted_re[15:0];
    end

    if (shifted_im > MAX_OUT) begin
      y_im = 16'sh7fff;
    end else if (shifted_im < MIN_OUT) begin
      y_im = 16'sh8000;
    end else begin
      y_im = shifted_im[15:0];
    end
  end

endmodule
