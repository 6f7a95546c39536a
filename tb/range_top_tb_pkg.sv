// ============================================================================
// range_top_tb_pkg.sv : result prediction and constants for the bench
// ============================================================================
`timescale 1ns/1ps

package range_top_tb_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int MAG_BITS       = 24;
  localparam int BINS           = 256;
  localparam int PIXELS         = 8;
  localparam int CHIRP_BEATS    = 512;
  localparam int MAX_SLOTS      = 11;
  localparam int MAX_CHIRPS     = 12;
  localparam int SLOT_BEATS     = MAX_CHIRPS * CHIRP_BEATS;
  localparam int SLOT_MAGS      = MAX_CHIRPS * PIXELS * BINS;
  localparam int SLOT_RESULTS   = MAX_CHIRPS * PIXELS;

  localparam logic [MAG_BITS-1:0] THRESHOLD_MAX = '1;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD   = 12'h008;
  localparam logic [11:0] ADDR_STATUS      = 12'h00C;
  localparam logic [11:0] ADDR_CHIRP_COUNT = 12'h010;
  localparam logic [11:0] ADDR_ERROR_COUNT = 12'h014;
  localparam logic [11:0] ADDR_WINDOW      = 12'h400;

  localparam logic [31:0] ID_VALUE         = 32'h5250_0001;
  localparam logic [31:0] CTRL_MASK        = 32'h0000_0F03;
  localparam logic [31:0] THRESHOLD_MASK   = 32'h00FF_FFFF;

  localparam int STATUS_CORE_RESET  = 0;
  localparam int STATUS_CFG_BUSY    = 1;
  localparam int STATUS_WINDOW_BUSY = 2;

  // AHB-Lite encodings
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  // ==========================================================================
  // Peaks and pairing
  // ==========================================================================
  typedef struct {
    int         count;
    logic [7:0] bin0;
    logic [7:0] bin1;
  } peaks_t;

  typedef struct {
    bit     valid;
    bit     down;
    peaks_t peaks;
  } history_t;

  typedef logic [31:0] pixel_mags_t [BINS];

  // Ties go to the lower mirrored bin, so bins are visited in mirrored order
  // and a candidate only displaces a strictly smaller one. The mirrored bins
  // below the blanking count are no candidates.
  function automatic peaks_t find_peaks(input pixel_mags_t mags,
                                        input logic [MAG_BITS-1:0] threshold,
                                        input bit mirrored,
                                        input logic [3:0] spare = 4'd0);
    peaks_t                peaks;
    logic [MAG_BITS-1:0]   best0;
    logic [MAG_BITS-1:0]   best1;
    peaks = '{count: 0, bin0: 8'd0, bin1: 8'd0};
    best0 = '0;
    best1 = '0;
    for (int m = 0; m < BINS; m++) begin
      int                  k;
      logic [MAG_BITS-1:0] mag;
      k   = mirrored ? (BINS - m) % BINS : m;
      mag = mags[k][MAG_BITS-1:0];
      if (mag > threshold && m >= int'(spare)) begin
        if (peaks.count == 0) begin
          best0       = mag;
          peaks.bin0  = 8'(m);
          peaks.count = 1;
        end else if (mag > best0) begin
          best1       = best0;
          peaks.bin1  = peaks.bin0;
          best0       = mag;
          peaks.bin0  = 8'(m);
          peaks.count = 2;
        end else if (peaks.count == 1 || mag > best1) begin
          best1       = mag;
          peaks.bin1  = 8'(m);
          peaks.count = 2;
        end
      end
    end
    return peaks;
  endfunction

  function automatic logic [63:0] make_result(input int pixel,
                                              input bit down,
                                              input bit chirp_new,
                                              input int seq_number,
                                              input peaks_t own,
                                              input history_t previous);
    logic [63:0] word;
    bit          paired;
    logic [8:0]  range_value [2];
    logic [8:0]  doppler     [2];
    bit          target      [2];
    paired = previous.valid && (previous.down != down) && !chirp_new;
    for (int i = 0; i < 2; i++) begin
      logic signed [8:0] up_bin;
      logic signed [8:0] down_bin;
      logic [7:0]        own_bin;
      logic [7:0]        old_bin;
      own_bin        = (i == 0) ? own.bin0 : own.bin1;
      old_bin        = (i == 0) ? previous.peaks.bin0 : previous.peaks.bin1;
      target[i]      = paired && (i < own.count) && (i < previous.peaks.count);
      up_bin         = down ? 9'(signed'(old_bin)) : 9'(signed'(own_bin));
      down_bin       = down ? 9'(signed'(own_bin)) : 9'(signed'(old_bin));
      range_value[i] = target[i] ? 9'(up_bin + down_bin) : 9'd0;
      doppler[i]     = target[i] ? 9'(down_bin - up_bin) : 9'd0;
    end
    word = {3'(pixel), down, 2'(own.count), 4'(seq_number), own.bin0, own.bin1,
            target[0], range_value[0], doppler[0],
            target[1], range_value[1], doppler[1]};
    return word;
  endfunction

  function automatic string describe_result(input logic [63:0] word);
    return $sformatf("pixel %0d down %0d count %0d seq %0d bins %0d/%0d t0 %0d r %0d d %0d t1 %0d r %0d d %0d",
                     word[63:61], word[60], word[59:58], word[57:54],
                     word[53:46], word[45:38],
                     word[37], $signed(word[36:28]), $signed(word[27:19]),
                     word[18], $signed(word[17:9]), $signed(word[8:0]));
  endfunction

endpackage
