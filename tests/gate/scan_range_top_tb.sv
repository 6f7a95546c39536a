// ============================================================================
// scan_range_top_tb.sv : scan shift bench of the whole range processor
// ============================================================================
`timescale 1ns/10ps

module scan_range_top_tb;
  import rp_pkg::SCAN_CHAINS;

  localparam realtime SHIFT_PERIOD = 50ns;

  logic                   clk = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   done;

  // Both clocks shift at the same rate and phase
  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // Shift mode, resets held inactive at the pins
  range_top dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .smp_valid   (1'b0),
    .smp_ready   (),
    .smp_data    ('0),
    .chirp_first (1'b0),
    .chirp_down  (1'b0),
    .chirp_new   (1'b0),
    .res_valid   (),
    .res_ready   (1'b0),
    .res_data    (),
    .hclk        (clk),
    .hresetn     (1'b1),
    .hsel        (1'b0),
    .haddr       ('0),
    .htrans      ('0),
    .hwrite      (1'b0),
    .hsize       ('0),
    .hwdata      ('0),
    .hready      (1'b1),
    .hreadyout   (),
    .hrdata      (),
    .hresp       (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shift #(
    .CHAINS (SCAN_CHAINS)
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
