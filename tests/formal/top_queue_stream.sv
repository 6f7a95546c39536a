// ============================================================================
// top_queue_stream.sv : queue in use every cycle, for the broken copies
// ============================================================================
module top_queue_stream (
  input  logic        step,
  input  logic [63:0] in_data
);

  // Clock and reset, as in top_reader_chirp
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic started = 1'b0;

  always_ff @(posedge step) begin
    clk <= !clk;
    started <= 1'b1;
    rst_n <= started;
  end

  // Stimulus
  // A word enters and one leaves in every cycle, so the read pointer
  // passes every entry within 17 cycles of the reset.
  top_queue_equiv u_equiv (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (1'b1),
    .in_data   (in_data),
    .res_ready (1'b1)
  );

endmodule
