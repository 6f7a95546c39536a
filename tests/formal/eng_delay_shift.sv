// ============================================================================
// eng_delay_shift.sv : reference delay line in plain shift-register form
// ============================================================================
module eng_delay_shift #(
  parameter int DEPTH = 1
) (
  input  logic                     clk,
  input  logic [2*rp_pkg::W-1:0]   in_data,
  output logic [2*rp_pkg::W-1:0]   out_data
);

  logic [2*rp_pkg::W-1:0] line_q [DEPTH];

  always_ff @(posedge clk) begin
    line_q[0] <= in_data;
    for (int i = 1; i < DEPTH; i++) begin
      line_q[i] <= line_q[i-1];
    end
  end

  assign out_data = line_q[DEPTH-1];

endmodule
