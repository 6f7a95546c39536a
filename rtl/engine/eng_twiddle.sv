// ============================================================================
// eng_twiddle.sv : twiddle multiplier after a stage pair
// ============================================================================
module eng_twiddle
  import rp_pkg::W;
#(
  parameter int STAGE = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_first,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic                out_first,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im,
  output logic                busy
);

  // Operands, partial products and sum take one register each
  localparam int LATENCY = 3;

  // Products of an operand with the low byte (unsigned) or the high byte
  // (signed) of a constant
  localparam int LOW_W  = W + 10;
  localparam int HIGH_W = W + 9;
  localparam int SUM_W  = W + 19;

  logic [7:0]               position;
  logic signed [15:0]       twiddle_re;
  logic signed [15:0]       twiddle_im;
  logic signed [W-1:0]      data_re_q;
  logic signed [W-1:0]      data_im_q;
  logic signed [W:0]        data_sum_q;
  logic signed [15:0]       coef_q;
  logic signed [15:0]       coef_diff_q;
  logic signed [15:0]       coef_sum_q;
  logic signed [LOW_W-1:0]  common_low_q;
  logic signed [HIGH_W-1:0] common_high_q;
  logic signed [LOW_W-1:0]  re_low_q;
  logic signed [HIGH_W-1:0] re_high_q;
  logic signed [LOW_W-1:0]  im_low_q;
  logic signed [HIGH_W-1:0] im_high_q;
  logic signed [SUM_W-1:0]  common;
  logic signed [SUM_W-1:0]  product_re;
  logic signed [SUM_W-1:0]  product_im;

  eng_track #(
    .LATENCY (LATENCY)
  ) u_track (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_first  (in_first),
    .valid     (),
    .position  (position),
    .out_first (out_first),
    .busy      (busy)
  );

  // Twiddle table of this stage pair
  if (STAGE == 0) begin : g_rom0
    eng_twiddle_rom0 u_rom (
      .index      (position[7:0]),
      .twiddle_re (twiddle_re),
      .twiddle_im (twiddle_im)
    );
  end else if (STAGE == 1) begin : g_rom1
    eng_twiddle_rom1 u_rom (
      .index      (position[5:0]),
      .twiddle_re (twiddle_re),
      .twiddle_im (twiddle_im)
    );
  end else begin : g_rom2
    eng_twiddle_rom2 u_rom (
      .index      (position[3:0]),
      .twiddle_re (twiddle_re),
      .twiddle_im (twiddle_im)
    );
  end

  // Operands of the three-product form
  //   Re = cr (re + im) - im (cr + ci)
  //   Im = cr (re + im) + re (ci - cr)
  // which is exact. |cr + ci| and |ci - cr| stay below 2^15 for every
  // table entry, so both fit 16 bits.
  always_ff @(posedge clk) begin
    data_re_q   <= in_re;
    data_im_q   <= in_im;
    data_sum_q  <= (W+1)'(in_re) + (W+1)'(in_im);
    coef_q      <= twiddle_re;
    coef_diff_q <= twiddle_im - twiddle_re;
    coef_sum_q  <= twiddle_re + twiddle_im;
  end

  // Partial products
  always_ff @(posedge clk) begin
    common_low_q  <= data_sum_q * $signed({1'b0, coef_q[7:0]});
    common_high_q <= data_sum_q * $signed(coef_q[15:8]);
    re_low_q      <= data_re_q * $signed({1'b0, coef_diff_q[7:0]});
    re_high_q     <= data_re_q * $signed(coef_diff_q[15:8]);
    im_low_q      <= data_im_q * $signed({1'b0, coef_sum_q[7:0]});
    im_high_q     <= data_im_q * $signed(coef_sum_q[15:8]);
  end

  // Complex product with rounding at 2^13
  assign common = (SUM_W'(common_high_q) <<< 8) + SUM_W'(common_low_q);

  assign product_re = common - (SUM_W'(im_high_q) <<< 8) - SUM_W'(im_low_q) + SUM_W'(8192);
  assign product_im = common + (SUM_W'(re_high_q) <<< 8) + SUM_W'(re_low_q) + SUM_W'(8192);

  always_ff @(posedge clk) begin
    out_re <= product_re[W+13:14];
    out_im <= product_im[W+13:14];
  end

endmodule
