// ============================================================================
// top_bank_port_free.sv : free-running form of release 1.0, for the proofs
// ============================================================================
module top_bank_port_free (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_valid,
  input  logic        wr_set,
  input  logic [7:0]  wr_addr,
  input  logic [47:0] wr_data,
  input  logic        rd_valid,
  input  logic        rd_set,
  input  logic [7:0]  rd_addr,
  output logic        a_enable,
  output logic        a_write,
  output logic [7:0]  a_addr,
  output logic        b_enable,
  output logic        b_write,
  output logic [7:0]  b_addr,
  output logic [47:0] din,
  input  logic [47:0] a_dout,
  input  logic [47:0] b_dout,
  output logic [47:0] a_capture,
  output logic [47:0] b_capture
);

  logic a_write_hit;
  logic a_read_hit;
  logic b_write_hit;
  logic b_read_hit;

  assign a_write_hit = wr_valid && !wr_set;
  assign a_read_hit = rd_valid && !rd_set;
  assign b_write_hit = wr_valid && wr_set;
  assign b_read_hit = rd_valid && rd_set;

  // Macro pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_enable <= 1'b0;
      a_write <= 1'b0;
      a_addr <= 8'd0;
      b_enable <= 1'b0;
      b_write <= 1'b0;
      b_addr <= 8'd0;
    end else begin
      a_enable <= a_write_hit || a_read_hit;
      a_write <= a_write_hit;
      a_addr <= a_write_hit ? wr_addr : rd_addr;
      b_enable <= b_write_hit || b_read_hit;
      b_write <= b_write_hit;
      b_addr <= b_write_hit ? wr_addr : rd_addr;
    end
  end

  always_ff @(posedge clk) begin
    din <= wr_data;
  end

  // Read capture, one flop per macro output and nothing in front of it,
  // because the macro access leaves about 1 ns of the cycle.
  always_ff @(posedge clk) begin
    a_capture <= a_dout;
    b_capture <= b_dout;
  end

endmodule
