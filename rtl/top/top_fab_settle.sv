// ============================================================================
// top_fab_settle.sv : hold-off after a reset before hand-overs start
// ============================================================================
module top_fab_settle (
  input  logic clk,
  input  logic rst_n,
  output logic settled
);

  // The acknowledge synchronizers read 0 for two cycles after a reset
  // whatever the other side holds, so no hand-over starts before they
  // have filled with real values. This also keeps the source data clock
  // gates closed while the reset is asserted.
  logic [1:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else if (count != 2'd3) begin
      count <= count + 2'd1;
    end
  end

  assign settled = (count == 2'd3);

endmodule
