// ============================================================================
// top_write_row_free.sv : free-running form of release 1.0, for the proofs
// ============================================================================
module top_write_row_free (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic             in_set,
  input  logic [7:0]       in_addr,
  input  logic [1:0][47:0] in_data,
  output logic             out_valid,
  output logic             out_set,
  output logic [7:0]       out_addr,
  output logic [1:0][47:0] out_data
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_set <= 1'b0;
      out_addr <= 8'd0;
    end else begin
      out_valid <= in_valid;
      out_set <= in_set;
      out_addr <= in_addr;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

endmodule
