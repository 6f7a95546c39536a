// ============================================================================
// top_feed_stage.sv : read pipeline's last stage, one copy per engine
// ============================================================================
module top_feed_stage (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       issue_valid,
  input  logic [8:0] issue_index,
  input  logic       issue_set,
  input  logic       issue_down,
  output logic       feed_valid,
  output logic [8:0] feed_index,
  output logic       feed_set,
  output logic       feed_down
);

  // Each engine feed has its own copy of this stage, placed beside it, so
  // that the set and index selects of its 24-bit sample multiplexer do not
  // cross the die from one register (Specification, section 17.3).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
      feed_index <= 9'd0;
      feed_set <= 1'b0;
      feed_down <= 1'b0;
    end else begin
      feed_valid <= issue_valid;
      feed_index <= issue_index;
      feed_set <= issue_set;
      feed_down <= issue_down;
    end
  end

endmodule
