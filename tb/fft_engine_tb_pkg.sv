// ============================================================================
// fft_engine_tb_pkg.sv : report prediction for the partition bench
// ============================================================================
`timescale 1ns/1ps

package fft_engine_tb_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int MAG_BITS      = 24;
  localparam int BINS          = 256;
  localparam int PIXELS        = 8;
  localparam int CHIRP_BEATS   = 512;
  localparam int MAX_CHIRPS    = 12;
  localparam int MAX_FRAMES    = 512;
  localparam int LATENCY_LIMIT = 310;
  localparam int RESET_CYCLES  = 4;
  localparam int RELEASE_EDGES = 2;

  typedef logic [MAG_BITS-1:0] mag_t;
  typedef mag_t                frame_mags_t [BINS];

  // ==========================================================================
  // Report
  // ==========================================================================
  typedef struct packed {
    logic [2:0] pixel;
    logic       down;
    logic [1:0] count;
    logic [7:0] bin0;
    mag_t       mag0;
    logic [7:0] bin1;
    mag_t       mag1;
  } report_t;

  localparam report_t REPORT_ZERO = '0;

  // Bins are visited in mirrored order and a candidate only displaces a
  // strictly smaller magnitude, so of equal magnitudes the lower mirrored bin
  // ranks higher.
  function automatic report_t predict_report(input frame_mags_t mags,
                                             input mag_t        threshold,
                                             input bit          mirror,
                                             input bit          down,
                                             input logic [2:0]  pixel);
    report_t report;
    bit      mirrored;
    report       = REPORT_ZERO;
    report.pixel = pixel;
    report.down  = down;
    mirrored     = (down == mirror);
    for (int m = 0; m < BINS; m++) begin
      mag_t mag;
      mag = mags[mirrored ? (BINS - m) % BINS : m];
      if (mag <= threshold)
        continue;
      if (report.count == 0 || mag > report.mag0) begin
        report.bin1 = report.bin0;
        report.mag1 = report.mag0;
        report.bin0 = 8'(m);
        report.mag0 = mag;
      end else if (report.count == 1 || mag > report.mag1) begin
        report.bin1 = 8'(m);
        report.mag1 = mag;
      end
      if (report.count < 2)
        report.count++;
    end
    return report;
  endfunction

  // Largest and second largest magnitude of a frame, ties counted twice.
  function automatic void top_mags(input frame_mags_t mags, output mag_t first, output mag_t second);
    first  = '0;
    second = '0;
    foreach (mags[k])
      if (mags[k] > first) begin
        second = first;
        first  = mags[k];
      end else if (mags[k] > second) begin
        second = mags[k];
      end
  endfunction

  function automatic string describe(input report_t report);
    return $sformatf("pixel %0d down %0d count %0d bin0 %0d mag0 0x%06h bin1 %0d mag1 0x%06h",
                     report.pixel, report.down, report.count,
                     report.bin0, report.mag0, report.bin1, report.mag1);
  endfunction

endpackage
