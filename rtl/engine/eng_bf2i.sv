// ============================================================================
// eng_bf2i.sv : first butterfly of a radix-2^2 stage pair
// ============================================================================
module eng_bf2i
  import rp_pkg::W;
#(
  parameter int DEPTH = 128
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                in_first,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic                out_first,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im,
  output logic                busy
);

  localparam int HALF_BIT = $clog2(DEPTH);

  // Lines of 64 words and more are macros
  localparam bit MACRO = DEPTH >= 64;

  logic                valid;
  logic [7:0]          position;
  logic                butterfly;
  logic [2*W-1:0]      delay_in;
  logic [2*W-1:0]      delay_out;
  logic signed [W-1:0] delay_re;
  logic signed [W-1:0] delay_im;
  logic signed [W:0]   sum_re;
  logic signed [W:0]   sum_im;
  logic signed [W:0]   diff_re;
  logic signed [W:0]   diff_im;

  eng_track #(
    .LATENCY (DEPTH + 1)
  ) u_track (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_first  (in_first),
    .valid     (valid),
    .position  (position),
    .out_first (out_first),
    .busy      (busy)
  );

  // Second half of each block of 2*DEPTH meets the first half in the line
  assign butterfly = valid && position[HALF_BIT];

  assign delay_re = delay_out[2*W-1:W];
  assign delay_im = delay_out[W-1:0];

  assign sum_re  = (W+1)'(delay_re) + (W+1)'(in_re) + (W+1)'(1);
  assign sum_im  = (W+1)'(delay_im) + (W+1)'(in_im) + (W+1)'(1);
  assign diff_re = (W+1)'(delay_re) - (W+1)'(in_re) + (W+1)'(1);
  assign diff_im = (W+1)'(delay_im) - (W+1)'(in_im) + (W+1)'(1);

  assign delay_in = butterfly ? {diff_re[W:1], diff_im[W:1]} : {in_re, in_im};

  always_ff @(posedge clk) begin
    if (butterfly) begin
      out_re <= sum_re[W:1];
      out_im <= sum_im[W:1];
    end else begin
      out_re <= delay_re;
      out_im <= delay_im;
    end
  end

  // Delay line
  if (MACRO) begin : g_macro
    eng_delay_sram #(
      .DEPTH (DEPTH)
    ) u_delay (
      .clk      (clk),
      .rst_n    (rst_n),
      .in_data  (delay_in),
      .out_data (delay_out)
    );
  end else begin : g_registers
    eng_delay_reg #(
      .DEPTH (DEPTH)
    ) u_delay (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .in_data  (delay_in),
      .out_data (delay_out)
    );
  end

endmodule
