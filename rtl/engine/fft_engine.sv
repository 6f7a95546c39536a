// ============================================================================
// fft_engine.sv : windowed 256-point FFT and peak search partition
// ============================================================================
module fft_engine
  import rp_pkg::W;
  import rp_pkg::MAG_W;
  import rp_pkg::ENGINE_CHAINS;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     in_valid,
  input  logic                     in_first,
  input  logic                     in_last,
  input  logic [2:0]               in_pixel,
  input  logic                     in_down,
  input  logic [11:0]              in_re,
  input  logic [11:0]              in_im,
  input  logic [15:0]              in_coef,
  input  logic [MAG_W-1:0]         cfg_threshold,
  input  logic                     cfg_mirror,
  input  logic [3:0]               cfg_spare,
  output logic                     pk_valid,
  output logic [2:0]               pk_pixel,
  output logic                     pk_down,
  output logic [1:0]               pk_count,
  output logic [7:0]               pk_bin0,
  output logic [MAG_W-1:0]         pk_mag0,
  output logic [7:0]               pk_bin1,
  output logic [MAG_W-1:0]         pk_mag1,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [ENGINE_CHAINS-1:0] scan_in,
  output logic [ENGINE_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Reset and clock gate
  // ==========================================================================

  logic rst_local_n;
  logic gclk;
  logic gate_q;
  logic busy;

  // Synchronous assertion too, so the SRAM pins that the reset clears move
  // on a clock edge and not a whole reset tree after the top's
  rp_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_local_n)
  );

  // The enable is registered and looks one cycle ahead: a sample in the
  // pin register or in the window's first stage opens the gate in time
  // for the first gated stage. The gate is open during reset, so that the
  // gated registers are cleared on clock edges also in a simulation that
  // starts with the reset already low.
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      gate_q <= 1'b1;
    end else begin
      gate_q <= busy;
    end
  end

  rp_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_q),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ==========================================================================
  // Input and configuration queue
  // ==========================================================================

  logic               sample_valid;
  logic               sample_first;
  logic [11:0]        sample_re;
  logic [11:0]        sample_im;
  logic [15:0]        sample_coef;
  logic [2:0]         frame_pixel;
  logic               frame_down;
  logic [MAG_W-1:0]   frame_threshold;
  logic               frame_mirror;
  logic [3:0]         frame_spare;

  logic               cfg_pop;
  logic [2:0]         head_pixel;
  logic               head_down;
  logic [MAG_W-1:0]   head_threshold;
  logic               head_mirror;
  logic [3:0]         head_spare;

  eng_input u_input (
    .clk             (clk),
    .rst_n           (rst_local_n),
    .in_valid        (in_valid),
    .in_first        (in_first),
    .in_last         (in_last),
    .in_pixel        (in_pixel),
    .in_down         (in_down),
    .in_re           (in_re),
    .in_im           (in_im),
    .in_coef         (in_coef),
    .cfg_threshold   (cfg_threshold),
    .cfg_mirror      (cfg_mirror),
    .cfg_spare       (cfg_spare),
    .sample_valid    (sample_valid),
    .sample_first    (sample_first),
    .sample_re       (sample_re),
    .sample_im       (sample_im),
    .sample_coef     (sample_coef),
    .frame_pixel     (frame_pixel),
    .frame_down      (frame_down),
    .frame_threshold (frame_threshold),
    .frame_mirror    (frame_mirror),
    .frame_spare     (frame_spare)
  );

  eng_cfg_queue u_cfg_queue (
    .clk            (clk),
    .rst_n          (rst_local_n),
    .push           (sample_first),
    .push_pixel     (frame_pixel),
    .push_down      (frame_down),
    .push_threshold (frame_threshold),
    .push_mirror    (frame_mirror),
    .push_spare     (frame_spare),
    .pop            (cfg_pop),
    .head_pixel     (head_pixel),
    .head_down      (head_down),
    .head_threshold (head_threshold),
    .head_mirror    (head_mirror),
    .head_spare     (head_spare)
  );

  // ==========================================================================
  // Window
  // ==========================================================================

  logic                window_busy;
  logic                window_valid;
  logic                window_first;
  logic signed [W-1:0] window_re;
  logic signed [W-1:0] window_im;

  eng_window u_window (
    .clk       (clk),
    .gclk      (gclk),
    .rst_n     (rst_local_n),
    .in_valid  (sample_valid),
    .in_first  (sample_first),
    .in_re     (sample_re),
    .in_im     (sample_im),
    .in_coef   (sample_coef),
    .out_valid (window_valid),
    .out_first (window_first),
    .out_re    (window_re),
    .out_im    (window_im),
    .busy      (window_busy)
  );

  // ==========================================================================
  // FFT, stage pairs 0 to 3
  // ==========================================================================

  logic                stage_first [12];
  logic signed [W-1:0] stage_re    [12];
  logic signed [W-1:0] stage_im    [12];
  logic [10:0]         stage_busy;

  assign stage_first[0] = window_first;
  assign stage_re[0]    = window_re;
  assign stage_im[0]    = window_im;

  eng_bf2i #(
    .DEPTH (128)
  ) u_bf2i_0 (
    .clk       (gclk),
    .rst_n     (rst_local_n),
    .scan_en   (scan_en),
    .in_first  (stage_first[0]),
    .in_re     (stage_re[0]),
    .in_im     (stage_im[0]),
    .out_first (stage_first[1]),
    .out_re    (stage_re[1]),
    .out_im    (stage_im[1]),
    .busy      (stage_busy[0])
  );

  eng_bf2ii #(
    .DEPTH (64)
  ) u_bf2ii_0 (
    .clk       (gclk),
    .rst_n     (rst_local_n),
    .scan_en   (scan_en),
    .in_first  (stage_first[1]),
    .in_re     (stage_re[1]),
    .in_im     (stage_im[1]),
    .out_first (stage_first[2]),
    .out_re    (stage_re[2]),
    .out_im    (stage_im[2]),
    .busy      (stage_busy[1])
  );

  eng_twiddle #(
    .STAGE (0)
  ) u_twiddle_0 (
    .clk       (gclk),
    .rst_n     (rst_local_n),
    .in_first  (stage_first[2]),
    .in_re     (stage_re[2]),
    .in_im     (stage_im[2]),
    .out_first (stage_first[3]),
    .out_re    (stage_re[3]),
    .out_im    (stage_im[3]),
    .busy      (stage_busy[2])
  );

  eng_bf2i #(
    .DEPTH (32)
  ) u_bf2i_1 (
    .clk       (gclk),
    .rst_n     (rst_local_n),
    .scan_en   (scan_en),
    .in_first  (stage_first[3]),
    .in_re     (stage_re[3]),
    .in_im     (stage_im[3]),
    .out_first (stage_first[4]),
    .out_re    (stage_re[4]),
    .out_im    (stage_im[4]),
    .busy      (stage_busy[3])
  );

  eng_bf2ii #(
    .DEPTH (16)
  ) u_bf2ii_1 (
    .clk       (gclk),
    .rst_n     (rst_local_n),
    .scan_en   (scan_en),
    .in_first  (stage_first[4]),
    .in_re     (stage_re[4]),
    .in_im     (stage_im[4]),
    .out_first (stage_first[5]),
    .out_re    (stage_re[5]),
    .out_im    (stage_im[5]),
    .busy      (stage_busy[4])
  );

  eng_twiddle #(
    .STAGE (1)
  ) u_twiddle_1 (
    .clk       (gclk),
    .rst_n     (rst_local_n),
    .in_first  (stage_first[5]),
    .in_re     (stage_re[5]),
    .in_im     (stage_im[5]),
    .out_first (stage_first[6]),
    .out_re    (stage_re[6]),
    .out_im    (stage_im[6]),
    .busy      (stage_busy[5])
  );

  eng_bf2i #(
    .DEPTH (8)
  ) u_bf2i_2 (
    .clk       (gclk),
    .rst_n     (rst_local_n),
    .scan_en   (scan_en),
    .in_first  (stage_first[6]),
    .in_re     (stage_re[6]),
    .in_im     (stage_im[6]),
    .out_first (stage_first[7]),
    .out_re    (stage_re[7]),
    .out_im    (stage_im[7]),
    .busy      (stage_busy[6])
  );

  eng_bf2ii #(
    .DEPTH (4)
  ) u_bf2ii_2 (
    .clk       (gclk),
    .rst_n     (rst_local_n),
    .scan_en   (scan_en),
    .in_first  (stage_first[7]),
    .in_re     (stage_re[7]),
    .in_im     (stage_im[7]),
    .out_first (stage_first[8]),
    .out_re    (stage_re[8]),
    .out_im    (stage_im[8]),
    .busy      (stage_busy[7])
  );

  eng_twiddle #(
    .STAGE (2)
  ) u_twiddle_2 (
    .clk       (gclk),
    .rst_n     (rst_local_n),
    .in_first  (stage_first[8]),
    .in_re     (stage_re[8]),
    .in_im     (stage_im[8]),
    .out_first (stage_first[9]),
    .out_re    (stage_re[9]),
    .out_im    (stage_im[9]),
    .busy      (stage_busy[8])
  );

  eng_bf2i #(
    .DEPTH (2)
  ) u_bf2i_3 (
    .clk       (gclk),
    .rst_n     (rst_local_n),
    .scan_en   (scan_en),
    .in_first  (stage_first[9]),
    .in_re     (stage_re[9]),
    .in_im     (stage_im[9]),
    .out_first (stage_first[10]),
    .out_re    (stage_re[10]),
    .out_im    (stage_im[10]),
    .busy      (stage_busy[9])
  );

  eng_bf2ii #(
    .DEPTH (1)
  ) u_bf2ii_3 (
    .clk       (gclk),
    .rst_n     (rst_local_n),
    .scan_en   (scan_en),
    .in_first  (stage_first[10]),
    .in_re     (stage_re[10]),
    .in_im     (stage_im[10]),
    .out_first (stage_first[11]),
    .out_re    (stage_re[11]),
    .out_im    (stage_im[11]),
    .busy      (stage_busy[10])
  );

  // ==========================================================================
  // Peak search and report
  // ==========================================================================

  logic               peak_busy;
  logic               output_busy;
  logic               report;
  logic [2:0]         report_pixel;
  logic               report_down;
  logic               best0_valid;
  logic [7:0]         best0_bin;
  logic [MAG_W-1:0]   best0_mag;
  logic               best1_valid;
  logic [7:0]         best1_bin;
  logic [MAG_W-1:0]   best1_mag;

  eng_peak u_peak (
    .clk           (gclk),
    .rst_n         (rst_local_n),
    .in_first      (stage_first[11]),
    .in_re         (stage_re[11]),
    .in_im         (stage_im[11]),
    .cfg_pop       (cfg_pop),
    .cfg_pixel     (head_pixel),
    .cfg_down      (head_down),
    .cfg_threshold (head_threshold),
    .cfg_mirror    (head_mirror),
    .cfg_spare     (head_spare),
    .report        (report),
    .report_pixel  (report_pixel),
    .report_down   (report_down),
    .best0_valid   (best0_valid),
    .best0_bin     (best0_bin),
    .best0_mag     (best0_mag),
    .best1_valid   (best1_valid),
    .best1_bin     (best1_bin),
    .best1_mag     (best1_mag),
    .busy          (peak_busy)
  );

  eng_output u_output (
    .clk          (gclk),
    .rst_n        (rst_local_n),
    .report       (report),
    .report_pixel (report_pixel),
    .report_down  (report_down),
    .best0_valid  (best0_valid),
    .best0_bin    (best0_bin),
    .best0_mag    (best0_mag),
    .best1_valid  (best1_valid),
    .best1_bin    (best1_bin),
    .best1_mag    (best1_mag),
    .pk_valid     (pk_valid),
    .pk_pixel     (pk_pixel),
    .pk_down      (pk_down),
    .pk_count     (pk_count),
    .pk_bin0      (pk_bin0),
    .pk_mag0      (pk_mag0),
    .pk_bin1      (pk_bin1),
    .pk_mag1      (pk_mag1),
    .busy         (output_busy)
  );

  // Anything in flight keeps the gate open
  assign busy = sample_valid | window_busy | window_valid | (|stage_busy) | peak_busy | output_busy;

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
