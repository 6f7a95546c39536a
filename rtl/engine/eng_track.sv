// ============================================================================
// eng_track.sv : frame position tracker of one pipeline unit
// ============================================================================
module eng_track #(
  parameter int LATENCY = 1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_first,
  output logic       valid,
  output logic [7:0] position,
  output logic       out_first,
  output logic       busy
);

  logic       run_q;
  logic [7:0] count_q;

  // Sample at the unit input
  assign valid    = in_first | run_q;
  assign position = in_first ? 8'd0 : count_q;

  // A frame runs for 256 cycles, and the unit output holds its position 0
  // exactly LATENCY cycles after the input did.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q     <= 1'b0;
      count_q   <= 8'd0;
      out_first <= 1'b0;
    end else begin
      run_q     <= valid && position != 8'd255;
      out_first <= valid && position == 8'(LATENCY - 1);
      if (valid) begin
        count_q <= position + 8'd1;
      end
    end
  end

  assign busy = run_q | out_first;

endmodule
