// ============================================================================
// eng_window.sv : window multiplier with rounding to W bits
// ============================================================================
module eng_window
  import rp_pkg::W;
(
  input  logic                clk,
  input  logic                gclk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic                in_first,
  input  logic signed [11:0]  in_re,
  input  logic signed [11:0]  in_im,
  input  logic [15:0]         in_coef,
  output logic                out_valid,
  output logic                out_first,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im,
  output logic                busy
);

  localparam int PART_W = 21;
  localparam int SUM_W  = 30;
  localparam int SHIFT  = 29 - W;

  logic                     valid_q;
  logic                     first_q;
  logic signed [PART_W-1:0] re_low_q;
  logic signed [PART_W-1:0] re_high_q;
  logic signed [PART_W-1:0] im_low_q;
  logic signed [PART_W-1:0] im_high_q;
  logic signed [SUM_W-1:0]  product_re;
  logic signed [SUM_W-1:0]  product_im;

  // Partial products, on the free-running clock because the gate opens
  // only one cycle after a sample arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      first_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
      first_q <= in_first;
    end
  end

  always_ff @(posedge clk) begin
    re_low_q  <= in_re * $signed({1'b0, in_coef[7:0]});
    re_high_q <= in_re * $signed({1'b0, in_coef[15:8]});
    im_low_q  <= in_im * $signed({1'b0, in_coef[7:0]});
    im_high_q <= in_im * $signed({1'b0, in_coef[15:8]});
  end

  assign busy = valid_q;

  // Sum and rounding
  assign product_re = (SUM_W'(re_high_q) <<< 8) + SUM_W'(re_low_q) + SUM_W'(2 ** (SHIFT - 1));
  assign product_im = (SUM_W'(im_high_q) <<< 8) + SUM_W'(im_low_q) + SUM_W'(2 ** (SHIFT - 1));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= valid_q;
      out_first <= first_q;
    end
  end

  always_ff @(posedge gclk) begin
    out_re <= product_re[SHIFT+W-1:SHIFT];
    out_im <= product_im[SHIFT+W-1:SHIFT];
  end

endmodule
