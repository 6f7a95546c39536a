// ============================================================================
// scan_fft_engine_tb.sv : scan shift bench of the FFT partition
// ============================================================================
`timescale 1ns/10ps

module scan_fft_engine_tb;
  import rp_pkg::ENGINE_CHAINS;

  localparam realtime SHIFT_PERIOD = 50ns;

  logic                     clk = 1'b0;
  logic [ENGINE_CHAINS-1:0] scan_in;
  logic [ENGINE_CHAINS-1:0] scan_out;
  logic                     done;

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // Shift mode, reset held inactive at the pin
  fft_engine dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .in_valid      (1'b0),
    .in_first      (1'b0),
    .in_last       (1'b0),
    .in_pixel      ('0),
    .in_down       (1'b0),
    .in_re         ('0),
    .in_im         ('0),
    .in_coef       ('0),
    .cfg_threshold ('0),
    .cfg_mirror    (1'b0),
    .cfg_spare     ('0),
    .pk_valid      (),
    .pk_pixel      (),
    .pk_down       (),
    .pk_count      (),
    .pk_bin0       (),
    .pk_mag0       (),
    .pk_bin1       (),
    .pk_mag1       (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift #(
    .CHAINS (ENGINE_CHAINS)
  ) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done)
  );

  initial begin
    wait (done);
    $finish;
  end

endmodule
