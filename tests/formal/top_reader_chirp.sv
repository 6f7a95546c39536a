// ============================================================================
// top_reader_chirp.sv : one chirp read from reset, for the broken copies
// ============================================================================
module top_reader_chirp import rp_pkg::*; (
  input  logic step
);

  // Clock and reset
  // The job moves these flops onto the global clock of the formal tools
  // (step), so the clock toggles in every step and the reset is a pulse in
  // step 1. The job also ties the core reset to rst_n and the reader's
  // control inputs to one chirp. With these free, the two readers are too
  // costly to compare over a whole chirp.
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic started = 1'b0;

  always_ff @(posedge step) begin
    clk <= !clk;
    started <= 1'b1;
    rst_n <= started;
  end

  // The top's own inputs reach only the stubs
  top_reader_equiv u_equiv (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (1'b0),
    .smp_data    ('0),
    .chirp_first (1'b0),
    .chirp_down  (1'b0),
    .chirp_new   (1'b0),
    .res_ready   (1'b0),
    .hclk        (1'b0),
    .hresetn     (1'b0),
    .hsel        (1'b0),
    .haddr       ('0),
    .htrans      ('0),
    .hwrite      (1'b0),
    .hsize       ('0),
    .hwdata      ('0),
    .hready      (1'b0),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0)
  );

endmodule
