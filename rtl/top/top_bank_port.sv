// ============================================================================
// top_bank_port.sv : pin registers and read capture of one bank pair
// ============================================================================
module top_bank_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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

  // The data registers are clocked only in the cycles that load a word
  // the design uses (Specification, section 16.5). The write data is taken
  // with a write to either macro of the pair.
  logic din_clk;

  rp_clock_gate u_din_gate (
    .clk     (clk),
    .enable  (wr_valid),
    .scan_en (scan_en),
    .gclk    (din_clk)
  );

  always_ff @(posedge din_clk) begin
    din <= wr_data;
  end

  // Read capture, one flop per macro output and nothing in front of it,
  // because the macro access leaves about 1 ns of the cycle. A macro's
  // output changes only in the cycle after its pins register a read, so
  // the capture is clocked only at the end of that cycle and holds the
  // word until the next read of the same macro.
  logic a_fetch;
  logic b_fetch;
  logic a_capture_clk;
  logic b_capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_fetch <= 1'b0;
      b_fetch <= 1'b0;
    end else begin
      a_fetch <= a_enable && !a_write;
      b_fetch <= b_enable && !b_write;
    end
  end

  rp_clock_gate u_a_capture_gate (
    .clk     (clk),
    .enable  (a_fetch),
    .scan_en (scan_en),
    .gclk    (a_capture_clk)
  );

  rp_clock_gate u_b_capture_gate (
    .clk     (clk),
    .enable  (b_fetch),
    .scan_en (scan_en),
    .gclk    (b_capture_clk)
  );

  always_ff @(posedge a_capture_clk) begin
    a_capture <= a_dout;
  end

  always_ff @(posedge b_capture_clk) begin
    b_capture <= b_dout;
  end

endmodule
