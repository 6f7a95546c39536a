// ============================================================================
// rp_pkg.sv : shared widths of the range processor
// ============================================================================
package rp_pkg;

  // FFT word width per component, set from the first synthesis
  localparam int W = 12;

  // Magnitude and threshold width
  localparam int MAG_W = 2 * W;

  // Scan chains
  localparam int ENGINE_CHAINS = 4;
  localparam int TOP_CLK_CHAINS = 5;
  localparam int SCAN_CHAINS = 4 * ENGINE_CHAINS + TOP_CLK_CHAINS + 1;

endpackage
