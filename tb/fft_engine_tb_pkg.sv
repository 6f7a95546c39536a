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
  localparam int MAX_FRAMES    = 640;
  localparam int CHIRP_CYCLES  = 704;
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
  // ranks higher. The mirrored bins below the blanking count are skipped.
  function automatic report_t predict_report(input frame_mags_t mags,
                                             input mag_t        threshold,
                                             input bit          mirror,
                                             input bit          down,
                                             input logic [2:0]  pixel,
                                             input logic [3:0]  spare = 4'd0);
    report_t report;
    bit      mirrored;
    report       = REPORT_ZERO;
    report.pixel = pixel;
    report.down  = down;
    mirrored     = (down == mirror);
    for (int m = 0; m < BINS; m++) begin
      mag_t mag;
      mag = mags[mirrored ? (BINS - m) % BINS : m];
      if (mag <= threshold || m < int'(spare))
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

  // ==========================================================================
  // Window, FFT and magnitudes, bit for bit
  // ==========================================================================
  localparam int    TWIDDLE_ONE  = 16384;
  localparam int    TWIDDLE_HALF = 8192;
  localparam real   TWO_PI       = 6.283185307179586;

  typedef logic [39:0] sample_t;
  typedef sample_t     frame_samples_t [BINS];

  function automatic int twiddle_re(input int exponent);
    return $rtoi($floor(TWIDDLE_ONE * $cos(TWO_PI * (exponent % BINS) / BINS) + 0.5));
  endfunction

  function automatic int twiddle_im(input int exponent);
    return $rtoi($floor(-TWIDDLE_ONE * $sin(TWO_PI * (exponent % BINS) / BINS) + 0.5));
  endfunction

  function automatic int window_part(input logic [11:0] value, input logic [15:0] coef);
    return (int'($signed(value)) * int'(coef) + (1 << 16)) >>> 17;
  endfunction

  function automatic logic [7:0] bit_reverse(input logic [7:0] value);
    logic [7:0] result;
    foreach (value[b])
      result[7 - b] = value[b];
    return result;
  endfunction

  // Butterflies and twiddles of one stage pair. A wrong twiddle exponent
  // can be planted to prove that the check against the cases works.
  function automatic void model_stage_pair(inout int re [BINS], inout int im [BINS],
                                           input int pair, input bit plant);
    int length;
    int half;
    int quarter;
    length  = BINS >> (2 * pair);
    half    = length / 2;
    quarter = length / 4;

    // BF2I
    for (int block = 0; block < BINS; block += length)
      for (int n = 0; n < half; n++) begin
        int a;
        int b;
        int ar;
        int ai;
        a  = block + n;
        b  = a + half;
        ar = re[a];
        ai = im[a];
        re[a] = (ar + re[b] + 1) >>> 1;
        im[a] = (ai + im[b] + 1) >>> 1;
        re[b] = (ar - re[b] + 1) >>> 1;
        im[b] = (ai - im[b] + 1) >>> 1;
      end

    // BF2II, -j on the second half of each length-L block
    for (int block = 0; block < BINS; block += half)
      for (int n = 0; n < quarter; n++) begin
        int a;
        int b;
        int sr;
        int si;
        int ar;
        int ai;
        a  = block + n;
        b  = a + quarter;
        sr = re[b];
        si = im[b];
        if ((block / half) % 2 == 1) begin
          sr = im[b];
          si = -re[b];
        end
        ar = re[a];
        ai = im[a];
        re[a] = (ar + sr + 1) >>> 1;
        im[a] = (ai + si + 1) >>> 1;
        re[b] = (ar - sr + 1) >>> 1;
        im[b] = (ai - si + 1) >>> 1;
      end

    if (pair == 3)
      return;

    // Twiddles
    for (int block = 0; block < BINS; block += length)
      for (int offset = 0; offset < length; offset++) begin
        int exponent;
        int cr;
        int ci;
        int xr;
        int xi;
        exponent = (1 << (2 * pair)) * (offset % quarter) * (offset / half + 2 * ((offset / quarter) % 2));
        if (plant && pair == 1 && offset == 21)
          exponent++;
        if (exponent == 0)
          continue;
        cr = twiddle_re(exponent);
        ci = twiddle_im(exponent);
        xr = re[block + offset];
        xi = im[block + offset];
        re[block + offset] = (xr * cr - xi * ci + TWIDDLE_HALF) >>> 14;
        im[block + offset] = (xr * ci + xi * cr + TWIDDLE_HALF) >>> 14;
      end
  endfunction

  // The samples are {coefficient, I, Q}. Verilator copies a function into
  // every caller unless told not to, which multiplies the model's code by
  // the number of places that use it.
  function automatic frame_mags_t model_mags(input frame_samples_t samples, input bit plant = 1'b0);
    /* verilator no_inline_task */
    int          re [BINS];
    int          im [BINS];
    frame_mags_t mags;
    for (int t = 0; t < BINS; t++) begin
      re[t] = window_part(samples[t][23:12], samples[t][39:24]);
      im[t] = window_part(samples[t][11:0],  samples[t][39:24]);
    end
    for (int pair = 0; pair < 4; pair++)
      model_stage_pair(re, im, pair, plant);
    for (int i = 0; i < BINS; i++)
      mags[bit_reverse(8'(i))] = mag_t'(re[i] * re[i] + im[i] * im[i]);
    return mags;
  endfunction

  function automatic string describe(input report_t report);
    return $sformatf("pixel %0d down %0d count %0d bin0 %0d mag0 0x%06h bin1 %0d mag1 0x%06h",
                     report.pixel, report.down, report.count,
                     report.bin0, report.mag0, report.bin1, report.mag1);
  endfunction

endpackage
