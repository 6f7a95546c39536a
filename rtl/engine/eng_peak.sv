// ============================================================================
// eng_peak.sv : peak search with per-frame configuration
// ============================================================================
module eng_peak
  import rp_pkg::W;
  import rp_pkg::MAG_W;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_first,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic                cfg_pop,
  input  logic [2:0]          cfg_pixel,
  input  logic                cfg_down,
  input  logic [MAG_W-1:0]    cfg_threshold,
  input  logic                cfg_mirror,
  input  logic [3:0]          cfg_spare,
  output logic                report,
  output logic [2:0]          report_pixel,
  output logic                report_down,
  output logic                best0_valid,
  output logic [7:0]          best0_bin,
  output logic [MAG_W-1:0]    best0_mag,
  output logic                best1_valid,
  output logic [7:0]          best1_bin,
  output logic [MAG_W-1:0]    best1_mag,
  output logic                busy
);

  // Squares split at half the word
  localparam int LOW_BITS = W / 2;
  localparam int LOW_W    = W + LOW_BITS + 1;
  localparam int HIGH_W   = 2 * W - LOW_BITS;
  localparam int SUM_W    = 2 * W + 2;

  logic                     valid;
  logic [7:0]               position;
  logic                     track_busy;

  logic                     square_valid_q;
  logic                     square_last_q;
  logic [7:0]               square_bin_q;
  logic signed [LOW_W-1:0]  re_low_q;
  logic signed [HIGH_W-1:0] re_high_q;
  logic signed [LOW_W-1:0]  im_low_q;
  logic signed [HIGH_W-1:0] im_high_q;
  logic signed [SUM_W-1:0]  magnitude;

  logic                     mag_valid_q;
  logic                     mag_first_q;
  logic                     mag_last_q;
  logic [7:0]               mag_bin_q;
  logic [MAG_W-1:0]         mag_q;

  logic [MAG_W-1:0]         threshold_q;
  logic                     mirror_q;
  logic                     down_q;
  logic [2:0]               pixel_q;

  // Blanking count K of the frame
  logic [3:0]               spare_q;
  logic                     unblanked;

  logic                     cand_valid_q;
  logic                     cand_first_q;
  logic                     cand_last_q;
  logic                     cand_above_q;
  logic [7:0]               cand_bin_q;
  logic [MAG_W-1:0]         cand_mag_q;

  logic                     held0;
  logic                     held1;
  logic                     beats0;
  logic                     beats1;
  logic                     accept;

  // Output position and bin
  eng_track #(
    .LATENCY (1)
  ) u_track (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_first  (in_first),
    .valid     (valid),
    .position  (position),
    .out_first (cfg_pop),
    .busy      (track_busy)
  );

  // Partial squares
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid_q <= 1'b0;
      square_last_q  <= 1'b0;
    end else begin
      square_valid_q <= valid;
      square_last_q  <= valid && position == 8'd255;
    end
  end

  always_ff @(posedge clk) begin
    square_bin_q <= {position[0], position[1], position[2], position[3],
                     position[4], position[5], position[6], position[7]};
    re_low_q     <= in_re * $signed({1'b0, in_re[LOW_BITS-1:0]});
    re_high_q    <= in_re * $signed(in_re[W-1:LOW_BITS]);
    im_low_q     <= in_im * $signed({1'b0, in_im[LOW_BITS-1:0]});
    im_high_q    <= in_im * $signed(in_im[W-1:LOW_BITS]);
  end

  // Magnitude
  assign magnitude = (SUM_W'(re_high_q) <<< LOW_BITS) + SUM_W'(re_low_q)
                   + (SUM_W'(im_high_q) <<< LOW_BITS) + SUM_W'(im_low_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_valid_q <= 1'b0;
      mag_first_q <= 1'b0;
      mag_last_q  <= 1'b0;
    end else begin
      mag_valid_q <= square_valid_q;
      mag_first_q <= cfg_pop;
      mag_last_q  <= square_last_q;
    end
  end

  always_ff @(posedge clk) begin
    mag_bin_q <= square_bin_q;
    mag_q     <= magnitude[MAG_W-1:0];
  end

  // Frame configuration, taken from the queue one cycle before the
  // frame's first magnitude needs it
  always_ff @(posedge clk) begin
    if (cfg_pop) begin
      threshold_q <= cfg_threshold;
      mirror_q    <= cfg_mirror;
      down_q      <= cfg_down;
      pixel_q     <= cfg_pixel;
      spare_q     <= cfg_spare;
    end
  end

  // Threshold and mirroring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid_q <= 1'b0;
      cand_first_q <= 1'b0;
      cand_last_q  <= 1'b0;
    end else begin
      cand_valid_q <= mag_valid_q;
      cand_first_q <= mag_first_q;
      cand_last_q  <= mag_last_q;
    end
  end

  // Leakage blanking: the mirrored bins 0 to K-1 are no candidates
  assign unblanked = ((mirror_q == down_q) ? 8'd0 - mag_bin_q : mag_bin_q) >= {4'd0, spare_q};

  always_ff @(posedge clk) begin
    cand_above_q <= mag_q > threshold_q && unblanked;
    cand_bin_q   <= (mirror_q == down_q) ? 8'd0 - mag_bin_q : mag_bin_q;
    cand_mag_q   <= mag_q;
  end

  // Two largest, an equal magnitude ranking the lower bin higher
  assign held0 = best0_valid && !cand_first_q;
  assign held1 = best1_valid && !cand_first_q;

  assign beats0 = !held0 || cand_mag_q > best0_mag || (cand_mag_q == best0_mag && cand_bin_q < best0_bin);
  assign beats1 = !held1 || cand_mag_q > best1_mag || (cand_mag_q == best1_mag && cand_bin_q < best1_bin);
  assign accept = cand_valid_q && cand_above_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best0_valid <= 1'b0;
      best1_valid <= 1'b0;
    end else if (accept && beats0) begin
      best0_valid <= 1'b1;
      best1_valid <= held0;
    end else if (accept && beats1) begin
      best0_valid <= held0;
      best1_valid <= 1'b1;
    end else begin
      best0_valid <= held0;
      best1_valid <= held1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && beats0) begin
      best0_bin <= cand_bin_q;
      best0_mag <= cand_mag_q;
      best1_bin <= best0_bin;
      best1_mag <= best0_mag;
    end else if (accept && beats1) begin
      best1_bin <= cand_bin_q;
      best1_mag <= cand_mag_q;
    end
  end

  // Report strobe, with pixel and direction held until the next frame
  // reaches the ranking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report <= 1'b0;
    end else begin
      report <= cand_valid_q && cand_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (cand_first_q) begin
      report_pixel <= pixel_q;
      report_down  <= down_q;
    end
  end

  assign busy = track_busy | square_valid_q | mag_valid_q | cand_valid_q | report;

endmodule
