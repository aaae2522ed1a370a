// ===========================================================================
// fft_butterfly.sv : radix-2 decimation-in-frequency butterfly
// ===========================================================================

module fft_butterfly (
  input  logic               clk,
  input  logic [31:0]        a,
  input  logic [31:0]        b,
  input  logic signed [15:0] wc,
  input  logic signed [15:0] ws,
  output logic [31:0]        a_out,
  output logic [31:0]        b_out
);

  // ==========================================================================
  // Sum and difference
  // ==========================================================================

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  /* verilator lint_on UNUSEDSIGNAL */

  assign a_re   = a[15:0];
  assign a_im   = a[31:16];
  assign b_re   = b[15:0];
  assign b_im   = b[31:16];
  assign sum_re = 17'(a_re) + 17'(b_re) + 17'sd1;
  assign sum_im = 17'(a_im) + 17'(b_im) + 17'sd1;

  logic [31:0]        half_sum;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;

  always_ff @(posedge clk) begin
    half_sum <= {sum_im[16:1], sum_re[16:1]};
  end

  // The multiplier registers the difference and the twiddle with its pre-adds
  assign diff_re = 17'(a_re) - 17'(b_re);
  assign diff_im = 17'(a_im) - 17'(b_im);

  // ==========================================================================
  // Twiddle product
  // ==========================================================================

  logic signed [15:0] product_re;
  logic signed [15:0] product_im;

  fft_cmul #(
    .DATA_BITS (17),
    .COEF_BITS (16),
    .SHIFT     (15)
  ) u_cmul (
    .clk  (clk),
    .x_re (diff_re),
    .x_im (diff_im),
    .w_re (wc),
    .w_im (ws),
    .y_re (product_re),
    .y_im (product_im)
  );

  always_ff @(posedge clk) begin
    a_out <= half_sum;
  end

  assign b_out = {product_im, product_re};

endmodule
