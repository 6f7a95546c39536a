// ============================================================================
// xcheck_fft_engine_tb.sv : unknown outputs of the partition after reset
// ============================================================================
`timescale 1ns/10ps

module xcheck_fft_engine_tb;
  import rp_pkg::MAG_W;
  import rp_pkg::ENGINE_CHAINS;

  localparam realtime PERIOD       = 6.25ns;

  // The top passes its rst_n on with the same low time, so the engine pin
  // gets the interface's minimum too
  localparam int      RESET_CYCLES = 8;
  localparam int      FRAMES       = 2;
  localparam int      SAMPLES      = 256;
  localparam int      REPORT_LIMIT = 310;

  logic                     clk = 1'b0;
  logic                     rst_n;
  logic                     in_valid;
  logic                     in_first;
  logic                     in_last;
  logic [2:0]               in_pixel;
  logic                     in_down;
  logic [11:0]              in_re;
  logic [11:0]              in_im;
  logic [15:0]              in_coef;
  logic                     pk_valid;
  logic [2:0]               pk_pixel;
  logic                     pk_down;
  logic [1:0]               pk_count;
  logic [7:0]               pk_bin0;
  logic [MAG_W-1:0]         pk_mag0;
  logic [7:0]               pk_bin1;
  logic [MAG_W-1:0]         pk_mag1;
  logic [ENGINE_CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Functional mode, configuration constant
  fft_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_pixel      (in_pixel),
    .in_down       (in_down),
    .in_re         (in_re),
    .in_im         (in_im),
    .in_coef       (in_coef),
    .cfg_threshold (MAG_W'(1000)),
    .cfg_mirror    (1'b0),
    .cfg_spare     (4'h5),
    .pk_valid      (pk_valid),
    .pk_pixel      (pk_pixel),
    .pk_down       (pk_down),
    .pk_count      (pk_count),
    .pk_bin0       (pk_bin0),
    .pk_mag0       (pk_mag0),
    .pk_bin1       (pk_bin1),
    .pk_mag1       (pk_mag1),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Output monitor
  // --------------------------------------------------------------------------
  // Every falling edge after the reset's release is checked. The report
  // fields are defined only with pk_valid.
  logic    checking         = 1'b0;
  int      pk_valid_unknown = 0;
  int      scan_out_unknown = 0;
  int      fields_unknown   = 0;
  int      reports          = 0;
  realtime scan_out_known;

  always @(negedge clk) begin
    if (checking) begin
      pk_valid_unknown += $isunknown(pk_valid);
      if ($isunknown(scan_out)) begin
        scan_out_unknown++;
        scan_out_known = $realtime;
      end
      if (pk_valid === 1'b1) begin
        reports++;
        fields_unknown += $isunknown({pk_pixel, pk_down, pk_count, pk_bin0, pk_mag0,
                                      pk_bin1, pk_mag1});
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  initial begin
    $timeformat(-9, 1, " ns", 10);
    rst_n    = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last  = 1'b0;
    in_pixel = '0;
    in_down  = 1'b0;
    in_re    = '0;
    in_im    = '0;
    in_coef  = '0;

    // Shortest reset, released between clock edges
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n    = 1'b1;
    checking = 1'b1;
    repeat (16) @(negedge clk);

    // Frames back to back, as the top sends them, with known samples
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int t = 0; t < SAMPLES; t++) begin
        in_valid = 1'b1;
        in_first = t == 0;
        in_last  = t == SAMPLES - 1;
        in_pixel = 3'(frame);
        in_down  = frame[0];
        in_re    = 12'((t * (5 + frame) * 37) % 997 - 498);
        in_im    = 12'((t * 11) % 301 - 150);
        in_coef  = 16'hffff;
        @(negedge clk);
      end
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last  = 1'b0;
    repeat (REPORT_LIMIT + 20) @(negedge clk);

    // Scan outputs are test outputs, defined in shift mode once a chain is
    // flushed, so an unknown value in functional mode is only reported.
    if (scan_out_unknown) begin
      $display("note: scan_out unknown in %0d cycles after reset, until %t", scan_out_unknown,
               scan_out_known);
    end
    if (pk_valid_unknown || fields_unknown) begin
      $error("XCHECK FAIL: unknown cycles pk_valid %0d report fields %0d",
             pk_valid_unknown, fields_unknown);
    end else if (reports != FRAMES) begin
      $error("XCHECK FAIL: %0d reports for %0d frames", reports, FRAMES);
    end else begin
      $display("XCHECK PASS: outputs known from reset release, %0d reports",
               reports);
    end
    $finish;
  end

endmodule
