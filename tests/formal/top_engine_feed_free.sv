// ============================================================================
// top_engine_feed_free.sv : free-running form of release 1.0, for the proofs
// ============================================================================
module top_engine_feed_free import rp_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       engine,
  input  logic             feed_valid,
  input  logic [8:0]       feed_index,
  input  logic             feed_set,
  input  logic             feed_down,
  input  logic [15:0]      feed_coef,
  input  logic [47:0]      a_capture,
  input  logic [47:0]      b_capture,
  input  logic [MAG_W-1:0] chirp_threshold,
  input  logic             chirp_mirror,
  input  logic [3:0]       chirp_spare,
  output logic             in_valid,
  output logic             in_first,
  output logic             in_last,
  output logic [2:0]       in_pixel,
  output logic             in_down,
  output logic [11:0]      in_re,
  output logic [11:0]      in_im,
  output logic [15:0]      in_coef,
  output logic [MAG_W-1:0] cfg_threshold,
  output logic             cfg_mirror,
  output logic [3:0]       cfg_spare
);

  logic [47:0] word;
  logic [23:0] sample;

  // Even time index in the upper half of the word
  assign word = feed_set ? b_capture : a_capture;
  assign sample = feed_index[0] ? word[23:0] : word[47:24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
      in_pixel <= 3'd0;
      in_down <= 1'b0;
    end else begin
      in_valid <= feed_valid;
      in_first <= feed_valid && feed_index[7:0] == 8'd0;
      in_last <= feed_valid && feed_index[7:0] == 8'd255;
      in_pixel <= {feed_index[8], engine};
      in_down <= feed_down;
    end
  end

  always_ff @(posedge clk) begin
    in_re <= sample[23:12];
    in_im <= sample[11:0];
    in_coef <= feed_coef;
  end

  // Configuration copy next to the engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_threshold <= '0;
      cfg_mirror <= 1'b0;
      cfg_spare <= 4'd0;
    end else begin
      cfg_threshold <= chirp_threshold;
      cfg_mirror <= chirp_mirror;
      cfg_spare <= chirp_spare;
    end
  end

endmodule
